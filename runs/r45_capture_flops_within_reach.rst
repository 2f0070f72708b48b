Run r45: SRAM read capture flops within 150 um of their pins
============================================================

Run r45 starts from r42's synthesis and floorplan (RTL at 8df5278) with
the flow at commit 9457ed6, at 14 threads. Global placement places the
capture flops with the rest, and ``flow/capture_reach.tcl`` then moves
each flop farther than 150 um from its SRAM data pin back along the line
to its pin, to 110 um, for legalization to finish (row L2 of the design
review). Setup repair after routing runs without buffer removal (run
r44). The run went through the post-route repair, the GDS and the views. There
was no time for a whole sign-off run, so only sign-off's parasitics,
slack, electrical and clocks checks were run on its GDS
(``signoff run --only parasitics,slack,electrical,clocks``), with the own
clock tree and trunk current checks.

Placement
---------

.. code-block:: text

   capture_reach: 512 capture flops, farthest 812.8 um from its pin after global placement; 69 beyond 150 um moved back to 110 um
   check: 512 SRAM data outputs, each capture flop at most 149.9 um from its pin
   check: PASS, every floorplan target met

A first placement moved the far flops to 150 um itself, and legalization
then put two of them 31 and 32 um beyond it (182.1 um at most). The
check failed on them, so the flops now go 40 um inside the reach.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r42
     - r44 (held at the pins)
     - r45
   * - placement, setup (estimates)
     - +0.02 ns
     - +0.02 ns
     - +0.05 ns, then +0.01 ns
   * - after the tree and its repair (estimates)
     - 0.00 ns
     - -0.30 ns
     - -0.06 ns
   * - tree at the slow corner by ``scripts/clock_tree.tcl``, before the
       trim (estimates)
     - \-
     - 3.414 ns, skew 0.921 ns
     - 3.284 ns, skew 0.861 ns
   * - global route
     - no overflow
     - no overflow
     - no overflow, 4,478,261 um of wire after detailed routing
   * - route stage, router's markers after its four passes
     - 427
     - 341
     - 459
   * - first post-route round, before repair (extracted)
     - setup -0.775, hold -0.053, TNS -7.495 ns
     - setup -1.316, hold -0.066, TNS -11.202 ns
     - setup -0.556, hold -0.027, TNS -5.281 ns
   * - first round's detailed routing, markers
     - 0
     - 135, stalled
     - 0
   * - second round, before repair (extracted)
     - setup -0.036, hold -0.032 ns
     - \-
     - setup -0.177, hold -0.158, TNS -2.648 ns
   * - third round, before repair (extracted)
     - setup +0.143, hold +0.026 ns
     - \-
     - setup -0.462, hold +0.008, TNS -5.665 ns

Third round, before its repair
------------------------------

The failing endpoints are all registers of the FFT's butterfly. The worst
path starts at ``u_fft.load_twiddle`` and loses 1.336 ns in one weak
fanout buffer of the repairs:

.. code-block:: text

   2.283  u_fft.load_twiddle$_DFF_PN0_/CLK        clock arrival
   1.336  fanout23349/X (sg13g2_buf_1)   fanout 8, 287 fF, slew 1.814
   ...
  10.460  u_fft.u_butterfly.operand_q[15]$_DFFE_PN0P_/D   slack -0.462

The third round's repair resized two cells and read setup +0.028 ns and
hold +0.051 ns on its estimates, with 8 hold buffers added:

.. code-block:: text

   final |  0 |  2 |  0 |  0 |  1 | +0.0% |  0.028 | -27.1 | 0.0 |  0 | u_fft.u_butterfly.operand_i_inverse\[16\]$_DFFE_PN1P_
   [INFO RSZ-0032] Inserted 8 hold buffers.

Its routing of the 14 nets that changed left every net whole
(``spef_opens: 87160 nets, 0 open``).

The report before the third round also lists one fanout over the limit,
on a trunk rib:

.. code-block:: text

   clock_rib_6_up_1/X     8     14     -6 (VIOLATED)

Its 14 loads are six tap buffers, a trim pad, the next rib buffer and six
antenna diodes (``ANTENNA_70`` to ``ANTENNA_75``) that the post-route
antenna repair put on the rib's long wire. Sign-off counts antenna diodes
as capacitance and not as fanout, and its electrical check passed (below).

Sign-off checks on the GDS
--------------------------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 122 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  parasitics   3 of 3 items passed, 123 s
   FAIL  slack        38 of 39 items passed, 124 s
           fail setup/func/slow_1p08V_125C: -0.24402 ns (at least 0), u_wb1.rdata[11]$_DFF_PN0_/Q to
           u_fft.u_butterfly.operand_i_inverse[16]$_DFFE_PN1P_/D; 6 of 29065 endpoints miss, by 0.9002 ns in all
   PASS  clocks       16 of 16 items passed, 246 s
   figures: period_ns=8.51 setup_slack_ns=-0.24402 hold_slack_ns=0.000761

The SRAM output pin that failed r42 now passes, and so does every other
capacitance, slew and fanout item. Setup misses on six butterfly
registers fed from WB1 at the slow corner in ``func``. The path's wire is
driven by three single-strength gates:

.. code-block:: text

   2.302  u_wb1.rdata[11]$_DFF_PN0_/CLK                            clock arrival
   0.788  u_wb1.rdata[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)   188 fF
   1.049  _050543_/Y (sg13g2_o21ai_1)                      109 fF, slew 1.056
   1.110  _050544_/Y (sg13g2_a221oi_1)                      46 fF, slew 0.975
   1.157  _050548_/Y (sg13g2_nand4_1)                       47 fF, slew 0.976
  10.245  u_fft.u_butterfly.operand_i_inverse[16]$_DFFE_PN1P_/D    arrival
  10.539  capture clock at the register; slack -0.244 ns

The flow's last repair read +0.028 ns on its own estimates, so on these
long-wire nets it sees about 0.27 ns less delay than sign-off's
extraction. Upsizing those three gates or buffering their outputs on
the routed database, as a scripted post-route stage, is the next step.
Hold passes by 0.8 ps.

Own checks on the final database:

.. code-block:: text

   clock: insertion delay 2.510 ns (limit 2.7), skew 0.585 ns (limit 0.6)   slow, PASS
   clock: insertion delay 1.136 ns (limit 2.7), skew 0.305 ns (limit 0.6)   fast, PASS
   trunk_current: worst clock_rib_3_up_0_net_e532_e545_e578_e595_e628_e633, 0.360 pF, 0.056 mA on Metal1
                  against 0.160 mA (35% of the limit)

Instance growth
---------------

``scripts/growth_classes.py`` on the third round's input database
(``5_4_named_3.odb``), against r40's final database:

.. list-table::
   :header-rows: 1

   * - Class
     - r40 final
     - r45, third round's input
   * - synthesized logic, flops, ties, clock gates and scan
     - 64,808
     - 65,407
   * - trunk, rib, tap and clock tree buffers
     - 380
     - 413
   * - trim pads
     - 2,541
     - 3,931
   * - unit gate copies and their drive buffers
     - 1,428
     - 1,477
   * - register gate copies
     - 3,374
     - 3,275
   * - enable buffers of the gate copies
     - 2,502
     - 2,489
   * - placement repair buffers
     - 7,845
     - 7,889
   * - hold buffers
     - 1,628
     - 1,433
   * - setup rebuffers, port buffers, post-route drive buffers
     - 260
     - 253
   * - antenna diodes
     - 163
     - 138
   * - scan lockup latches and ties
     - 2
     - 2
   * - total besides macros and fill
     - 84,931
     - 86,707

No class was removed in this run. The trim pads grew by 1,390 against r40,
because the trim now also brings the early registers of centred gate-copy
groups up to its target (run r42). That serves the skew limit, which r40
missed.

State
-----

The capture flops meet their reach, and the pin that failed r42 passes.
r45 misses setup by 0.244 ns on six endpoints at sign-off, and hold
passes by 0.8 ps. Skew leaves 15 ps at the slow corner. The scan, power,
DRC, LVS, antenna, IR and simulation checks were not run on this GDS. The
build cache holds r45 through its views.

.. image:: r45_final.png
   :width: 480
