Runs
====

Each run that decided something has a record here, with its layout picture
and the lines of the reports that mattered. Timing is at the slow corner
(1.08 V, 125 C) in ``func`` unless a record says otherwise, and the area is
that of the placed cells and macros. A dash means
that the run did not reach the stage that gives the figure.

``signoff.csv`` holds the figures of the last whole sign-off run (r40). It
is written by ``signoff run signoff/iddingsite_ssb.toml --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Area (um2)
   * - `r01 <r01_trial_placement.rst>`_
     - detailed placement, no timing repair
     - -12.87
     - -7,523
     - -0.68
     - \-
     - \-
     - 2,508,075
   * - `r02 <r02_reworked_placement.rst>`_
     - placement with timing repair
     - -1.35
     - -320.25
     - -0.69
     - \-
     - \-
     - 2,270,280
   * - `r04 <r04_timing_closed_placement.rst>`_
     - placement with timing repair; clock tree; global routing stopped
     - +0.03
     - 0
     - -0.68 (ideal); +0.02 after the tree
     - 37,518 after 10 iterations
     - \-
     - 2,349,799
   * - `r05 <r05_edge_channels.rst>`_
     - clock tree; global routing stopped
     - -0.03 (placed), -0.05 (tree)
     - -0.05
     - +0.03 after the tree
     - 37,116 after 5 iterations
     - \-
     - 2,349,641
   * - `r06 <r06_unit_regions.rst>`_
     - global placement stopped (GPL-0302)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r07 <r07_single_box_regions.rst>`_
     - global placement stopped (GPL-0302, GPL-0307)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r08 <r08_full_height_channels.rst>`_
     - placement; trial global route without a tree
     - +0.19
     - 0
     - -0.67 (ideal)
     - 72,114 after 5 iterations
     - \-
     - \-
   * - `r09 <r09_corner_blocks.rst>`_
     - placement; trial global route without a tree
     - -0.01
     - -0.01
     - -0.67 (ideal)
     - 63,084 after 5 iterations
     - \-
     - \-
   * - `r11 <r11_wide_channels.rst>`_
     - placement; trial global route without a tree
     - -0.10
     - \-
     - -0.68 (ideal)
     - 23,517 after 5 iterations
     - \-
     - \-
   * - `r12 <r12_clock_trunk.rst>`_
     - clock tree (designed trunk) on the r10 placement
     - -0.566 (tree)
     - -88.3
     - +0.03 after the tree
     - \-
     - \-
     - \-
   * - `r10 <r10_first_route.rst>`_
     - global routing; detailed routing stopped in its first pass
     - -0.02 (tree)
     - -0.04
     - +0.03 after the tree
     - 11,399 after 10 iterations
     - \-
     - 2,552,221
   * - `r13 <r13_trunk_enables.rst>`_
     - clock tree (designed trunk, rebuilt enable trees) on the r10 placement
     - 0.00 (tree)
     - 0.00
     - +0.03 after the tree
     - \-
     - \-
     - \-
   * - `r14 <r14_crossing_trials.rst>`_
     - placement (FFT channel 250 um); trial global route without a tree
     - met (TNS 0)
     - 0
     - -0.67 (ideal)
     - 13,442 after 5 iterations
     - \-
     - \-
   * - `r15 <r14_crossing_trials.rst>`_
     - placement (FFT channel 250 um, strip above WB1 blocked); trial global route without a tree
     - met (TNS 0)
     - 0
     - -0.69 (ideal)
     - 11,554 after 5 iterations
     - \-
     - \-
   * - `r16 <r14_crossing_trials.rst>`_
     - placement (placement density 0.52); trial global route without a tree
     - met (TNS 0)
     - 0
     - -0.68 (ideal)
     - 8,323 after 5 iterations
     - \-
     - \-
   * - `r17 <r14_crossing_trials.rst>`_
     - placement (120 um corridor beside the left column); trial global route without a tree
     - met (TNS 0)
     - 0
     - -0.68 (ideal)
     - 7,769 after 5 iterations
     - \-
     - \-
   * - `r18 <r14_crossing_trials.rst>`_
     - placement (corridor and density 0.52); trial global route without a tree
     - met (TNS 0)
     - 0
     - -0.66 (ideal)
     - 11,754 after 5 iterations
     - \-
     - \-
   * - `r19 <r14_crossing_trials.rst>`_
     - placement (corridors beside both columns, density 0.52); trial global route without a tree
     - met (TNS 0)
     - 0
     - -0.68 (ideal)
     - 9,940 after 5 iterations
     - \-
     - \-
   * - `r20 <r14_crossing_trials.rst>`_
     - global placement stopped (GPL-0302, unit regions at density 0.72)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r22 <r14_crossing_trials.rst>`_
     - stray cells moved into their unit areas after placement; crossings
       counted, trial route stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r21 <r21_first_gds.rst>`_
     - GDS after two detailed routing passes; whole sign-off run
     - -10.30 (sign-off)
     - -2,717
     - -0.49 (``func``), -2.92 (``shift``)
     - 11,399 (global route of r10)
     - 181,645 (router)
     - 2,552,221
   * - `r23 <r23_trunk_global_route.rst>`_
     - global routing of the r13 trunk, rules dropped
     - \-
     - \-
     - \-
     - 12,246 after 10 iterations
     - \-
     - \-
   * - `r24 <r24_unit_fences.rst>`_
     - placement with unit fences, and with the scan chains in band order; trial global route without a tree
     - -0.78 (fences), +0.01 (stock, band order)
     - \-
     - \-
     - 31,821 (fences, old order), 0 (band order)
     - \-
     - \-
   * - `r25 <r25_band_order_route.rst>`_
     - GDS with the scan chains in band order, four detailed routing passes; whole sign-off run (SIGNOFF OPEN)
     - -1.59 (sign-off)
     - -41.46
     - -0.16 (``func``), -2.77 (``shift``)
     - 0
     - 3,503 (router), 700 (decks)
     - 1,476,900
   * - `r26 <r26_sram_obstructions.rst>`_
     - trunk of r25 routed with Metal4 obstructions over the SRAMs and TopMetal1 tracks at 3.28 um; four detailed routing passes
     - +0.003 (global route), -2.196 (extracted)
     - -33.69 (extracted)
     - -0.23 (extracted)
     - 0
     - 488 (router)
     - \-
   * - `r27 <r27_trunk_eco_gds.rst>`_
     - designed trunk, GDS after one post-route repair round with 30 trunk nets left open; whole sign-off run (SIGNOFF FAIL)
     - -1.406 (sign-off)
     - -35.33
     - -0.167 (slow), -0.122 (fast)
     - 0
     - 0 (router), 4 (decks)
     - 1,474,010
   * - `r28 <r28_fitted_rc_reroute.rst>`_
     - fitted wire estimates, smaller gate groups; post-route repair
       failed on 36 open trunk nets, no GDS
     - +0.002 (global route), +0.206 (extracted, before repair)
     - 0.0 (extracted, before repair)
     - -0.087 (extracted, before repair)
     - 0
     - 483 (router, route stage)
     - \-
   * - `r29 <r29_default_rule_trunk.rst>`_
     - trunk routed at the default rule, delay-cell pads, tap-first trim;
       GDS after one post-route repair round; whole sign-off run
       (SIGNOFF FAIL)
     - -0.225 (sign-off)
     - -0.94
     - -0.209 (slow), -0.132 (fast)
     - 0
     - 0 (router), 0 (decks)
     - 1,523,080
   * - `r30 <r30_gated_pads.rst>`_
     - pads after the gates, trim by gate, balanced scan chains; GDS after
       two post-route repair rounds; whole sign-off run (SIGNOFF FAIL)
     - -0.300 (sign-off)
     - -1.78
     - met
     - 0
     - 0 (router), 0 (decks)
     - 1,523,910
   * - `r31 <r31_corner_parasitics.rst>`_
     - r30's routed database repaired against each corner's scaled SPEF,
       with clock slew repair; GDS after two rounds; whole sign-off run
       (setup, hold and clock slew met; electrical open); tree 4.204 ns
     - +0.003 (sign-off)
     - 0
     - +0.006 (sign-off)
     - 0
     - 0 (router), 0 (decks)
     - 1,548,100
   * - `r32 <r32_gate_only_tap_pads.rst>`_
     - every pad ahead of the gate-only taps moved after the gates; flops
       from 2.436 to 4.731 ns once routed; stopped at the end of the second
       round
     - -0.548 (second round, before repair)
     - -5.67
     - -0.754
     - \-
     - \-
     - \-
   * - r33
     - r32's flow with three rounds and the buffers beside the drivers of
       long nets; stopped in its first round once r32's tree was measured
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r34 <r34_trim_pads_moved.rst>`_
     - r30's trim with the corner SPEF, slew repair and three rounds;
       flops to 4.241 ns once routed; stopped in the second round
     - -0.617 (second round, before repair)
     - -6.18
     - -0.844
     - \-
     - \-
     - \-
   * - `r35 <r35_estimates_cleared.rst>`_
     - r34 with the trim's cells locked; same tree; the corner SPEF found to
       clear new nets' estimates; stopped at the second round (ODB-0440)
     - -0.600 (second round, before repair)
     - -6.03
     - -0.856
     - \-
     - \-
     - \-
   * - `r36 <r36_estimates_restored.rst>`_
     - r31's repair with new nets estimated after each corner SPEF and
       buffers beside long nets' drivers; tree 2.781 ns, skew 0.776 ns;
       finish stopped (PSM-0069, scan port buffers off the rows); slack
       and electrical pass, port skew 0.542 ns against 0.5
     - +0.123 (sign-off)
     - 0
     - +0.029 (sign-off)
     - 0
     - 0 (router)
     - \-
   * - `r37 <r37_gate_only_taps_again.rst>`_
     - r36 with the pads of gate-only taps moved after the gates; first
       round's tree 1.874 to 2.866 ns; stopped in the second round
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - `r38 <r38_unit_gate_drives.rst>`_
     - r37's trim with unit gate copies of up to 8 gates in 100 um, each
       driving them through an sg13g2_buf_4 (719 copies, 174 taps); routed,
       stopped in the repair's first round
     - +0.01 (tree)
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r39 <r39_second_trim.rst>`_
     - r36 in three rounds with a second trim on extracted wires and pads
       for registers on a gateless tap; the second trim widened the tree
       to 2.003 to 3.014 ns; stopped in the third round
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - `r40 <r40_unit_gate_drives_repaired.rst>`_
     - r38's routed tree repaired in three rounds as r39; GDS and whole
       sign-off run: SIGNOFF PASS; tree 2.495 ns, skew 0.648 ns; idle
       12.6%, PSS-only 33.8%
     - +0.112 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 (router), 0 (decks)
     - 1,503,600
   * - `r41 <r41_trim_by_net.rst>`_
     - r40 with the registers on a gateless tap trimmed by their own net
       (not in the flow); GDS and own checks; skew 0.624 ns; sign-off run
       stopped unfinished
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
