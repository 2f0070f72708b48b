r21: first GDS and whole sign-off run
=====================================

This run took the clock-tree database and the global route of r10 (the r04
floorplan, placement and stock clock tree at commit ``1babdd4``) through
detailed routing, fill and the GDS with the route settings of commit
``480a2b7``: two detailed routing passes at 10 threads, no antenna repair,
and the supplies connected and checked again ahead of detailed routing.
The whole ``signoff`` run and the own checks then ran on that GDS and its
database. The picture shows the routed design.

.. image:: r21_routed.png
   :width: 600

Detailed routing
----------------

The overflow left by global routing (11,399, over WB1 and MB2) became
shorts and spacing violations, which the second pass reduced by a tenth:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 202136.
   [INFO DRT-0267] cpu time = 12:56:12, elapsed time = 01:19:21, memory = 6026.86 (MB), peak = 6445.34 (MB)
   [INFO DRT-0199]   Number of violations = 181645.
   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
   Cut Spacing          0      1      0      1      0   2612      0      7      0
   Metal Spacing    19993      0    537      0   8927      0   7498      0   7430
   Short            54206      9  10620      6  44262      5  17745    210   7524
   [INFO DRT-0267] cpu time = 11:13:28, elapsed time = 01:09:40, memory = 6070.01 (MB), peak = 6896.88 (MB)
   Total wire length = 10444626 um.
   Total number of vias = 786344.

The first GDS merge stopped because the flow had the SRAMs' LEF but not
their layouts (``LEF Cell 'RM_IHPSG13_1P_512x64_c2_bm_bist' has no matching
GDS/OAS cell``). ``flow/config.mk`` now names the PDK's SRAM GDS files.

Sign-off
--------

The whole run (``signoff run signoff/iddingsite_ssb.toml -j 12 --record``)
was started on the GDS and its database. Every group had reported after
59 minutes except drc, and the run was stopped after 2 hours 29 minutes,
with two of the extra DRC rule decks still running after 2 hours 3 minutes.
The run therefore gave no verdict line, and ``runs/signoff.csv`` was not
written. The goals, faults, record and levels checks had not reported when the run
was stopped. Every failed check is listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, size, bench, structure, coverage, mutants
     - pass
   * - crossings, equiv, gatesim, rtl
     - pass; rtl in 3,517 s with 13 of 37,427 compare points
       (``u_pss.energy`` bits) on 20,000 random cycles rather than a proof
   * - placement, macros, grid, parasitics, corners, power, ir
     - pass; static drop 0.09% on VDD and 0.13% on VSS, fed at the assumed
       TopMetal2 crossings
   * - sdc, constrained, exceptions
     - pass
   * - antenna
     - fail: 1,897 nets (no antenna repair)
   * - routing
     - fail on 20 of 24 rules (Metal2 spacing 9,004, Metal4 4,115, Metal5
       2,345, Via4 cut spacing 1,671, TopVia1 cut shorts 209, and more)
   * - lvs
     - fail: 1,486 shorts between nets (VDD with VSS among them), and one
       wire on the inner Metal2 of WB1 at its edge
   * - drc
     - fail, not finished: the kit's back-end deck (run tiled) gave 28,995
       markers, the front-end and well decks and four of six extra decks
       none, one extra deck one marker; two extra decks were stopped
       unfinished
   * - electrical
     - fail on all 19 items: 5,175 slew and 2,026 capacitance misses at the
       slow corner, two stock clock buffers with 16 loads
   * - slack
     - fail on 12 of 39 items: setup -10.30 ns slow and -2.07 ns typical
       (``func``), result outputs -2.86 ns, hold -0.49 ns (``func``, slow)
       and -2.92 ns (``shift``, slow)
   * - clocks
     - fail: 76 clock pins over 150 ps of slew at the typical corner (worst
       785 ps)

.. code-block:: text

   FAIL  slack        27 of 39 items passed, 705 s
           fail setup/func/slow_1p08V_125C: -10.302 ns (at least 0), u_pss.calc[3]$_DFFE_PN0P_/Q to _101943_/GATE; 1877 of 23404 endpoints miss, by 2717 ns in all
           fail hold/func/slow_1p08V_125C: -0.48546 ns (at least 0), u_lanes.g_group[1].g_lane[0].u_lane.acc_q[14]$_DFFE_PN0P_/Q to u_rank.u_magnitude_a.magnitude[9]$_DFFE_PN0P_/SCD; 117 of 23238 endpoints miss, by 13.66 ns in all
   FAIL  lvs          9 of 11 items passed, 2394 s
           fail shorts: 1486 shorts: VDD [_050182_/VDD (561.84, 757.89)] with VSS [_050182_/VSS (561.84, 757.89)] ...
   PASS  ir           2 of 2 items passed, 1603 s


Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make netlist-checks`` on ``6_final.v``
     - pass: 222 clock gates with SCE on ``scan_en``, no unknown control
       output after reset, eight chains of 1,395 to 1,405 flops flush
   * - ``scripts/clock_tree.tcl`` with the flow's SPEF
     - fail: stock tree, 4.829 ns insertion and 1.170 ns skew at the slow
       corner, 2.443 and 0.710 ns at the fast corner (limits 2.7 and 0.6)
   * - ``scripts/power_states.py`` with the flow's SPEF
     - pass: idle 6.3% and PSS-only acquisition 22.8% of the full
       candidate sweep (69.8 mW of standard cells), 99.2% of flops gated

Cause and next step
-------------------

Every miss of this run follows from the overflow and from the settings that
let the run reach a GDS with it. The flow skipped timing repair after
global routing and antenna repair, and long detours around the congested
SRAM columns left nets of up to 1.1 pF (``u_fft.u_butterfly`` operands),
slews of up to 10 ns and setup misses of up to 10.3 ns at the slow corner.
The stock clock tree misses the insertion and skew limits.

The channels are too small for their units, which is why units spill
across the macros. A channel holds 130 um of rows under a 784 um macro
(102,000 um2), about 61,000 um2 of cells at the placement density of 0.6,
while the synthesized FFT has 179,000 um2, the capture 99,000 um2 and each
rotator of the combiner about 60,000 um2 (run r07). The FFT therefore lies
in its channel, above WB1 and in the middle column. The next floorplan must
give each unit room beside its macro pair on the side that faces the
middle column, keep the interior macros staggered, and then route the
designed trunk with timing and antenna repair restored.
