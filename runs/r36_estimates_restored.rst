r36: estimates restored after each corner's SPEF
================================================

This run repeated r31's post-route repair on r31's routed database with
the fixes that runs r32 to r35 had called for (commit ``5287b44``):

- after each ``read_spef -corner``, every net that the SPEF lacks or only
  partly covers (``report_parasitic_annotation -report_unannotated``) gets
  a placement estimate at both corners (``est::estimate_parasitic_net``),
  and the delays are found again (``sta::delays_invalid``,
  ``sta::find_delays``);
- a round also repairs when the slew or capacitance limit is missed;
- after the timing repairs, each net still over the slew or capacitance
  limit is driven by an ``sg13g2_buf_8`` beside its driver;
- the legalization after the repairs locks every cell that the clock
  steps left.

It ran two rounds with the trim in the first, then the finish stage.

Tree
----

The trim now measured its pads with their wire. Its last round read the
registers from 2.304 to 2.876 ns against a target of 2.603 ns; routed and
extracted with sign-off's slow scale (1.12), the first round's tree read:

.. code-block:: text

   flops 10,928   2.005 to 2.780 ns, mean 2.574 ns
   SRAM pins      2.172 to 2.380 ns
   earliest       u_apb.u_clear_seen.q and three more registers on
                  clock_tap_81, with no gate: 2.005 ns

The four registers on ``clock_tap_81`` hang on the tap buffer itself, and
the trim padded only gates' groups, so they kept their lead. The tree
check on the final database (``make clock-report``):

.. code-block:: text

   clock: corner slow, flops from 2.005 to 2.781 ns, SRAM pins 2.172 to 2.380 ns
   clock: insertion delay 2.781 ns (limit 2.7), skew 0.776 ns (limit 0.6)
   clock: corner fast, insertion delay 1.207 ns, skew 0.282 ns: PASS

Against r31's 4.204 and 1.800 ns, the tree is back at r30's balance.

Repair
------

The first round repaired setup from -0.290 to +0.102 ns (with its 0.02 ns
margin) and hold to +0.050 ns, and ten nets over the slew or capacitance
limit got a buffer beside their driver. The second round began at setup
-0.037 ns, hold -0.049 ns and one pin over the slew limit (2.66 ns against
2.51), and ended with 14 buffers and 26 hold buffers. Two clock nets stayed
over the slew repair's bound (0.246 ns at the slow corner).

The finish stage wrote the final database and stopped in the final
report's supply check (PSM-0069): the scan ports' buffers, made in the
first round before the record of the cells to lock, had stayed where
``flow/port_buffers.tcl`` put them, at the ports below the first row. The
GDS was written from the final database by the flow's ``do-gds`` alone.

Sign-off on that GDS
--------------------

``signoff run signoff/iddingsite_ssb.toml --only slack,clocks,electrical``:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   FAIL  clocks       port_skew/func/slow_1p08V_125C/clk: 0.5416 ns (at most 0.5),
                      u_apb.result_req$_DFFE_PN0P_/CLK at 1.909, mean 2.451;
                      1 of 263 port registers over
   FAIL  electrical   nothing fails under the pending row iddingsite_ssb:electrical: remove the row
   figures: setup_slack_ns=0.12279 hold_slack_ns=0.028847

So the slew and capacitance limits are met, setup and hold are met with
more room than r31's, and the one miss is the port skew of the registers
on ``clock_tap_81``.

Power (``scripts/power_states.py`` on the final netlist and SPEF):

.. code-block:: text

   full candidate sweep   60.142 mW of cells
   idle                   12.757 mW    21.2% (limit 15%)  MISSED
   PSS-only acquisition   24.357 mW    40.5% (limit 40%)  MISSED

What this run decided
---------------------

- The estimate fix restores the trim's balance under the corner SPEF,
  and the buffers beside long nets' drivers clear the electrical check.
- The registers on a tap with no gate need pads of their own, and the
  scan port buffers must be legalized (both in the flow since commit
  ``79e0060``).
- The trim's estimates of its new pads leave about 0.1 ns of error, so a
  second trim on the first round's extracted wires may close the rest.

.. image:: r36_final.png
   :width: 480
