r30: pads after the gates, trim by gate, balanced scan chains
=============================================================

This run rebuilt the design from placement with the flow of commit
``9207c85``, at 14 threads, with four changes that r29 called for:

- scan chains end at the run boundary nearest their share
  (``flow/stitch.tcl``);
- a sink that is a gate of registers takes its pad chain after the gate
  (``flow/clock_trunk.tcl``);
- the trim after routing centres the registers of each gate below a tap,
  adds ``sg13g2_buf_1`` pads after the gate, puts new pads by their loads
  and legalizes them before measuring again (``flow/clock_trim.tcl``);
- two post-route repair rounds and up to three antenna passes.

Synthesis and the floorplan are r29's. Its GDS had a whole sign-off run.

Placement and tree
------------------

The eight scan chains hold 1,403, 1,404, 1,402, 1,406, 1,407, 1,397,
1,403 and 1,403 flops.

.. code-block:: text

   clock trunk: 3550 register gate copies, 1592 unit gate copies, 2730 enable buffers, 42 old buffers removed
   clock trunk: 1862 sinks on clk in 274 taps
   clock trunk: tap arrivals 2.779 to 2.906 ns, target 2.870 ns
   clock trunk: sink arrivals 2.810 to 2.953 ns, target 2.870 ns
   clock trunk: 2391 pad buffers

Setup and hold after the tree -0.01 ns, with 765 hold buffers. On r29's
placement the same tree code put the idle power at 23.0% of the sweep's
by ``scripts/power_states.py`` with placement estimates, where r29's tree
gave 28.9%.

Routing
-------

Global routing: no overflow, 5.97 m; repair to +0.001 ns (50 buffers, 91
hold buffers); antennas 185 to 0 (185 jumpers, 93 diodes). Detailed
routing, four passes: 34,328, 15,170, 13,661 and 452 violations.

Post-route repair
-----------------

.. code-block:: text

   eco: round 1, before repair
   worst slack max 0.249
   worst slack min -0.223
   clock trim: round 0, flops from 2.190 to 3.176 ns, target 2.516 ns, sinks from 1.922 ns
   clock trim: round 0, taps, 173 pads removed, 0 added
   clock trim: round 2, groups, 184 pads removed, 947 added
   clock trim: round 4, groups, 155 pads removed, 171 added
   clock trim: round 5, flops from 2.276 to 2.629 ns, target 2.516 ns, sinks from 2.216 ns
   eco: round 2, before repair
   worst slack max 0.199
   worst slack min -0.043
   spef_opens: 86091 nets, 0 open

Round 1 buffered ten scan ports, put 11 buffers on 12 nets and 99 hold
buffers, and routed 1,280 nets again to 0 violations, then 102 and 1
diodes. Round 2 put 8 buffers on 11 nets and 46 hold buffers, and routed
85 nets to 0 violations with 3 diodes. The trim's target, 2.516 ns, counts
only the pads ahead of each tap; the pads after the gates could have taken
it lower.

Sign-off
--------

``signoff run signoff/iddingsite_ssb.toml -j 12 --record``, with the
pending rows of commit ``9207c85``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  parasitics   3 of 4 items passed   (only the stale pending row)
   OPEN  electrical   slew 16 pins (2.903 ns, limit 2.507), capacitance 3
                      pins (place16431/X 359.5 fF, limit 300; u_sb0 A_DOUT[31]
                      72.88 fF, limit 64)
   OPEN  slack        setup -0.300 ns, 11 endpoints, TNS -1.783 (slow, func),
                      u_fft.table_phase[9] to u_fft.table_far[1]; hold met
                      at every corner in both modes
   OPEN  clocks       clock slew 169 ps (limit 150) at the typical corner,
                      60 of 11226 clock pins
   FAIL  routing      6 of 7 items passed   (only the stale pending row)
   FAIL  lvs          11 of 12 items passed (only the stale pending row)
   FAIL  drc          3 of 4 items passed   (only the stale pending row)
   PASS  ir           2 of 2 items passed

.. code-block:: text

   SIGNOFF FAIL iddingsite_ssb (not signed off): 22 passed; failed: routing,
   drc, lvs, parasitics; open: slack, clocks, electrical

Routing, LVS, DRC (main decks) and parasitics fail only on their r27 rows,
which r29's record removed from ``signoff/pending``. The static IR drop was
0.07% on VDD (0.82 mV) and 0.05% on VSS (0.56 mV) at 68.9 mW.

A run of the checks concerned alone, with the pending rows of r30
(``signoff run ... --only routing,lvs,drc,parasitics,antenna,slack,clocks,electrical``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   13 of 19 items passed
   OPEN  slack        38 of 39 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed

The worst setup path, ``u_fft.table_phase[9]`` to ``u_fft.table_far[1]``,
has +0.243 ns of slack with the flow's SPEF and the slow Liberty, and
-0.300 ns at sign-off, whose slow corner takes the extraction rules'
capacitance times 1.12. A margin that covers 0.54 ns would repair most of
the block; reading sign-off's own slow and fast SPEF in the post-route
repair is the next step, and has not been tried.

Own checks on the final netlist and the flow's SPEF
---------------------------------------------------

.. code-block:: text

   PASS gate_enable: all 5364 clock gates have SCE on scan_en
   PASS xcheck: no unknown control output after reset
   PASS scan_flush: chains 1403 1404 1402 1406 1407 1397 1403 1403
   clock slow: flops 2.306 to 2.814 ns, SRAM pins 2.227 to 2.320 ns,
               insertion 2.814 ns (2.7), skew 0.587 ns (0.6), FAIL
   clock fast: flops 1.002 to 1.317 ns, insertion 1.317 ns, skew 0.326 ns, PASS
   power (typical, mW)   cells   idle 12.907  PSS-only 24.602  sweep 60.264
   idle / sweep 21.4% (limit 15%) MISSED
   PSS-only / sweep 40.8% (limit 40%) MISSED

What this run decided
---------------------

- Hold is met everywhere, and routing, LVS, DRC, antennas and parasitics
  pass on the layout; what remains is setup on 11 FFT endpoints, the slow
  corner's insertion delay (0.114 ns over), the typical clock slew at 60
  pins, 16 slew and 3 capacitance pins, and the power ratios.
- Pads after the gates took idle from 29.9% to 21.4% and acquisition from
  46.4% to 40.8%. What stays clocked in idle is the trunk, its 274 taps,
  the pads ahead of them and the clock pins of the 1,592 unit gate copies.
