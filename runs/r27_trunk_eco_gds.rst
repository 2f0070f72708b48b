r27: designed trunk, SRAM obstructions and post-route repair to the GDS
========================================================================

This run rebuilt the design from synthesis with TopMetal1 tracks at
3.28 um from the floorplan on, the designed trunk as the tree of ``clk``,
the Metal4 obstructions over the SRAMs at global routing (run r26), and the
new post-route repair stage (``make eco``). Synthesis to routing ran with
the flow of commit ``8f4c363``, the repair with that of ``70e520f`` (nets
renamed before extraction), and the finish after the repair's first round
(commit ``c24886a``). Every stage ran at 8 threads. The picture shows the
final database.

.. image:: r27_final.png
   :width: 600

Placement, tree and global routing
----------------------------------

The synthesized netlist and placement are those of r25, except for the
TopMetal1 capacity that global routing reads. The trunk made 2,713
register gate copies and 1,102 unit gate copies, 206 taps and 1,945 pad
buffers. After the tree, setup and hold were met (+0.027 ns and +0.030 ns,
flow estimates) with 646 hold buffers. On the first build (below), whose
tree came out the same, ``scripts/clock_tree.tcl`` gave an insertion delay
of 2.576 ns and a skew of 0.564 ns at the slow corner with placement
estimates; it was not run on this build's tree.

Global routing ended without overflow, with 5.84 m of wire. Repair on its
parasitics buffered 12 nets for the limits, repaired setup with 68 resizes
and 24 buffers (+0.002 ns) and put in 2 hold buffers; one hold miss of
0.055 ns at an SRAM data input (``u_sb1.u_macro/A_DIN[33]``) was left.
Antenna repair took 182 violations to none with 217 jumpers on 150 nets.

.. code-block:: text

   Metal2          552970        204435           36.97%             0 /  0 /  0
   Metal3          693278        277805           40.07%             0 /  0 /  0
   Metal4          707462         39430            5.57%             0 /  0 /  0
   Metal5         1046418         66677            6.37%             0 /  0 /  0
   TopMetal1         142216          8346            5.87%             0 /  0 /  0
   Total          3142344        596693           18.99%             0 /  0 /  0

Detailed routing
----------------

Four passes (36,181, 15,744, 13,906 and 455 violations) left 455, all but
one on Metal2 and Metal3 in the logic, in 52 minutes. Four of them lay over
SRAMs.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 455.
   Viol/Layer      Metal2 Metal3 Metal4
   Metal Spacing      223      7      0
   Recheck              4      0      0
   Short              207     13      1

An earlier build of the same commit on another machine, stopped during
its post-route repair, made the same tree (the same gate copies, pads and
646 hold buffers) but a different global route (5.79 m, 156 antenna
violations) and 448 violations after detailed routing. The flow repeats
exactly only on the same machine.

Post-route repair
-----------------

Extracted, the routed design missed setup by 1.452 ns (TNS -18.16 ns) and
hold by 0.144 ns, and the extracted clock tree spread the flops from 2.022
to 2.722 ns, with the SRAM clock pins from 1.798 ns. The trunk's pads were
sized with placement estimates, and the extracted wires do not keep that
balance.

The first build of this run, on another machine, extracted a tree about
0.5 ns faster (flops from 1.488 to 2.264 ns). Its SPEF reader had printed
STA-1652 for the internal nodes of 4,562 nets: the trunk names each
buffer's output net after the buffer, the reader took ``name:node`` for a
pin of that buffer, and the nets lost their resistance. That build was
stopped, and ``flow/extract.tcl`` now renames such nets before it
extracts (commit ``70e520f``); the figures here are from the renamed
database, whose SPEF reads without a warning of that kind. Run r26 had the
same fault.

The first round of ``flow/eco.tcl`` trimmed the tree in four rounds (477
pads removed, 314 added), which left the flops from 2.137 to 2.568 ns and
the SRAM pins from 2.078 ns (changed nets with placement estimates). It
then buffered 15 nets for slew, capacitance and fanout, repaired setup with
10 resizes, 2 buffers and 5 pin swaps (+0.032 ns with those estimates) and
put in 101 hold buffers. 569 cells were new, resized or moved and 662 nets
were routed again. Detailed routing took the violations to none, and two
antenna repairs, each with a new detailed route, left no antenna
violation:

.. code-block:: text

   detailed route   3,698, 1,735, 1,678, 312, 15, 2, 2, 0
   antenna repair   36 nets, then 1,862, 243, 245, 11, 0
   antenna repair   1 net, then 65, 13, 13, 0
   check_antennas   0 net violations, 0 pin violations

Extracted again, the result of the first round missed setup by 0.751 ns
(TNS -9.84 ns) and hold by 0.201 ns. The second round repaired 35 setup
endpoints (+0.014 ns with estimates) and 389 hold endpoints with 164 hold
buffers, but its detailed routing stopped after four passes (2,047, 968,
936, then 32 in the fourth) with 26 trunk nets left open:

.. code-block:: text

   Error: clock_rib_5_up_1_net 8 pin not visited #guides = 163
   Error: clock_spine_0_net 4 pin not visited #guides = 42
   ...
   [ERROR DRT-0206] checkConnectivity error.

The first round's database, with the Metal4 obstructions deleted, is the
routed database of this run, and one round is now the default
(``ECO_ROUNDS`` in the Makefile).

The broken trunk
----------------

The first round's database holds 30 of the trunk's nets (the spine and
ribs, which have the ``clock_trunk`` non-default rule) open, in two to four
pieces each. Its own detailed routing ended with no violation and no
connectivity error; the second round's router found them when it read
that database. The resistor networks of the SPEF that the first round
extracted from the route stage's database connect every pin of every net,
and those of the SPEF extracted from the first round's output leave these
30 nets in pieces, and no other. Detailed routing alone on the route
stage's renamed database, with no repair (a diagnostic session, not part
of the flow), narrowed it down:

.. code-block:: text

   passes   violations after each               trunk nets in pieces
   2        1,102, 1,102                        0
   9        1,102 x3, 255, 8, 2, 2, 0           41 (37 ribs, 4 spine nets)

The router's later passes over the existing routes of the nets with the
``clock_trunk`` rule break them without reporting it; the repair's own
steps are not needed for it. The route stage routes these nets from their
guides in four passes and leaves them whole.

Finish and sign-off
-------------------

``make finish`` wrote the GDS. The whole sign-off run
(``signoff run signoff/iddingsite_ssb.toml -j 11 --record``, figures in
``runs/signoff.csv``) ran every check in 50 minutes and ended in SIGNOFF
FAIL: 21 checks passed, parasitics failed with no pending row, and antenna
failed only because its pending row from r25 was still listed while its
own check passed. ``signoff/pending`` now drops that row and lists the
parasitics:

.. code-block:: text

   PASS  lock design size bench structure crossings placement grid
         coverage macros corners exceptions constrained sdc equiv power
         gatesim mutants ir rtl goals
   FAIL  antenna      nothing fails under the pending row iddingsite_ssb:antenna
   FAIL  parasitics   30 of 82762 loaded nets have no or partial parasitics
   OPEN  electrical   slew 39 pins (3.831 ns, limit 2.507), capacitance 13
                      pins, 9 scan_in ports with no buffer
   OPEN  slack        setup -1.406 ns (slow, func), 91 endpoints, TNS -35.33;
                      hold -0.167 slow, -0.109 typical, -0.122 fast
   OPEN  clocks       clock slew 204 ps (limit 150) at the typical corner,
                      2280 of 11226 clock pins
   OPEN  routing      30 signal nets open; Min_Area 30/53/18 on Metal2/3/4,
                      Min_Width 4 on TopMetal1, all on trunk nets
   OPEN  lvs          30 opens, no short
   OPEN  drc          4 x TM1.a (TopMetal1 width), on trunk nets
   PASS  ir           0.04% on VDD, 0.11% on VSS at 65.7 mW
   SIGNOFF FAIL iddingsite_ssb (not signed off): 21 passed; failed: antenna,
   parasitics; open: routing, drc, lvs, slack, clocks, electrical

A run of those two checks alone with the new rows
(``signoff run ... --only antenna,parasitics``) gave antenna PASS and
parasitics OPEN under its row.

Against r25, the router's violations over the SRAMs, the shorts and 696 of
the 700 DRC markers are gone, and every antenna rule is met. What fails
now comes from the broken trunk (parasitics, routing, lvs, drc and likely
part of clocks and slack) and from setup on the SRAM read data into the
FFT butterfly, with 1.04 ns of clock skew at the slow corner.

Own checks on the final netlist and the flow's SPEF
---------------------------------------------------

.. code-block:: text

   PASS gate_enable: all 4037 clock gates have SCE on scan_en
   PASS xcheck: no unknown control output after reset (666 core, 227 pclk cycles)
   PASS scan_flush: chains 1404 1404 1404 1408 1405 1404 1404 1392
   clock slow: flops 1.673 to 2.713 ns, SRAM pins 1.860 to 2.053 ns,
               insertion 2.713 ns (2.7), skew 1.039 ns (0.6), FAIL
   clock fast: insertion 1.261 ns, skew 0.541 ns, PASS
   power (typical, mW)   cells   idle 16.938  PSS-only 25.816  sweep 56.970
   idle / sweep 29.7% (limit 15%) MISSED
   PSS-only / sweep 45.3% (limit 40%) MISSED
   flops behind a clock gate: 11,138 of 11,225 (99.2%)

The clock and power figures read the 30 open trunk nets with partial
parasitics. The power ratios were 6.9% and 24.6% on the stock tree of r25.
In idle the clock network takes 16.5 of the 16.9 mW (97.6%, the Clock
group of ``report_power`` in ``build/power_states/power.log``), and 21.2 of
25.8 mW in acquisition. The designed trunk runs in every state up to its
taps: the spine, 17 ribs, 206 taps, the pad buffers and the clock pins of
3,815 copied gates (4,037 gates in all, against 222 on r25) toggle whether
or not a unit works. How the clock power splits among these has not been
reported.

Not done
--------

The second repair round, and with it the last 35 setup and 389 hold
endpoints it would have repaired, and a repair flow that keeps the trunk
whole.
``make views`` wrote the abstract LEF and the slow and fast Liberty views
of this layout into ``build/iddingsite_ssb/views``; they were not checked
beyond being written, and they carry the open trunk.
