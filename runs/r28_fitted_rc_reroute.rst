r28: fitted wire estimates, smaller gate groups and whole trunk nets
===================================================================

This run rebuilt the design from the floorplan after four changes that
r27 called for:

- wire estimates fitted to r27's extracted nets (``flow/setRC.tcl``), in
  every stage from the floorplan on;
- gate copies for up to 6 registers within 40 um and 3 unit loads within
  50 um, in place of 8 within 50 um and 4 within 60 um;
- scan ports buffered in the post-route repair (``flow/port_buffers.tcl``);
- the post-route repair's result extracted and checked for open nets, and
  open nets routed again (``scripts/spef_opens.py``, ``flow/reroute.tcl``).

Synthesis was kept from r27 (its inputs did not change). The floorplan,
placement and routing stages ran at 8 threads, the tree at 6 and the
post-route repair and finish at 14.

Diagnosis from r27
------------------

The worst setup path of r27's sign-off, ``u_wb1.rdata[10]`` into
``u_fft.u_butterfly.operand_i[16]``, had an ``sg13g2_o21ai_1`` driving
250 fF at 3.69 ns of slew (2.97 ns of delay) and a ``sg13g2_buf_2``
driving another 250 fF. Both nets run between the FFT channel (y about
700 um) and the capture channel (y about 320 um), across SB1 and WB0. The
first is 967 um long for 383 um between its pins: global routing took it
along Metal5 to x = 835 um, past the end of the macro column, up Metal4 and
back, because over the SRAMs only TopMetal1 runs vertically (2 tracks a
7.2 um cell, less the grid's straps). Of the 128 nets between the two
channels, 52 crossed on TopMetal1 and 76 went round.

The repair at global routing had met timing on these nets (+0.002 ns).
``scripts/correlate_rc.tcl`` and ``scripts/correlate_rc.py`` on r27's
final database and sign-off SPEF (slow corner) found why: the platform's
estimate gives Metal5 0.086 fF/um where extraction gives 0.187, and each
via 2 ohm where extraction gives 20. Capacitance on Metal2 to Metal4
agreed within 6%. The fit of the 76,604 signal nets has a median
capacitance error of 13.2%; the clock nets (6,113) fit 0.188 fF/um and
3.68 ohm/um with their vias.

On the same data, the typical-corner clock slew of 2,907 clock pins was
over 150 ps; 2,880 of them are driven by an ``sg13g2_slgcp_1`` with 4, 7 or
8 loads, which reaches 150 ps at about 35 fF.

Detailed routing alone, on r27's repaired database with the 45 nets of
the ``clock_trunk`` rule unrouted and routed again from their guides
(``detailed_route -droute_end_iter 3``), left every net whole by
``scripts/spef_opens.py`` (82,762 nets, 0 open) and 13 Metal2 markers (11
spacing, 2 shorts), all at the rule's wires next to tap buffer pins:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1701.
   [INFO DRT-0199]   Number of violations = 272.
   [INFO DRT-0199]   Number of violations = 210.
   [INFO DRT-0199]   Number of violations = 13.

``scripts/spef_opens.py`` on r27's sign-off SPEF lists the 30 nets that
sign-off found open, and exits with 1.

Tree
----

With the fitted estimates and the smaller groups, the trunk made 3,531
register gate copies and 1,593 unit gate copies (2,721 and 1,085 with the
old groups on the same placement), 273 taps and 2,743 pad buffers (2,184).
The placement estimate of the tree now puts 98 clock pins over 150 ps at
the typical corner, against 3,555 with the old groups. Setup after the
tree was met in both (-0.00 ns, and -0.04 ns with the old groups), with
716 hold buffers.

.. code-block:: text

   clock trunk: 3531 register gate copies, 1593 unit gate copies, 2735 enable buffers, 42 old buffers removed
   clock trunk: 1861 sinks on clk in 273 taps
   clock trunk: tap arrivals 0.833 to 2.850 ns, target 2.850 ns
   clock trunk: 2743 pad buffers

The fitted clock estimate puts the latest tap at 2.85 ns, where r27's
tree was built for 2.46 ns: the clock nets' fit carries the vias of short
leaf nets, which the trunk's long wires on the upper layers do not have.

Global routing
--------------

Global routing ended without overflow, with 5.99 m of wire. On its
parasitics, with the fitted figures, setup started at -1.056 ns on 247
endpoints, led by the FFT operand paths (r27, on the platform's figures:
112 endpoints), and repair reached +0.002 ns with 147 resizes and 48
buffers; 81 hold buffers. Antenna repair took 160 violations to none (169
jumpers, 55 diodes).

.. code-block:: text

   Metal2          552970        211962           38.33%             0 /  0 /  0
   Metal3          693278        280231           40.42%             0 /  0 /  0
   Metal4          707462         39604            5.60%             0 /  0 /  0
   Metal5         1046418         67886            6.49%             0 /  0 /  0
   TopMetal1         142216          9004            6.33%             0 /  0 /  0

Detailed routing
----------------

Four passes (37,219, 16,062, 14,760 and 483 violations) left 483, in 68
minutes at 8 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 483.
   Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5 To..a1 To..l1
   Cut Spacing          0      3      0      0      0      0      0
   Metal Spacing      187      0      3      4      2      0     16
   Short              187      1     17     12     17      2     32

Post-route repair
-----------------

Extracted before any repair, the routed design met setup at the slow
corner (+0.206 ns, against -1.452 ns in r27) and missed hold by 0.087 ns,
with no slew violation, one fanout violation (18 loads on ``place14550``)
and SRAM outputs a few fF over their 64 fF. The trunk's flops came out from
2.002 to 2.991 ns and the SRAM clock pins from 1.737 ns; four rounds of
trim (748 pads removed, 650 added) left the flops from 2.299 to 2.682 ns
around the median of 2.463 ns. Ten scan ports were buffered. Repair
buffered 6 nets for the limits, found no setup violation and put in 134
hold buffers (487 endpoints, margin 0.05 ns).

.. code-block:: text

   eco: round 1, before repair
   worst slack max 0.206
   worst slack min -0.087
   clock trim: round 0, flops from 2.002 to 2.991 ns, target 2.463 ns, sinks from 1.737 ns
   clock trim: round 3, flops from 2.299 to 2.682 ns, target 2.463 ns, sinks from 2.177 ns
   port buffers: 10 scan ports buffered
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 134 hold buffers.

The repair's detailed routing of the 945 changed nets took ten passes to
17 violations (2,179, 298, 36, 34, 34, 23, 23, 17 and on); antenna repair
then put in 128 diodes for 41 violations, and the next routing took ten
passes to 32 violations, and a second antenna repair 5 diodes for 2.

Open-net check
--------------

The repair's result, extracted, had 36 open nets, all of the trunk
(``clock_spine_*`` and ``clock_rib_*``). The first reroute (their wires
destroyed, four passes from their guides, an antenna repair and four more
passes) left 11 open, and the second 33, so the stage failed, as written,
after two reroutes. The build folder of r28 did not survive to this record's
last edit, so no log lines are quoted here.

Routing a few nets of the trunk's rule again among routed neighbours,
with the antenna step's passes after it, breaks as many as it mends, where
routing all 45 at once with no later pass (the experiment above) broke
none. No net of the default rule was found open in r27 or r28.

State of this record
--------------------

The post-route repair stage failed on the open-net check, so r28 has no
finish stage, GDS, sign-off run or layout picture; the last whole sign-off
run is still r27's. Run r29 routes the trunk at the default rule and pads
the tree with delay cells.
