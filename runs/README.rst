Runs
====

Each run that decided something has a record here, with its layout picture
and the lines of the reports that mattered. Timing is at the slow corner
(1.08 V, 125 C) in ``func`` unless a record says otherwise, and the area is
that of the placed cells and macros. A dash means
that the run did not reach the stage that gives the figure.

``signoff.csv`` holds the figures of the last whole sign-off run with
``--record`` (r50). It is written by ``signoff run
signoff/iddingsite_ssb.toml --record``, and a release run judges its own
figures against it.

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
   * - `r40 views <r40_views_read_back.rst>`_
     - r40's views built again with a SPEF and Liberty for each sign-off
       corner and read back: every pin on its edge, every port within its
       budget at both corners
     - +0.800 (read-back, result outputs)
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r42 <r42_rebuilt_with_fixes.rst>`_
     - rebuilt from the RTL with the S1 and S3 fixes and 21 lanes at the
       frozen outline (53.7%), trim of early registers in centred groups;
       GDS and whole sign-off run: SIGNOFF FAIL on one SRAM output pin
       (64.48 fF, limit 64); tree 2.669 ns, skew 0.548 ns; idle 12.8%,
       PSS-only 38.9%
     - +0.143 (sign-off)
     - 0
     - +0.026 (sign-off)
     - 0
     - 0 (router), 0 (decks)
     - 1,560,700
   * - `r43 <r43_capture_flops_moved.rst>`_
     - r42's repaired database with the 22 SRAM output loads farther than
       200 um moved to their pins and routed again (stage taken out);
       latest flop 2.861 ns, skew 0.734 ns; sign-off stopped after
       electrical, slack and clocks failed
     - -0.264 (sign-off)
     - \-
     - -0.006 (sign-off)
     - 0
     - 0 (router)
     - \-
   * - `r44 <r44_capture_flops_held.rst>`_
     - r42's synthesis and floorplan with every capture flop held at its
       SRAM pin through global placement; stopped in the first post-route
       round, whose routing stalled at 104 to 135 shorts over WB1
     - -1.316 (first round, extracted, before repair)
     - -11.202
     - -0.066
     - 0
     - 341 (route stage), 135 (first round)
     - \-
   * - `r45 <r45_capture_flops_within_reach.rst>`_
     - r42's synthesis and floorplan with every capture flop within 150 um
       of its SRAM pin (149.9 um at most); GDS and views; sign-off's
       parasitics, slack, electrical and clocks only: electrical and
       clocks pass (the r42 pin included), setup misses on six butterfly
       endpoints; tree 2.510 ns, skew 0.585 ns
     - -0.244 (sign-off)
     - -0.900
     - +0.001 (sign-off)
     - 0
     - 0 (router)
     - \-
   * - `r46 <r46_setup_repair_on_extraction.rst>`_
     - full rebuild on a new machine, flow at f5dc49e: r45's flow with
       the setup repair on the design's own extraction (3 drivers sized
       up, 5 buffered); GDS, views and the whole sign-off run
       (SIGNOFF PASS); every own check passes but the clock tree at the
       slow corner, 2.734 ns and skew 0.856 ns
     - +0.100 (own extraction)
     - 0
     - +0.050 (own extraction)
     - 0
     - 0 (sign-off)
     - \-
   * - `r47 <r47_clock_step_signed_off.rst>`_
     - r46's repaired database through the timing-eco stage with its
       clock step (flow at 91b3ea9: 4 trim pads removed, 21 added), the
       finish stage, views, the whole sign-off run (SIGNOFF PASS) and
       every own check (PASS; clock 2.537 ns and skew 0.571 ns slow); the
       release run, SIGNOFF PASS; release 1.0
     - +0.100 (sign-off)
     - 0
     - +0.032 (sign-off)
     - 0
     - 0 (sign-off)
     - 1,554,430
   * - `clean clone <clean_clone_trial.rst>`_
     - the flow's inputs of release 1.0 from a clean clone at another
       path: the same netlist numbered in another order, a layout that
       differs a little from global placement on; stopped in the second
       post-route round, before its repair
     - -0.368 (extracted)
     - -2.444
     - -0.135 (extracted)
     - 0
     - 473 (route stage)
     - \-
   * - `r48 <r48_abort_and_write_decision.rst>`_
     - the mended RTL (ada105c) from an empty build folder; the first
       post-route round's detailed routing stalled at 364 markers over WB1
       and the run was stopped there
     - -0.615 (extracted, before repair)
     - -4.644
     - -0.060 (extracted, before repair)
     - 0
     - 513 (route stage), 364 (first round)
     - \-
   * - `r49 <r49_strap_keepout.rst>`_
     - r48's tree database with the TopMetal1 strap keep-outs for global
       routing and the timing ECO's removal of buffer chains (flow at
       54de0c6); GDS, views, the whole sign-off run (SIGNOFF PASS) and
       every own check but the floorplan check (one capture flop 152.8 um
       from its SRAM pin, against 150)
     - +0.153 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 (sign-off); 362 (route stage)
     - 1,566,118
   * - `r50 <r50_irq_and_counts.rst>`_
     - whole flow from synthesis on the RTL of 35b79bd (``irq`` behind the
       APB side, counts latched on send) with the capture reach margin
       and the timing ECO's removal of a trim pad above late registers
       (flow at 4d6e6ba); GDS, views, every own check passed; the first
       release run failed the record check on one count against r49's
       record; the ``--record`` run, then the release run, SIGNOFF PASS;
       release 1.1
     - +0.149 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0 (sign-off); 457 (route stage)
     - 1,567,134
   * - `trunk rule <trunk_wide_rule_trial.rst>`_
     - r40's global route with the trunk routed alone at its wide rule
       and held while the other nets were routed; route stage and ten more
       passes only; every net whole, two net pairs below the minimum
       spacing to a rib over the left SRAM column, 18 trunk nets over an
       antenna ratio
     - \-
     - \-
     - \-
     - 0 (trunk alone)
     - 325, then 23 after ten more passes
     - \-

How the clock tree, the repair and the routing came about
---------------------------------------------------------

The physical guide describes the design as built. These are the findings
behind it, by topic, with the runs that made them. Each run's own record
has its report lines.

Trees compared before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-report`` on the clock tree stage's database, with placement
estimates:

.. list-table::
   :header-rows: 1

   * - Tree (run)
     - Insertion, skew slow (ns)
     - Insertion, skew fast (ns)
     - Setup WNS after repair (ns)
   * - stock builder (r10)
     - 4.581, 0.871
     - 2.386, 0.456
     - -0.02
   * - trunk (r12)
     - 2.608, 0.528
     - 1.344, 0.408
     - -0.566
   * - trunk with rebuilt enable trees (r13)
     - 2.604, 0.524
     - 1.344, 0.409
     - 0.00

The stock builder builds the root tree, each unit gate's tree and each
synthesis gate's tree one below the other. In r12 the trunk lost setup,
because every enable net of a copied gate was buffered again on top of the
buffers that placement had put in, and ``scan_en`` reached the last copies
through a dozen buffers. Following each enable up to its logic driver and
building one tree of its own for the gate enable pins below it let repair
reach the data paths (r13). In r13 the SRAM taps led the mean flop arrival
by 0.34 ns at the slow corner, short of the planned 0.4 ns, because the
SRAMs at the top right cannot be reached earlier.

Gate copies and pads
~~~~~~~~~~~~~~~~~~~~

With synthesized gates copied for up to eight registers within 50 um,
sign-off counted 2,280 clock pins over the 150 ps clock slew limit in run
r27, which led to groups of six within 40 um. With unit gate copies of up
to three loads within 50 um, run r30's 1,592 copies drew 2.74 mW inside
the cells in idle, and their clock pins loaded the 274 taps, which drew
4.75 mW, of the 12.5 mW that the clock buffers and gates took. With groups
of eight within 100 um and a buffer after each, run r38 made 719 copies,
533 buffers after them and 174 taps.

A pad ahead of the gates is clocked in every load state. In run r28,
2,743 ``sg13g2_buf_4`` pads of about 0.13 ns, all ahead of the gates, drew
about 13 mW at the typical corner, where r27's clock network took 16.5 of
its 16.9 mW in idle, so the pads became delay cells. In run r29, with
every sink's chain ahead of its sink, the tree step made 179, 282 and 2,301
cells of the three kinds, with the taps from 2.741 to 2.882 ns and the
sinks from 2.776 to 2.931 ns by the placement estimate. By
``report_power`` per instance in the idle window of that tree, the pads
took 7.6 mW (4.4 mW in the sinks' chains), the 273 tap buffers 4.2 mW, the
clock pins of the 5,124 gate copies 3.1 mW and the spine and ribs 2.1 mW,
of 17.5 mW. With the sinks' chains after their gates, on the same
placement, the tree's idle power fell from 28.9% to 23.0% of the sweep's
by ``scripts/power_states.py`` with placement estimates. In r30's idle
window the 848 pads ahead of gate-only taps drew 2.6 of the 12.5 mW that
the clock buffers and gates took, which is why the trim now takes them out.

Trim after routing
~~~~~~~~~~~~~~~~~~

Extracted after routing (run r27), the padded trunk's flops spread from
2.022 to 2.722 ns at the slow corner and the SRAM clock pins reached
1.798 ns: the extracted wires did not keep the balance that the estimates
gave. On r27, four rounds of the first trim took out 477 pads and added
314, and left the flops from 2.137 to 2.568 ns and the SRAM pins from
2.078 ns (the changed nets with placement estimates). In run r29 the
extracted tree had the near taps' registers at up to 3.318 ns and the far
taps' from 2.139 ns, because the pads ahead of the near taps came out
slower than estimated. Six rounds (a target of 2.377 ns) took out 502 pads
and added 1,103, and left the flops from 2.246 to 2.577 ns and the SRAM
pins from 2.073 ns. That trim grouped registers below the nearest pad, put
new pads at the driver and measured them before legalization; the pads
came out 0.23 to 0.28 ns each once routed, against the 0.12 ns measured,
and the routed flops spread from 2.035 to 2.974 ns at the slow corner.

In run r36 the four registers on ``clock_tap_81``, which hang on a tap
buffer with no gate between, sat at 2.005 ns, 0.6 ns ahead of the target,
and broke sign-off's port skew, so such registers are now padded ahead of
them. The first trim measures its new pads by their placement estimates,
which left the routed flops of r36 up to 0.3 ns from what it had read, so
a second trim now runs on the first round's extracted wires (runs r39 and
r40).

Extraction and the corner SPEF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs r26 and the first build of r27 extracted a tree that looked about
0.5 ns faster, because the trunk named each buffer's output net after the
buffer and the SPEF reader took the nets' internal nodes for missing pins
of those buffers (STA-1652), dropping their resistance. The extraction
now renames such nets first.

Repair at global routing saw +0.003 ns on r26's FFT operand paths, whose
cells sit on both sides of SB1 and WB0, and they missed setup by 2.2 ns
once extracted, which is why the repair runs after routing. On r30's GDS
the flow's unscaled SPEF read +0.243 ns on the worst setup path where
sign-off read -0.300 ns; with the scaled copies the repair read -0.290 ns
(run r31). Before the estimate fix, the trim's pads and every renamed net
carried no wire under the corner SPEF: in run r35 a register behind its
pads read 2.65 ns in the trim and 4.24 ns once routed, and r31's tree
reached 4.204 ns. Pin slews read by property also kept their values from
before the last edits until the delays were found again, so the slew
repair of r31's second round sized the same drivers up pass after pass.

Long nets and the clock slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In r31 ``u_comb.u_rotator_a.out_i[14]`` lay 253 um from its
``sg13g2_xnor2_1`` driver on 241 fF of wire, with 2.9 ns of slew against
2.507 ns, after ``repair_design`` had left it as its placement estimate
allowed. Buffers beside such drivers, made ahead of the timing repairs,
stopped the incremental global route inside ``repair_timing`` (GRT-0703,
run r35); made after them, in run r36, ten nets got one and sign-off found
no pin over either limit. With the clock slew repair, sign-off found no
clock pin over the bound in run r31, where r30 had 60. Sign-off found nine
scan ports meeting a flop or logic directly in run r27; in run r36 the
port buffers made for them stayed below the first row, because they were
made before the record of the cells to lock, and the final report's supply
check stopped on them (PSM-0069).

The trunk's wide rule and open nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run r27 the second repair round repaired 35 setup and 389 hold
endpoints, and its detailed routing then stopped after four passes on 26
nets of the trunk (spine and ribs) with pins that it had left open
(DRT-0206, checkConnectivity). The first round itself left 30 trunk nets
open, in two to four pieces each, although its router reported no
violation and no open; sign-off found them in the routing, LVS and
parasitic checks of r27. Detailed routing alone on the route stage's
database, with no repair, broke them too: two passes (1,102 violations
each) left every net whole, and nine passes, which ended with no
violation, left 41 of the trunk's nets in pieces and no other net. The
router's later passes over the existing routes of nets with the
``clock_trunk`` rule are therefore the cause, and the route stage, which
routes them from their guides in four passes, is not affected. In run r28
the open-net check found 36 trunk nets open after the repair, and its two
reroutes left 11 and then 33, so routing a few such nets again among
routed neighbours does not mend them. No net of the default rule was found
open in r27 or r28. On r27's sign-off SPEF ``scripts/spef_opens.py`` lists
the same 30 trunk nets that sign-off found open. On r27's repaired
database, the 45 trunk nets routed again from their guides came out whole,
with 13 Metal2 markers left (11 spacing, 2 shorts, at the rule's
double-width wires next to tap buffer pins), after 1,701, 272, 210 and 13
violations in the four passes. In run r29 a round's repair left, once
extracted, setup -0.225 ns on 9 endpoints, hold -0.209 ns on 17 and 9 pins
over the capacitance limit, which a last round now repairs.

Scan chains and routing congestion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until commit ``20a5870`` ``flow/stitch.tcl`` sorted the flops by x first,
so every chain ran across the die at random heights, and 824 of the 946
nets across WB1 were scan connections. That placement left 11,399 of
overflow after ten extra iterations, over WB1 and MB2, and 181,645
violations after two detailed routing passes (runs r10 and r21). The
floorplan changes tried against it (runs r11 and r14 to r19) were aimed at
the units and did not help. Stitched band by band, the chains cross each
macro column at most 121 times (WB1), and global routing of the whole
design with its tree ended without overflow in 20 seconds, with 5.49 m of
wire (run r25). Filling each chain up to its share first left the chains
of run r29 from 1,376 to 1,419 flops, a spread of 43 against the 28 (2%)
that the scan check allows; on the same placement the run boundary
nearest each share gives 1,397 to 1,407.

Load-state power by run
~~~~~~~~~~~~~~~~~~~~~~~

On the final netlist of run r27, with the parasitics that the flow
extracted, idle took 29.7% and acquisition 45.3% of the sweep's 57.0 mW of
standard-cell power; 11,138 of 11,225 flops (99.2%) were gated. That
layout has 30 trunk nets open, which the figures read with partial
parasitics. In idle the clock network took 16.5 of the 16.9 mW (97.6%;
21.2 of 25.8 mW in acquisition), with 206 taps, their pad buffers and
3,815 copied gates whose clock pins toggle whether or not their unit
works. Run r29, with the flow's SPEF and every net whole, gave 29.9% and
46.4% of 61.6 mW; run r30, whose sinks' pad chains lie after their gates,
21.4% and 40.8% of 60.3 mW; run r31, whose repair added about 3,000 pads
after the gates, 20.2% and 42.3% of 64.5 mW; run r36, r31's tree with the
trim's pads measured with their wires, 21.2% and 40.5% of 60.1 mW; and run
r40, with unit gate copies of up to eight register gates behind a buffer
(719 copies and 174 taps, against 1,592 and 274) and the gate-only taps'
pads after the gates, 12.6% and 33.8% of 55.1 mW, both met; run r47,
the release database with the S1 and S3 fixes and 21 lanes, 13.1% and
38.7% of 57.0 mW, with 11,836 of 11,924 flops (99.3%) gated. On the routed
netlist of run r25, with the stock tree, the figures were 6.9%, 24.6% and
59.1 mW; run r21, whose wires were twice as long, gave 6.3%, 22.8% and
69.8 mW; and the clock-tree netlist of run r04, with estimated parasitics,
6.7%, 24.1% and 62.1 mW. The ``open`` copy gave 32.0% and 41.8% and
failed, and the ``bypass`` copy a gated share of 0% and failed.
