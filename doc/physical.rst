Iddingsite-SSB physical design
==============================

Iddingsite-SSB is built as one flat block in the IHP SG13G2 PDK with
OpenROAD-flow-scripts. The floorplan follows the data flow of the engine.
The symbol buffer, the FFT work banks and the metric banks are stacked in
pairs whose pins face a shared channel of logic, and the lane array fills
the column between them. This guide explains how the floorplan, the pins,
the clocks, the power grid and the constraints are derived, and how you run
the flow and its checks.

Floorplan
---------

Outline
~~~~~~~

The die is fixed at the outline frozen with the RTL, 2471.04 x 1651.86 um.
The core is inset by 10.08 um on the left and right and by 11.34 um at the
bottom and top, 2450.88 x 1629.18 um from (10.08, 11.34), which is whole
sites (0.48 um) and rows (3.78 um). ``flow/floorplan.py`` places that die
and reports the starting utilization that results: the synthesized
standard-cell area, without the buffers that ABC inserts (the floorplan
step removes them again), plus the macro area, over the core area. A
netlist that no longer fits at a sensible utilization needs a new outline,
and with it a new chip floorplan.

The outline was derived at the RTL freeze as a 3:2 rectangle at a starting
utilization of 0.53. With a core margin ``m`` of 10 um on every side and a
core area ``C``, a die of height ``H`` and width ``1.5 H`` gives
``(1.5 H - 2m)(H - 2m) = C``, so

.. code-block:: text

   H = (5m + sqrt(m^2 + 6C)) / 3

and the core was then rounded up to whole sites and rows. The synthesis of
run r04 gave these figures:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells, without synthesis buffers
     - 1,026,181 um2
   * - Macros (six 512x64, two 256x64)
     - 1,086,975 um2
   * - Core target, sum / 0.53
     - 3,987,087 um2
   * - Die
     - 2471.04 x 1651.86 um
   * - Core
     - 2450.88 x 1629.18 um, from (10.08, 11.34)
   * - Starting utilization
     - 52.9%

Scan replacement, timing repair and the clock tree add area after this
point, so the placed utilization is higher than the starting figure.

Macro placement
~~~~~~~~~~~~~~~

A 512x64 macro is 784.48 x 191.34 um and a 256x64 macro is 784.48 x
118.78 um. All signal pins lie on one long edge, at the bottom in R0 and at
the top in MX. Only R0 and MX are used, so every pin edge faces a channel.
The left column stands on the core's left edge and the right column on its
right edge, and both start at the core's bottom.

.. list-table::
   :header-rows: 1

   * - Column
     - From the bottom up
   * - Left
     - SB0 (MX), capture channel, SB1 (R0), 20 um gap, WB0 (MX), FFT
       channel, WB1 (R0), PSS correlator and APB registers
   * - Middle
     - lane array, broadcast repeaters and control
   * - Right
     - MB0 (MX), rotator A channel, MB1 (R0), ranking, MB2 (MX), rotator B
       channel, MB3 (R0) against the core's top edge

Each channel is 150 um plus the rounding of the next macro onto a row. SB1
and WB0 stand back to back, where no logic is needed, so they are 20 um
apart (two halos). The column heights then follow:

.. list-table::
   :header-rows: 1

   * - Column
     - Macros and channels
     - Left for logic
   * - Left
     - 2 x 191.34 + 2 x 118.78 + 2 x 150 + 20 = 940.2 um
     - 682.6 um above WB1
   * - Right
     - 4 x 191.34 + 2 x 150 = 1065.4 um
     - 553.3 um between MB1 and MB2
   * - Middle
     - 2450.88 - 2 x 784.48 - 1.0 = 880.6 um wide
     - the whole height

The 1 um in the middle width is left for ``place_macro``, which moves a
macro by up to a track so that its pins land on the routing grid. The
script stops with an error if a channel, the ranking gap or the middle
column would fall below 150 um.

Keep-outs
~~~~~~~~~

Every macro has a hard placement blockage 10 um wide on all sides. On the
pin edge this leaves 130 um of rows (34 rows) in each channel, where the
capture flop of each read data pin is placed. The 10 um strip gives the
router room to reach the pins from Metal2 and Metal3.

Global placement places the capture flops with the rest, and
``flow/capture_reach.tcl`` (run from ``flow/stitch.tcl``, before the
chains are stitched) then moves any flop farther than 40 um inside
``CAPTURE_REACH_UM`` (150 um) from its pin back along the line to its pin,
to 110 um, so that legalization can move it by up to 40 um and keep it
within reach. The place stage ends with ``make floorplan-check``, which
stops the run if a flop has still left the reach. The SRAM output
thus drives at most about 150 um of wire (about 36 fF of its 64 fF), and
the flop drives the rest of the way to its logic; the read path leaves the
SRAM output time for that wire. With ``CAPTURE_REACH_UM=0`` the flops are
held at their pins through global placement instead
(``flow/capture_place.tcl``), which run r44 showed to leave 1.5 mm of wire
behind the flops of the work buffer (row L2 of the design review). The
floorplan check judges every SRAM data output to drive one flop's D alone
within the reach.

Pins
----

Each port group is held to a stretch of one edge, next to the logic that
uses it. The stretches are computed from the macro positions, and the stock
pin placer spreads the pins within them after global placement.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
   * - ``clk``, ``rst_n``
     - left
     - the lowest 20 um of the capture channel
   * - ``s_axis_*``
     - left
     - the rest of the capture channel
   * - ``pclk``, ``presetn`` and the APB ports
     - top
     - above the left column
   * - ``m_axis_*``, ``irq``
     - top
     - right half of the middle column
   * - ``scan_*``
     - bottom
     - left half of the middle column

Horizontal pins are on Metal3 and vertical pins on Metal2. A port that
matches no group stops the floorplan script.

The positions of every pin in the abstract LEF are tabulated in the
integration notes (Outline and pins).

Clocking
--------

The clock enters at the lower-left corner, beside the capture channel. A
trunk of strong buffers carries ``clk`` to taps near the middle of each
region, where the unit gates sit, and the subtrees are built below them.
The SRAM clocks lead the mean register by what the tree gives them, about
0.07 ns at the slow corner (run r50), and delay cells on the SRAM data
paths give the rest of the macros' write-side hold, which reaches 0.99 ns
at the slow corner. The lead of about 0.4 ns first planned would leave only
0.2 ns of the skew limit for the registers, since that limit counts the
SRAM clock pins with them (review finding R17). Insertion delay must be at most 2.7 ns and skew at most 0.6 ns across flops
and SRAM clock pins. ``make cts`` builds the designed trunk, and
``make cts CLOCK_TREE=stock`` selects the stock builder instead.

Trunk
~~~~~

``flow/clock_trunk.tcl`` builds the tree of ``clk`` ahead of the stock
tree builder, which then builds only ``pclk``. It takes these steps:

#. Copy every synthesized gate next to each group of up to six of its
   registers (within 40 um). A copy of the weak ``sg13g2_slgcp_1`` must
   drive no more than about 35 fF, where its output reaches the 150 ps
   clock slew limit at the typical corner.
#. Copy every unit gate next to each group of up to eight of its loads
   (within 100 um). A copy with more than three loads drives them through
   an ``sg13g2_buf_4`` beside it, which is clocked only while the gate is
   open. The copy's own clock pin switches in every load state, which is
   why the groups are large.
#. Share the original gate's enable and SCE nets among its copies. Each
   enable is followed up to its logic driver, and one tree of its own is
   built for the gate enable pins below it, with leaves of up to eight pins
   within 100 um.
#. Group the clock port's sinks (gate copies, ungated flops and SRAM
   gates) into taps of at most eight sinks of one gate depth within
   250 um, each with an ``sg13g2_buf_4``.
#. Run a spine of ``sg13g2_buf_16`` along the clock port's row, with ribs
   up and down at every 150 um column of taps, and reach every tap along a
   shortest path. The spine and rib nets get a rule of double width and
   spacing (``clock_trunk``), which the balance and global routing use.
   Detailed routing routes them at the default rule (Routing, below).
#. Pad every tap, and every early sink within a tap, to the latest arrival
   at the registers, and the SRAM taps to 0.35 ns before it.

The pads are delay cells, because a pad ahead of the gates is clocked in
every load state. The longest go first:

.. list-table::
   :header-rows: 1

   * - Cell
     - Delay, slow corner
     - Power, typical corner
   * - ``sg13g2_dlygate4sd3_1``
     - 0.60 ns
     - 5.2 uW
   * - ``sg13g2_dlygate4sd1_1``
     - 0.24 ns
     - 3.1 uW
   * - ``sg13g2_buf_1``
     - 0.12 ns
     - 1.7 uW

Their delays scale from the fast to the slow corner as a buffer's do (2.3
to 2.4 times). A tap's chain goes ahead of its buffer, which keeps driving
the group. A sink that is a gate of registers (not of an SRAM) takes its
chain after the gate, where it is clocked only while the gate is open, and
other sinks take it ahead. Each of three rounds measures the arrivals by
placement estimates and aims at 90% of what is missing, whole cells of the
longer kinds first. The taps, the tap buffers and the unit gate copies'
clock pins stay clocked in every state.

Trim after routing
~~~~~~~~~~~~~~~~~~

The extracted wires do not keep the balance that the placement estimates
gave, so the post-route repair balances the tree again with the extracted
parasitics (``flow/clock_trim.tcl``). Its target is the lowest arrival that
every tap can reach by losing the pads ahead of its buffer, or the median
flop where that is lower. A round takes these steps:

#. Bring each tap's registers, and its SRAM clock pins less a lead of
   0.25 ns, to the target by taking out pads ahead of the tap buffer, the
   longest first while each brings the tap nearer. A tap that drives gates
   alone loses every pad ahead of it in the first round, since those pads
   are clocked in every load state.
#. Once no tap moves, centre the registers of every gate below a tap on the
   target, by taking out pads ahead of that gate or after it, or by adding
   a chain after it: delay cells, the longest first, ``sg13g2_buf_1`` for
   the rest, and an ``sg13g2_buf_1`` (``sg13g2_buf_2`` for more than two
   loads) to drive the loads.
#. In a unit gate copy's group that is centred within 0.06 ns, bring the
   registers of each gate below the copy that lead the target by more than
   0.06 ns up to it, by a chain after that gate, and the copy's own
   registers by a chain on their net. Centring the group as a whole left
   its first registers about 0.3 ns early (run r41).
#. Give every SRAM that leads the target by more than about 0.25 ns such a
   chain after its gate.
#. Pad the registers that hang on a tap buffer with no gate between,
   grouped by their own net, when they lead.
#. Put the new pads by their loads and legalize them before the next round
   measures.

The trim runs in the first two rounds of the post-route repair. The first
measures its new pads by their placement estimates and the second on the
first round's extracted wires. The lead of 0.25 ns on the SRAM pins keeps
them inside the skew limit with the registers (Clocking, above).

Clock gates
~~~~~~~~~~~

Clock gates come from three places, and every one is an
``sg13g2_slgcp_1`` with its SCE pin on ``scan_en``:

* the unit gates and SRAM gates that the RTL instantiates through
  ``ssb_clock_gate``;
* the gates that synthesis infers for every group of at least four flops
  with a common enable (Yosys ``clockgate``, run just ahead of flop
  mapping);
* none from OpenROAD, whose gating pass does not run with two corners.

As built
~~~~~~~~

``make clock-report`` measures the rising arrival at every ``clk`` flop and
SRAM clock pin at both corners (``scripts/clock_tree.tcl``), with the
extracted SPEF scaled to each corner. On run r50's final database:

.. code-block:: text

   clock: flops from 2.048 to 2.621 ns, SRAM pins from 2.037 to 2.424 ns
   clock: SRAM lead on the mean flop arrival 0.069 ns
   clock: insertion delay 2.621 ns (limit 2.7), skew 0.584 ns (limit 0.6)
   clock: flops from 0.880 to 1.225 ns, SRAM pins from 0.928 to 0.983 ns
   clock: insertion delay 1.225 ns (limit 2.7), skew 0.345 ns (limit 0.6)

The first three lines are the slow corner and the last two the fast one.
The tree of r50 has 417 trunk, rib, tap and tree buffers, 1,456 unit gate
copies and their drive buffers, 3,343 register gate copies and 4,012 trim
pads (``scripts/growth_classes.py``).

Power grid
----------

The grid has three layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 3.78 um (alternating VDD and VSS)
   * - Metal5
     - straps across the SRAM supply bars
     - 2.0 um
     - 20 um for each pair, over the macros only
   * - TopMetal1
     - vertical straps that carry the block's supply pins
     - 4.0 um
     - 75.6 um for each pair, VDD and VSS 37.8 um apart

The macros bring ``VDD!``, ``VDDARRAY!`` and ``VSS!`` up as vertical Metal4
bars over their whole height. Both ``VDD!`` and ``VDDARRAY!`` are on
``VDD``. The Metal5 straps cross the bars and join the TopMetal1 straps
above them. TopMetal2 is left to the chip grid, which feeds the block where
its straps cross the TopMetal1 straps.

Static IR drop must be at most 3% (36 mV) on each rail. For a power density
``p`` and a supply of 1.2 V, a TopMetal1 strap collects the current of a
75.6 um wide column, ``i = p x 75.6 um / 1.2 V`` for each micrometre of its
length. Fed at both ends over ``L = 1731`` um, with 0.021 ohm per square
(0.00525 ohm/um at 4 um), its worst drop is

.. code-block:: text

   r i L^2 / 8 = 0.00525 x i x 1731^2 / 8

which gives 12 mV at 0.1 W/mm2. A Metal1 rail between two via stacks of
its net, 75.6 um apart, adds 0.07 mV at the same density. The straps meet
the 3% limit up to about 0.29 W/mm2, so the chip grid does not need to feed
the block between its edges unless the measured power is higher.

Sign-off measures the drop with feed points at the crossings. The chip grid
is taken to run horizontal TopMetal2 straps across the block, VDD and VSS
taking turns every 75 um, so each net is fed every 150 um along each of its
TopMetal1 straps (352 points on VDD and 363 on VSS).
``scripts/supply_sources.py`` finds the straps in the database and writes
the points to ``signoff/iddingsite_ssb.sources.toml``. If the chip grid has
a coarser pitch, you run the script again with its pitch and offsets.

Constraints
-----------

The constraints are written by clock and interface, one file for each mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Clocks
     - Case analysis
   * - ``func``
     - ``constraints/iddingsite_ssb_func.sdc``
     - ``clk`` 8.51 ns, ``pclk`` 25 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - ``constraints/iddingsite_ssb_shift.sdc``
     - ``clk`` and ``pclk`` 40 ns, in phase
     - ``scan_en`` = 1, ``scan_mode`` = 1

Both modes set a setup uncertainty of 0.25 ns, a hold uncertainty of
0.05 ns and derates of 0.95 (early) and 1.05 (late) on cells and nets.
Every input is driven by an ``sg13g2_buf_4`` and every output drives
10 fF. Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), so the same file serves before and after the clock
tree.

.. list-table::
   :header-rows: 1

   * - Ports (``func``)
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``m_axis_tready``
     - ``clk``
     - 3.8 ns
     -
   * - ``s_axis_tready``, ``m_axis_*`` outputs, ``irq``
     - ``clk``
     -
     - 4.3 ns
   * - APB inputs and outputs
     - ``pclk``
     - 12.5 ns
     - 12.5 ns
   * - ``scan_in``
     - ``clk``
     - 3.8 ns
     -
   * - ``scan_out``
     - ``clk`` and ``pclk``
     -
     - 4.3 ns on each
   * - ``rst_n``, ``presetn``
     - none
     - bounded to 8.51 ns
     -

``scan_en`` and ``scan_mode`` get no delay in ``func``, because case
analysis holds them.

The minimum delays are 0 ns. In ``shift`` every port has 10 ns each way,
and the resets are bounded to 20 ns. ``scan_out[7]`` is timed against
``pclk`` there and the other scan outputs against ``clk``, because the last
chain ends on the APB flops. No chain passes from ``pclk`` to ``clk``, so in
``shift`` the 85 paths from ``pclk`` to ``clk`` all end on functional D
pins, which ``scan_en`` deselects during a shift. They are bounded to 20 ns
without a hold check. Timed as ordinary paths, they missed hold by up to
2.77 ns, the difference between the two clock trees (run r25).

The flow reads ``constraints/iddingsite_ssb_flow.sdc`` in place of the
``func`` file. It sources the ``func`` file and frees ``scan_en`` and
``scan_mode`` again with a delay of 0 on ``clk``. The flow then sees the
shift paths and repairs their hold time, which it would not do in a mode
that it does not run. The crossings between ``clk`` and ``pclk`` and the
asynchronous inputs are bounded with ``set_max_delay -ignore_clock_latency``
and have their hold check removed. Every exception
has its reason in a comment above it. There is no clock group and no false
path that covers a whole clock.

Scan
----

``scan_replace`` turns every flop into its scan twin right after the
floorplan, because on this platform it fails once the power grid exists.
After global placement ``flow/stitch.tcl`` connects every SCE pin to
``scan_en`` and stitches eight chains by location, band by band, from
``scan_in[i]`` to ``scan_out[i]``. The chains run through the core flops
first and end with the ``pclk`` flops, so exactly one chain steps from
``clk`` to ``pclk``. A lockup latch (``sg13g2_dllrq_1``, named
``scan_lockup_<chain>``) is put in at that step, beside the last ``clk``
flop. Its GATE_N is on that flop's clock net, so it is transparent while
the clock is low and passes the bit launched on the rising edge half a
cycle later. Its RESET_B is tied high.

A flop whose output feeds only the data input of another flop is kept
directly ahead of it, so that a synchronizer's first stage feeds its
second stage and nothing else, and no chain ends on a first stage. Such a
run of flops stays whole, so each chain ends at the run boundary nearest
its share of the flops. The scan check allows a spread of 2% of the chain
length (29 flops in r50), and r50's chains hold 1,491 to 1,506.

Routing
-------

Signals route on Metal2 to TopMetal1. ``flow/fastroute.tcl`` derates the
global routing resources of Metal2 and Metal3 by 0.25, where the cell pins
and the SRAM pin escapes crowd, Metal4 and Metal5 by 0.05, and TopMetal1
not at all. It runs in the hook ahead of global routing, because the flow
applies its own routing script at the floorplan, where the placer also
reads it. The fill uses ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only,
without decap cells.

Over an SRAM, Metal1 to Metal4 are blocked and only Metal5 and TopMetal1
are free. The macro's Metal4 supply bars and obstructions leave gaps of
0.3 um, where no Metal4 wire with its spacing fits. The detailed router
still tried those gaps for short jogs between Metal5 and TopMetal1, which
made 2,400 of the 3,503 violations of run r25 (Metal4 shorts to ``VSS``,
Via4 and Metal5 spacing at the straps). ``flow/fastroute.tcl`` therefore
puts a Metal4 routing obstruction over every SRAM ahead of global routing.
The signal pins are on Metal2 at the bottom edge, so no net needs Metal4
inside a macro. The obstructions are deleted once the post-route repair has
routed, and the GDS carries none.

The technology LEF gives TopMetal1 a pitch of 2.28 um, but its width and
spacing are 1.64 um each, so wires on neighbouring tracks stand 0.64 um
apart. That made another 560 violations over the SRAMs in run r25.
``flow/tracks.tcl`` lays the TopMetal1 tracks at 3.28 um. A net that
crosses a macro column vertically needs one of the 182 TopMetal1 tracks
over the 784 um width that keep their spacing from the supply straps.
There are 239 tracks, and each 4 um strap with its spacing on both sides
takes two or three of them. ``scripts/macro_crossings.py`` counts the nets
that have pins both below and above a macro within its width. Keep every
macro under that figure.

Global routing left the straps' neighbouring tracks in its TopMetal1
resources (142,216 of the 172,437 that 753 tracks over 229 gcell rows give,
run r48), and its guides put up to 16 nets per 36 um across WB1 at x 144
to 252 um, where the detailed router stalled in runs r44 and r48 (364
markers over WB1 in r48's first post-route round). ``flow/strap_keepout.tcl``
therefore widens each vertical strap by the spacing and half a wire with a
TopMetal1 obstruction for global routing only, in the route stage and in
the incremental global routes of the post-route repair and the timing ECO,
and removes it before each detailed route, so that the detailed router
keeps its own spacing from the strap alone. In run r49 the TopMetal1
resources came to 115,548, global routing had no overflow, at most 13 nets
per 36 um crossed WB1 and 80 nets its middle (r48: 112), and the route
stage left 362 markers, none over WB1, all on Metal2 and Metal3 (r48: 513,
92 over WB1).

The scan chains decide most of the crossings. Stitched band by band, they
cross each macro column at most 121 times (WB1), and the units' own nets
add a few dozen more (run r25). Chains sorted across the die instead
crowd the macro columns until global routing overflows.

With no overflow, the flow repairs design rules and timing on the
global-route parasitics and repairs antennas at global routing, and
detailed routing runs to its end. Antenna repair after detailed routing is
left out, because each of its rounds runs the detailed router again. The
stock tree builder puts a wide rule on 739 of its nets, which global routing
disables one at a time when it meets overflow, with a new round of
iterations for each (GRT-0273, run r10). ``flow/fastroute.tcl`` drops those
rules before global routing and keeps only the rule of the designed trunk,
whose balance was computed with it. With the chains in band order the
trunk routes globally with its rule and no overflow (run r25).

The route stage takes the ``clock_trunk`` rule off the trunk's nets just
before detailed routing (``flow/pre_detail_route.tcl``). The detailed
router's later passes over existing routes of that rule left trunk nets
open without reporting them (runs r27 and r28), and no net of the default
rule was found open. The trim after routing balances the narrower wires as
extracted. Routing the trunk alone at its rule and holding it
(``make route TRUNK_ROUTE=own``, off by default) left every trunk net whole
but broke spacing at a rib and antenna ratios
(``runs/trunk_wide_rule_trial.rst``), so the plan now routes the trunk at
the default rule (row L1 of the design review). What the wide rule guarded
and sign-off does not measure is coupling onto the trunk and
electromigration in its wires. ``make trunk-current`` estimates the second
against the LEF's average current limits; coupling is not measured.

Parasitic estimates
~~~~~~~~~~~~~~~~~~~

Every stage from the floorplan on estimates wires with
``flow/setRC.tcl`` (``LAYER_PARASITICS_FILE``) in place of the platform's
figures. ``scripts/correlate_rc.tcl`` writes each routed net's extracted
wire capacitance and resistance with its routed length on each layer and
its vias, and ``scripts/correlate_rc.py`` fits capacitance and resistance
per um of each layer and resistance per via by least squares, and writes
the file. Fitted to the 76,604 signal nets of run r27 and sign-off's SPEF
at the slow corner:

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of length
     - Fitted, fF/um and ohm/um
     - Platform, fF/um and ohm/um
   * - Metal2
     - 32.5%
     - 0.176, 0.44
     - 0.169, 2.54
   * - Metal3
     - 45.7%
     - 0.194, 0.44
     - 0.183, 1.54
   * - Metal4
     - 8.8%
     - 0.168, 0.44
     - 0.166, 0.63
   * - Metal5
     - 11.5%
     - 0.187, 0.44
     - 0.086, 0.68
   * - TopMetal1
     - 1.5%
     - 0.136, 0.013
     - none
   * - Via1 to Via4
     -
     - 20 ohm
     - 2 ohm

The global route's estimate of a net on Metal5 was half its extracted
load. The 128 nets between the capture channel and the FFT channel cross
SB1 and WB0, where only TopMetal1 runs vertically, and 76 of them detour
round the column's end on Metal5 and Metal4 (run r27). One of them, 967 um
long for 383 um between its pins, loaded an ``sg13g2_o21ai_1`` with 250 fF
at sign-off, 3.7 ns of slew and the worst setup path, after the repair at
global routing had met timing on its estimate.


Post-route repair
~~~~~~~~~~~~~~~~~

``make eco`` repairs the routed database before the finish stage. Repair
at global routing sees the global route's parasitics, and the nets that its
own buffers push into a detour are routed again at its end without another
timing check, so only a repair on extracted wires holds at sign-off (run
r26).

It runs ``ECO_ROUNDS`` rounds (three). In each, ``flow/extract.tcl`` gives
every net that carries an instance's name a name of its own, because the
SPEF reader would take the net's internal nodes for pins of that instance
and drop them (STA-1652). It writes that database and extracts the routed
wires with the platform's extraction rules in a session of its own, since
the extractor reorders the database's wires and the detailed router stops
on the reordered wires as slanted segments (DRT-1010). It also writes a
copy of the SPEF for each repair corner, with the capacitance scaled as
sign-off scales it (1.12 at the slow corner, 0.88 at the fast one).
``flow/eco.tcl`` then loads the renamed database, reads each corner's copy
with ``read_spef -corner`` and:

#. brings the clock nets under the clock slew bound
   (``flow/clock_slew.tcl``, below), ahead of the trim and again before the
   repairs;
#. trims the clock arrivals (every round but the last, Clocking above);
#. records every cell as the clock steps left it, so that the legalization
   below moves none of them;
#. buffers every scan port that meets a flop or logic directly (first
   round only, ``flow/port_buffers.tcl``), because the chains are stitched
   after the flow buffers its ports. The buffers are made after the record,
   so that the legalization takes them off the ports at the die's edge;
#. repairs slew, capacitance and fanout, then setup, then hold with a
   margin of 0.05 ns;
#. drives every net still over the slew or capacitance limit by an
   ``sg13g2_buf_8`` beside its driver (below);
#. legalizes the new and resized cells with every other cell locked;
#. unroutes every net whose pins changed or moved, routes them globally
   and in detail (up to ten passes, which also work on the violations
   that the route stage left), and repairs antennas with a new detailed
   route after each repair, then fills again.

The last round repairs only if setup, hold, slew or capacitance is still
missed. The resizer needs placement estimates to buffer a net, so they are
made before the extracted parasitics are read over them.

After each read of the SPEF, every net that it lacks or covers only in
part (``report_parasitic_annotation -report_unannotated``) gets a
placement estimate at both corners (``est::estimate_parasitic_net``), and
the delays are found again. With two corners loaded, ``read_spef -corner``
keeps a store of parasitics for each corner and drops every estimate made
before the first such read, so without this step the trim's pads and every
renamed net would carry no wire at all. Pin slews read by property also
keep their values from before the last edits until the delays are found
again.

A net that routing takes round an SRAM can carry ten times the wire of its
placement estimate, and ``repair_design``, which buffers by the estimate,
leaves it as it is. After the timing repairs, each net that still breaks
the slew or capacitance limit therefore gets an ``sg13g2_buf_8`` beside its
driver, which takes every load. It is made in odb, because
``insert_buffer`` stops with a segmentation fault on this flat database,
and after the timing repairs, because made ahead of them it stops the
incremental global route inside ``repair_timing`` (GRT-0703).

Sign-off bounds the clock slew at 150 ps at the typical corner, which the
repair does not load. Over r30's 5,700 clock nets, with sign-off's SPEF of
each corner, the slow corner's clock slew was 1.51 to 1.64 times the
typical one, and every net over 150 ps at the typical corner was over
0.238 ns at the slow one. ``flow/clock_slew.tcl`` therefore repairs every
clock net over 0.215 ns at the slow corner. A buffer is sized up one step.
A clock gate (``sg13g2_slgcp_1`` has no larger size) is split in two, the
copy on the same clock, enable and test enable nets taking the half of the
loads further from it, or, where its clock net already has eight loads, is
followed by an ``sg13g2_buf_4``. Whenever the repair or the trim changes a
net's pins, it renames the net, so that the extracted parasitics read
again do not bring back the net's old wire.

The stage ends with a check of its own result. ``flow/extract.tcl``
extracts the repaired database, and ``scripts/spef_opens.py`` builds each
net's resistor graph from the SPEF and lists every net whose pins fall into
more than one part. The open nets lose their wires and are routed again
from their guides in four passes at most (``flow/reroute.tcl``), with
antenna repair and fill after. The check then runs again, up to
``ECO_REROUTES`` (2) times, and the stage fails if a net is still open.
``flow/eco_final.tcl`` then writes the stage's database, with the SRAM
obstructions kept for the next stage.

Setup repair on the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rounds above time every net that they change by its placement
estimate, and those nets are then routed again. In run r45 the last round
read setup +0.028 ns on its estimates, where sign-off found -0.244 ns on six
butterfly registers fed from WB1, behind three single-strength gates
(``sg13g2_o21ai_1`` at 109 fF, ``sg13g2_a221oi_1`` and ``sg13g2_nand4_1``)
of which the library has no larger size.

``make timing-eco`` therefore times the repaired database on its own
extraction, with each corner's capacitance scaled as at sign-off. Each pass
extracts the database (``flow/extract.tcl``), checks every net whole
(``scripts/spef_opens.py``; open nets are routed again by
``flow/reroute.tcl``, ``ECO_REROUTES`` times at most), and
``flow/timing_eco.tcl`` then takes the worst path to each endpoint whose
setup slack is under 0.10 ns. On each such path, a driver whose own stage
takes at least 0.35 ns on a load of at least 20 fF is sized up one step,
where the library has a larger size of it, or else gets an
``sg13g2_buf_4`` beside it (``sg13g2_buf_8`` from 100 fF) that takes every
load. SRAM outputs, port nets and clock nets are left alone.

The same pass measures every ``clk`` sink at the slow corner, as
``scripts/clock_tree.tcl`` does. Where the registers miss the insertion
limit less 0.03 ns or the skew limit less 0.02 ns, it places a window as
wide as the skew limit less 0.06 ns, with its top at most 0.10 ns under the
insertion limit, where it costs the fewest changes, and brings the
registers outside into it. A late register loses the trim pad that drives
it alone. Without one, it loses the nearest trim pad above it that drives
a single load, provided that every clock sink behind that pad stays 0.12 ns
above the window's low end (in run r50 a pad between the unit gate copy
``u_gate_pss.u_icg_copy_75`` and its drive buffer, which took the skew from
0.607 to 0.584 ns). An early register gets ``sg13g2_buf_1`` pads of its own
ahead of its clock pin, one for each 0.12 ns that it lacks. The SRAM clock pins,
which lead the registers on purpose, are left where they are. In run r50
the first extraction read the clock sinks from 2.037 to 2.644 ns, with 29
sinks outside the window from 2.046 to 2.586 ns. The step removed 1 pad
and added 2, and the next extraction read a skew of 0.584 ns. Hold is repaired
at the fast corner only where the changes bring it under 0.01 ns.
Only the new and resized cells are legalized, and only the nets that they
touch are routed again, so that the extraction stays true for every other
net. After ``TIMING_ECO_PASSES`` (3) repairs, or as soon as a pass finds
nothing under the margin, the last extraction has been timed, and
``flow/eco_final.tcl`` deletes the SRAM obstructions and writes the
database for the finish stage.

Unit fences
~~~~~~~~~~~

The placer's regions cannot hold a unit in this block as they stand,
because global placement takes every placement blockage of the block, the
eight macro halos included, from each region's area (GPL-0017), and places
a region over the bounding box of its boxes. ``scripts/unit_fences.py``
works around both for global placement only. It lifts the halos, gives
each unit a group, and covers the rest of each group's bounding box with
fixed blockers of its own. ``flow/fence_release.tcl`` restores the halos
ahead of the scan stitching, and ``scripts/fence_place.sh`` runs the place
stage that way. The fences are not part of the flow, because with the
chains in band order the stock placement has no overflow, and the fences
cost 0.78 ns of setup slack and 18% of the wire length (run r24).

Known faults of the repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The trim measures its new pads, and every net whose pins it changes, by
  placement estimates. The second trim, on the first round's extracted
  wires, corrects most of that on a tree of light taps (run r40), but it
  widened a tree whose taps each carry up to eight unit gate copies (run
  r39).
- Bringing early registers up to the target adds pads (4,012 trim pads in
  run r50) and moves the tree's latest arrival towards the insertion
  limit. The trim's last round ends on placement estimates for its new
  pads, so once routed a few registers can stand outside the limits
  (sinks from 2.037 to 2.644 ns in run r50); the clock step of the
  timing-eco stage brings them back on the extraction (flops from 2.048 to
  2.621 ns in run r50).
- The SRAM clock pins lead the mean flop by 0.069 ns at the slow corner in
  run r50. The skew limit, which counts them with the flops, leaves no
  room for more, and delay cells on the SRAM data paths give the rest of
  the write hold (Clocking, above).
- Global placement alone does not hold the SRAM read capture flops at
  their pins; ``flow/capture_reach.tcl`` moves them back to 110 um of
  their pins after it, 40 um inside ``CAPTURE_REACH_UM`` (Keep-outs,
  above).

Running the flow
----------------

The ``Makefile`` drives the flow with ``flow/config.mk``, which includes
one settings file for each stage (``flow/stage_*.mk``), and writes
everything under ``build/iddingsite_ssb``. You need the tools that the
machine image provides (OpenROAD, Yosys, the flow scripts in
``$FLOW_HOME`` and the PDK in ``$PDK_ROOT``).

Each stage runs the flow's own steps through ``scripts/stage.sh``, which
hashes the stage's inputs and the stage before it, and runs the stage again
only when that hash changes. A fresh checkout gives every file a new date,
so dates would start the whole flow again.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make cases``
     - the test cases from the reference model
   * - ``make synth``
     - ``build/iddingsite_ssb/synth.v``
   * - ``make floorplan``
     - the floorplan plan in ``build/iddingsite_ssb/floorplan`` and the
       database with macros, pin constraints and power grid
   * - ``make place``
     - ``build/iddingsite_ssb/placed.odb``, with setup repair right after
       placement, then the constraint check of both modes on it
   * - ``make cts``
     - the clock tree, with timing repair against the rebuilt port delays
   * - ``make route``
     - the routed database with fill
   * - ``make eco``
     - the post-route repair (``flow/eco.tcl``) on the routed database
   * - ``make timing-eco``
     - the setup repair on the repaired database's own extraction
       (``flow/timing_eco.tcl``)
   * - ``make finish``
     - ``final.odb``, ``final.gds`` and ``final.v``
   * - ``make views``
     - the hand-off views in ``build/iddingsite_ssb/views``: each corner's
       SPEF scaled as at sign-off and its Liberty written from it
       (``scripts/write_views.tcl``), the abstract LEF, GDS, netlist and
       the SDC of both modes
   * - ``make read-views``
     - the views read back as the chip does (``scripts/read_views.tcl``):
       pins on their edges and layers, and the port budgets at both
       corners; ``READ_STREAM_IN_NS`` and the other ``READ_*`` variables
       change a budget
   * - ``make pin-table PIN_RUN=<run>``
     - the pin table of the integration notes from the abstract LEF
       (``scripts/pin_table.py``)
   * - ``make clock-report``
     - insertion delay and skew of ``CHECK_TREE``, with ``CHECK_SPEF``
       scaled to each corner
   * - ``make count``
     - cells by unit after synthesis (``scripts/count_cells.tcl``, with the
       hierarchy kept) and after placement (``scripts/count_placed.py``,
       which gives each unnamed gate the unit of its neighbours)
   * - ``make picture``
     - a picture of the placed design
   * - ``make ci``
     - the checks below

``scripts/unit_timing.sh`` places one unit alone, repairs it and reports
its worst paths at the slow corner. A unit loses 1 to 1.4 ns to the block's
wires (run r02), so each unit is held to about 1 ns of slack alone.

The flow stops on any of these faults:

* a macro outside the core, off the manufacturing grid, in an orientation
  other than R0 or MX, or closer to another macro than two halos
  (``flow/keepout.tcl``);
* a supply pin that is not connected, or a supply net that the grid does
  not reach (``flow/supply.tcl``, after the grid and again after detailed
  placement);
* a name in the constraints that matches nothing, or an endpoint that no
  constraint times (``flow/constraints_check.tcl``, on the placed design in
  both modes).

``make ci`` runs the sign-off checks of the lock, the design files, the
testbench, the mutants and coverage, the flow through placement, the early
sign-off run on the placed database, and ``scripts/check_floorplan.py``.
That script holds the placed design and the flow settings to the plan that
``flow/floorplan.py`` wrote: the starting utilization within one point, the
die aspect within 1%, each macro within 1 um of its planned place and in
its planned orientation, no cell inside a macro halo, each port on its
planned edge, signal routing from Metal2 to TopMetal1 with no supply wire
above TopMetal1, and every scan flop on ``scan_en`` with a flop driving
every ``scan_out``. With ``--self-test`` it plants a wrong orientation, a
cell in a halo and a pin on the wrong edge in a copy of the database and
passes only if all three are reported.
