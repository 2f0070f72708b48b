r40: hand-off views read back
=============================

The hand-off views were built again from r40's final database with the new
``make views`` and read back with ``make read-views`` at both corners. The
block is not yet signed off at its final form, because the RTL will change
and the design will be built again. These figures are r40's.

Views
-----

``make views`` used to copy the flow's one ``6_final.spef`` and write both
Liberty files from it, so the slow model was timed with the extraction's
nominal capacitance where sign-off takes 1.12 times it. The target now
writes a SPEF for each sign-off corner by scaling the ``*C_UNIT`` line of
the extracted SPEF, the same way as the post-route repair and
``make clock-report`` (slow 1.12, fast 0.88). It does not extract again
for each corner, because the kit's extraction rules are nominal only and
sign-off derives its corners the same way. Each corner's Liberty is written
from that corner's SPEF in an OpenROAD session of its own
(``scripts/write_views.tcl``). The stage stamps of r40 were kept, so every
stage up to ``finish`` reported its inputs unchanged.

.. code-block:: text

   stage finish: inputs unchanged, kept
   views: corner slow, parasitics from .../views/iddingsite_ssb_slow.spef
   views: wrote .../views/iddingsite_ssb_slow.lib
   views: wrote .../views/iddingsite_ssb.lef
   views: corner fast, parasitics from .../views/iddingsite_ssb_fast.spef
   views: wrote .../views/iddingsite_ssb_fast.lib

The abstract LEF is the same as before. The models changed as follows:

.. list-table::
   :header-rows: 1

   * - Figure (r40)
     - Slow, before
     - Slow, now
     - Fast, before
     - Fast, now
   * - ``clk`` clock tree path, min to max (ns)
     - 1.701 to 2.287
     - 1.759 to 2.376
     - 0.800 to 1.132
     - 0.770 to 1.082
   * - worst sample input setup, ``s_axis_tlast`` (ns)
     - 1.148
     - 1.182
     - 0.337
     - 0.331
   * - worst result output, ``m_axis_tdata[29]`` at 10 fF (ns)
     - 4.720
     - 4.919
     - 2.057
     - 1.969
   * - worst result output slack against 4.3 ns (ns)
     - 0.941
     - 0.800
     - 2.703
     - 2.761

Read-back
---------

``scripts/read_views.tcl`` reads the kit's technology LEF and the block's
abstract LEF as a macro, the kit's standard cells and the block's Liberty
of one corner, writes a top level with the block's ports and links it. It
then holds every pin to its planned edge and layer, reports the supply
straps and the obstructed layers, and times every sample, result,
interrupt and APB port against the specification's budgets, with an
``sg13g2_buf_4`` driving each input and 10 fF on each output.

OpenSTA takes the model's clock tree path off its arcs with an ideal clock,
the latest path at launch and the earliest at capture. Each budget is
therefore tightened by the spread between the two (0.617 ns slow, 0.312 ns
fast), which is stricter than the block's own constraints, whose delays
count from the mean arrival.

.. code-block:: text

   read_views: pins on the left edge, Metal3: 37
   read_views: pins on the top edge, Metal2: 151
   read_views: pins on the bottom edge, Metal2: 18
   read_views: supply VSS: 33 shapes on TopMetal1
   read_views: supply VDD: 32 shapes on TopMetal1
   read_views: obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   read_views: clock tree path at clk: 1.75915 to 2.37619 ns (model, rising)
   read_views: sample in on clk, 34 timed: worst setup 1.182 ns at s_axis_tlast, budget 3.80 ns, slack 0.719 ns met
   read_views: result out on clk, 66 timed: worst clock-to-output at 0.010 pF 4.919 ns at m_axis_tdata[29], budget 4.30 ns, slack 0.800 ns met
   read_views: interrupt out on clk, 1 timed: worst clock-to-output at 0.010 pF 3.118 ns at irq, budget 4.30 ns, slack 2.601 ns met
   read_views: APB in paddr[1]: no arc, an ignored input
   read_views: APB in on pclk, 45 timed: worst setup 3.971 ns at paddr[10], budget 12.50 ns, slack 7.224 ns met
   read_views: PASS corner slow
   read_views: PASS corner fast

.. list-table::
   :header-rows: 1

   * - Ports (r40)
     - Budget (ns)
     - Worst figure, slow / fast (ns)
     - Slack, slow / fast (ns)
   * - sample inputs
     - 3.8
     - setup 1.182 / 0.331
     - 0.719 / 2.984
   * - ``s_axis_tready``
     - 4.3
     - clock-to-output 3.176 / 1.338
     - 2.543 / 3.392
   * - ``m_axis_tready``
     - 3.8
     - setup 1.303 / 0.348
     - 0.765 / 3.024
   * - result outputs
     - 4.3
     - clock-to-output 4.919 / 1.969
     - 0.800 / 2.761
   * - ``irq``
     - 4.3
     - clock-to-output 3.118 / 1.318
     - 2.601 / 3.412
   * - APB inputs
     - 12.5
     - setup 3.971 / 1.407
     - 7.224 / 10.389
   * - APB outputs
     - 12.5
     - clock-to-output 1.585 / 0.665
     - 11.466 / 11.927

The check was seen to fail twice on bad inputs. With the output budget
raised to 5.2 ns (``make read-views READ_STREAM_OUT_NS=5.2``) the slow
corner missed and the target ended with an error:

.. code-block:: text

   read_views: MISS result out: m_axis_tdata[29] misses its 5.2 ns budget by 0.100 ns
   read_views: FAIL corner slow: 1 misses
   read_views: PASS corner fast
   make: *** [Makefile:152: read-views] Error 1

With ``clk`` moved 20 um into the block in a copy of the LEF
(``make read-views VIEWS=<copy>``), both corners failed:

.. code-block:: text

   read_views: MISS pin clk is off every edge, planned on the left
   read_views: FAIL corner slow: 1 misses

What was not checked
--------------------

- Hold at the ports is not judged, because the specification gives no
  minimum budget beyond 0 ns.
- The scan ports, ``scan_en``, ``scan_mode`` and the resets are not timed,
  and the ``shift`` mode is not read back.
- The read-back uses the Liberty models only. The SPEF, GDS and netlist
  were checked to exist and be non-empty, not read by a chip-level tool.
- No chip-level routing was tried to the pins, whose shapes lie inside the
  abstract's obstructions on their own layers.
- The SDC files source sign-off's ``sdc.tcl`` for ``at_mean_arrival`` and
  were not read outside this machine.
