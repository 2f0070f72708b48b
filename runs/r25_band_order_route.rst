r25: scan chains in band order, routed GDS and whole sign-off run
=================================================================

This run took the flow of commit ``20a5870`` from synthesis to the GDS on
a new machine, with the stock clock tree. The one change against r21 is
the scan chain order of ``flow/stitch.tcl``, which now stitches the flops
band by band (run r24). Placement and the tree ran at 8 threads and
detailed routing at 14. The picture shows the routed design.

.. image:: r25_routed.png
   :width: 600

Placement and global routing
----------------------------

The same flow before the fix (commit ``0fc2364``) gave the figures of r10
again on this machine: 11,399 of overflow after ten extra iterations, and
202,136 violations after the first detailed routing pass, where that run
was stopped. In band order the macro columns are crossed by a sixth as many
nets, and global routing ends without overflow:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 and r21 (chains in x order)
     - r25 (chains in band order)
   * - nets across WB1, MB1, MB2
     - 946, 740, 765
     - 121, 71, 88
   * - setup WNS after placement, after the tree (flow estimate)
     - -0.24 ns, -0.02 ns
     - +0.01 ns, -0.13 ns
   * - global routing
     - 11,399 overflow, 12.35 m, 16 minutes
     - no overflow, 5.49 m, 20 seconds
   * - repair on global-route parasitics
     - skipped
     - setup WNS -0.161 ns, 4 hold buffers
   * - antenna repair at global routing
     - skipped
     - 126 violations, 0 after three rounds

.. code-block:: text

   Metal2          552970        189151           34.21%             0 /  0 /  0
   Metal3          693278        264444           38.14%             0 /  0 /  0
   Metal4          707462         28219            3.99%             0 /  0 /  0
   TopMetal1       209976         18548            8.83%             0 /  0 /  0
   Total          3210104        555668           17.31%             0 /  0 /  0

Detailed routing
----------------

The first attempt ran the router to its end. After three passes the
violations lay on Metal4 to TopMetal1, and each later pass removed only
about 5% of them, so that attempt was stopped after its seventh pass
(33,047, 14,704, 14,611, 3,503, 3,030, 2,813, 2,668). The flow now stops
after four passes (commit ``608c35f``), and this run routed the same
global route again that way:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3503.
   Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1
   Cut Spacing          0      2      0      0    102      0      0      0
   Metal Spacing      178      0      2    397      0    320      0    356
   Short              235      1      3   1497      0    194      6    210
   [INFO DRT-0267] cpu time = 07:35:03, elapsed time = 00:37:23, memory = 5590.79 (MB), peak = 6102.38 (MB)
   Total wire length = 4107645 um.
   Total number of vias = 563080.

Of the 3,503 violations, 3,088 lie over the SRAMs that nets cross (WB1
950, SB1 880, WB0 736, MB2 312, MB1 210, with their vias), against the
macros' Metal4 supply bars and obstructions and beside the grid's Metal5
and TopMetal1 straps. The other 415 lie in the logic, 396 of them on
Metal2. The global
route puts no Metal4 over any macro (its guides there are 399 on TopMetal1
and 54 on Metal5), so the detailed router leaves its guides to drop
wires into the 0.3 um gaps of the bars. A trial that also derated Metal4
over the macros in global routing changed nothing, for the same reason.

Designed trunk
--------------

The designed trunk (``make cts CLOCK_TREE=trunk``) ran on the same
placement in a folder of its own, at 4 threads. With the chains in band
order it routes globally with its rule kept and no overflow (5.76 m, 58
seconds), which r23 could not. Its setup slack after repair at global
routing is +0.019 ns, against -0.161 ns with the stock tree, and the tree
step needed 647 hold buffers, against 1,636. ``scripts/clock_tree.tcl`` on
its global-route database (estimated wires) gives:

.. code-block:: text

   clock: corner slow, 10928 flops, 8 SRAM clock pins
   clock: flops from 2.150 to 2.680 ns, SRAM pins from 1.984 to 2.168 ns
   clock: insertion delay 2.680 ns (limit 2.7), skew 0.696 ns (limit 0.6)
   clock: corner fast, 10928 flops, 8 SRAM clock pins
   clock: insertion delay 1.303 ns (limit 2.7), skew 0.364 ns (limit 0.6)

Its detailed routing was stopped in the first pass to leave the cores to
this run, so the trunk has no GDS yet.

Sign-off
--------

The whole run (``signoff run signoff/iddingsite_ssb.toml -j 12 --record``)
took 56 minutes and ended in SIGNOFF OPEN, with every failed check in
``signoff/pending``. The kit's extra rule decks were left out, as at a
release of this size (``[decks] extra_rules = false``), because two of
them had run over two hours on r21.

.. code-block:: text

   OPEN  routing      4 of 19 items passed, 1578 s
   OPEN  lvs          10 of 11 items passed, 2045 s
   OPEN  drc          3 of 14 items passed, 2234 s
   PASS  rtl          7 of 7 items passed, 3373 s
   SIGNOFF OPEN iddingsite_ssb (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - r21
     - r25
   * - slack, setup at the slow corner (``func``)
     - -10.30 ns, 1,877 endpoints
     - -1.59 ns, 100 endpoints
   * - slack, hold (``func``, ``shift``)
     - -0.49 ns, -2.92 ns
     - -0.16 ns, -2.77 ns
   * - electrical, slew and capacitance pins
     - 5,175 and 2,026
     - 30 and 7
   * - clocks, pins over 150 ps
     - 76
     - 6
   * - antenna, nets
     - 1,897
     - 41
   * - lvs, shorts
     - 1,486
     - 44
   * - drc, markers of the main decks
     - 28,995 (back-end deck)
     - 700
   * - ir, VDD and VSS
     - 0.09%, 0.13%
     - 0.09%, 0.08%
   * - verdict
     - none (stopped in drc)
     - SIGNOFF OPEN

The setup miss lies in the FFT (``u_fft.pick_sample`` to
``u_fft.u_butterfly.operand_q``), and the ``shift`` hold misses at the
synchronizers from ``pclk`` to ``clk``, whose tree is far longer than that
of ``pclk`` (4.39 ns of insertion delay on ``clk`` at the slow corner).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make netlist-checks`` on ``6_final.v``
     - pass: 222 clock gates with SCE on ``scan_en``, no unknown control
       output after reset, eight chains of 1,396 to 1,405 flops flush, one
       lockup latch
   * - ``scripts/clock_tree.tcl`` with the flow's SPEF
     - fail: stock tree, 4.389 ns insertion and 1.092 ns skew at the slow
       corner; 2.021 and 0.513 ns at the fast corner pass
   * - ``scripts/power_states.py`` with the flow's SPEF
     - pass: idle 6.9% and PSS-only acquisition 24.6% of the full
       candidate sweep (59.1 mW of standard cells), 99.2% of flops gated

.. code-block:: text

   state                   internal  switching   leakage     cells    macros  mW
   PSS-only acquisition      10.876      3.656    0.0217    14.554     0.026
   full candidate sweep      41.812     17.270    0.0219    59.103     8.457
   idle                       3.070      0.998    0.0221     4.089     0.003

What is left
------------

* Route the designed trunk, which met setup at global routing and needed
  fewer hold buffers, and measure its clock at sign-off.
* Keep the detailed router out of the gaps between the SRAMs' Metal4 bars
  (Metal4 obstructions over the macros ahead of detailed routing), so that
  the crossing nets take TopMetal1, and look at the spacing to the straps
  on Metal5 and TopMetal1.
* Repair the remaining setup, hold, slew and antenna misses on the routed
  database as a scripted ECO stage.
