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

The die is a 3:2 rectangle. Its core area is the synthesized standard-cell
area plus the macro area, divided by the starting utilization of 0.53. The
cell area is taken without the buffers that ABC inserts, because the
floorplan step removes them again. ``flow/floorplan.py`` reads both areas
from the synthesized database, so the outline follows the RTL.

With a core margin ``m`` of 10 um on every side and a core area ``C``, a die
of height ``H`` and width ``1.5 H`` gives ``(1.5 H - 2m)(H - 2m) = C``, so

.. code-block:: text

   H = (5m + sqrt(m^2 + 6C)) / 3

The core is then rounded up to whole sites (0.48 um) and rows (3.78 um).
The synthesis of run r04 gives these figures:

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

Clocking
--------

The clock enters at the lower-left corner, beside the capture channel. The
plan is a trunk of strong buffers on the upper layers that carries ``clk``
to taps near the middle of each region, where the unit gates sit, with
clock tree synthesis building the subtrees below them. The SRAM clocks must
lead their capture registers by about 0.4 ns, because the macros'
write-side hold at the slow corner reaches 1 ns. Insertion delay must be at
most 2.7 ns and skew at most 0.6 ns across flops and SRAM clock pins.

``flow/clock_trunk.tcl`` builds the tree of ``clk`` ahead of the stock
tree builder, which then builds only ``pclk``. A gate that drives a tree of
its own at the far side of the block is what makes a cascade slow, so the
script first copies every synthesized gate next to each group of up to
six of its registers (within 40 um), so that no copy of the weak
``sg13g2_slgcp_1`` drives more than about 35 fF, where its output reaches
the 150 ps clock slew limit at the typical corner (with eight within 50 um,
sign-off counted 2,280 clock pins over that limit in run r27). Every unit
gate is copied next to each group of up to eight of its loads (within 100
um), and a copy with more than three loads drives them through an
``sg13g2_buf_4`` beside it, which is clocked only while the gate is open.
Each copy's clock pin switches in every load state: with copies of up to
three loads within 50 um, run r30's 1,592 copies drew 2.74 mW inside the
cells in idle, and their clock pins loaded the 274 taps, which drew 4.75
mW, of the 12.5 mW that the clock buffers and gates took. With groups of
eight, run r38 made 719 copies, 533 buffers after them and 174 taps. The copies share the
original gate's enable and SCE nets, which are buffered back to the fanout
limit of 8. The clock port's sinks (gate copies, ungated flops and SRAM
gates) are then grouped into taps of at most eight sinks of one gate depth
within 250 um, each with an ``sg13g2_buf_4``. A spine of ``sg13g2_buf_16``
runs along the clock port's row, with ribs up and down at every 150 um
column of taps, and every tap is reached along a shortest path. The spine
and rib nets get a rule of double width and spacing (``clock_trunk``),
which the balance and global routing use; detailed routing routes them at
the default rule (see below). Pads then bring every tap, and every early
sink within a tap, to the latest arrival at the registers, and the SRAM
taps to 0.35 ns before it. A pad ahead of the gates is clocked in every
load state: in run r28, 2,743 ``sg13g2_buf_4`` pads of about 0.13 ns, all
ahead of the gates, drew about 13 mW at the typical corner, where r27's
clock network took 16.5 of its 16.9 mW in idle. The pads are therefore
delay cells, the longest first: ``sg13g2_dlygate4sd3_1`` (0.60 ns at the slow
corner for 5.2 uW at the typical one), ``sg13g2_dlygate4sd1_1`` (0.24 ns,
3.1 uW) and ``sg13g2_buf_1`` (0.12 ns, 1.7 uW), whose delays scale from
the fast to the slow corner as a buffer's do (2.3 to 2.4 times). A tap's
chain goes ahead of its buffer, which keeps driving the group. A sink that
is a gate of registers (not of an SRAM) takes its chain after the gate,
where it is clocked only while the gate is open; other sinks take it ahead.
Each of three rounds measures the arrivals and aims at 90% of what is
missing, whole cells of the longer kinds first. In run r29, with every
sink's chain ahead of its sink, this made 179, 282 and 2,301 cells of the
three kinds, with the taps from 2.741 to 2.882 ns and the sinks from 2.776
to 2.931 ns by the placement estimate. By ``report_power`` per instance in
the idle window of that tree, the pads took 7.6 mW (4.4 mW in the sinks'
chains), the 273 tap buffers 4.2 mW, the clock pins of the 5,124 gate
copies 3.1 mW and the spine and ribs 2.1 mW, of 17.5 mW. With the sinks'
chains after their gates, on the same placement, the tree's idle power
fell from 28.9% to 23.0% of the sweep's by ``scripts/power_states.py``
with placement estimates. The taps, the tap buffers and the unit gate
copies' clock pins stay clocked in every state.

``make clock-report`` measures the rising arrival at every ``clk`` flop and
SRAM clock pin at both corners (``scripts/clock_tree.tcl``):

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

The trunk is padded with placement estimates of its wires. Extracted after
routing (run r27), the flops spread from 2.022 to 2.722 ns at the slow
corner and the SRAM clock pins reached 1.798 ns: the extracted wires do
not keep the balance that the estimates gave. The post-route repair
therefore balances the tree again with the extracted parasitics
(``flow/clock_trim.tcl``). Its target is the lowest arrival that every tap
can reach by losing the pads ahead of its buffer, or the median flop where
that is lower. A round first brings each tap's registers, and its SRAM
clock pins less a lead of 0.25 ns, to the target by taking out pads ahead
of the tap buffer, the longest first while each brings the tap nearer.
A tap that drives gates alone loses every pad ahead of it in the first
round, since those pads are clocked in every load state (in r30's idle
window its 848 tap pads drew 2.6 of the 12.5 mW that the clock buffers and
gates took). Once no tap moves, a round centres the registers of every
gate below a tap on the target, taking out pads ahead of that gate or
after it, or adding a chain after it, where it is clocked only while the
gate is open: delay cells, the longest first (``sg13g2_dlygate4sd3_1`` for
0.60 ns, ``sg13g2_dlygate4sd1_1`` for 0.24 ns), ``sg13g2_buf_1`` for the
rest, and an ``sg13g2_buf_1`` (``sg13g2_buf_2`` for more than two loads)
to drive the loads. Every SRAM that leads the target by more than about
0.25 ns gets such a chain after its gate. The registers that hang
on a tap buffer with no gate between are padded together ahead of them
when they lead: in run r36 the four on ``clock_tap_81`` sat at 2.005 ns,
0.6 ns ahead of the target, and broke sign-off's port skew. New pads are
put by their loads and legalized before the next round measures. The trim
runs in the first two rounds of the post-route repair: the first measures
its new pads by their placement estimates, which left the routed flops of
run r36 up to 0.3 ns from what it had read, and the second measures them
on the first round's extracted wires. In run r29,
whose trim grouped registers below the nearest pad, put new pads at the
driver and measured them before legalization, the pads came out 0.23 to
0.28 ns each once routed, against the 0.12 ns measured, and the routed
flops spread from 2.035 to 2.974 ns at the slow corner. In run
r29 the extracted tree had the near taps' registers at up to 3.318 ns and
the far taps' from 2.139 ns, because the pads ahead of the near taps came
out slower than estimated; six rounds (a target of 2.377 ns) took out 502
pads and added 1,103, and left the flops from 2.246 to 2.577 ns and the
SRAM pins from 2.073 ns (the changed nets with placement estimates). On r27, four rounds took out 477 pads and added
314, and left the flops from 2.137 to 2.568 ns and the SRAM pins from
2.078 ns (the changed nets with placement estimates).
Runs r26 and the first build of r27 extracted a tree that looked about
0.5 ns faster, because the trunk named each buffer's output net after the
buffer and the SPEF reader took the nets' internal nodes for missing pins
of those buffers (STA-1652), dropping their resistance. The post-route
extraction now renames such nets first (``flow/extract.tcl``).
The lead is short of the planned 0.4 ns, because with 0.4 ns the SRAM pins
alone would take the skew to its limit.

The stock builder builds the root tree, each unit gate's tree and each
synthesis gate's tree one below the other. The trunk meets both limits. In
r12 it lost setup, because every enable net of a copied gate was buffered
again on top of the buffers that placement had put in, and ``scan_en``
reached the last copies through a dozen buffers. The script now follows
each enable up to its logic driver and builds one tree of its own for the
gate enable pins below it (leaves of up to eight pins within 100 um), which
lets repair reach the data paths (r13). The SRAM taps lead the mean flop
arrival by 0.34 ns at the slow corner, short of the planned 0.4 ns because
the SRAMs at the top right cannot be reached earlier. The trunk is the
default of ``make cts``, and ``make cts CLOCK_TREE=stock`` selects the stock
builder.

Clock gates come from three places, and every one is an
``sg13g2_slgcp_1`` with its SCE pin on ``scan_en``:

* the unit gates and SRAM gates that the RTL instantiates through
  ``ssb_clock_gate``;
* the gates that synthesis infers for every group of at least four flops
  with a common enable (Yosys ``clockgate``, run just ahead of flop
  mapping);
* none from OpenROAD, whose gating pass does not run with two corners.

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
     - none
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
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` and ``pclk``
     - 3.8 ns and 12.5 ns
     - 4.3 ns and 12.5 ns
   * - ``rst_n``, ``presetn``, ``scan_mode``
     - none
     - bounded to 8.51 ns
     -

The minimum delays are 0 ns. In ``shift`` every port has 10 ns each way,
and the resets are bounded to 20 ns. ``scan_out[7]`` is timed against
``pclk`` there and the other scan outputs against ``clk``, because the last
chain ends on the APB flops. No chain passes from ``pclk`` to ``clk``, so in
``shift`` the 85 paths from ``pclk`` to ``clk`` all end on functional D
pins, which ``scan_en`` deselects during a shift. They are bounded to 20 ns
without a hold check. Timed as ordinary paths, they missed hold by up to
2.77 ns, the difference between the two clock trees (run r25).

In ``func`` the scan enables are held at 0 by case analysis, as the chip
does in use. The flow reads ``constraints/iddingsite_ssb_flow.sdc``
instead, which sources the ``func`` file and frees ``scan_en`` and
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
``scan_en`` and stitches eight chains by location, from ``scan_in[i]`` to
``scan_out[i]``. The chains run through the core flops first and end with
the ``pclk`` flops, so exactly one chain steps from ``clk`` to ``pclk``.
A lockup latch (``sg13g2_dllrq_1``, named ``scan_lockup_<chain>``) is put
in at that step, beside the last ``clk`` flop. Its GATE_N is on that flop's
clock net, so it is transparent while the clock is low and passes the bit
launched on the rising edge half a cycle later. Its RESET_B is tied high. A flop whose
output feeds only the data input of another flop is kept directly ahead of
it, so that a synchronizer's first stage feeds its second stage and nothing
else, and no chain ends on a first stage. Such a run of flops stays whole,
so each chain ends at the run boundary nearest its share of the flops.
Filling each chain up to its share first left the chains of run r29 from
1,376 to 1,419 flops, a spread of 43 against the 28 (2%) that the scan
check allows; on the same placement the nearest boundary gives 1,397 to
1,407.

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
``flow/tracks.tcl`` lays the TopMetal1 tracks at 3.28 um, and global
routing counts its capacity from those tracks. A net that crosses a macro
column vertically needs one of about 220 TopMetal1 tracks (239 over the
784 um width, less the grid's straps).
``scripts/macro_crossings.py`` counts the nets that have pins both below
and above a macro within its width. Keep every macro under that figure.

The scan chains decide most of it. Stitched band by band, they cross each
macro column at most 121 times (WB1), the units' own nets a few dozen more,
and global routing of the whole design with its tree ends without overflow
in 20 seconds, with 5.49 m of wire (run r25). Until commit ``20a5870``
``flow/stitch.tcl`` sorted the flops by x first, so every chain ran across
the die at random heights, and 824 of the 946 nets across WB1 were scan
connections. That placement left 11,399 of overflow after ten extra
iterations, over WB1 and MB2, and 181,645 violations after two detailed
routing passes (runs r10 and r21). The floorplan changes tried against it
(runs r11 and r14 to r19) were aimed at the units and did not help.

With no overflow, the flow repairs design rules and timing on the
global-route parasitics and repairs antennas at global routing, and
detailed routing runs to its end. Antenna repair after detailed routing is
left out, because each of its rounds runs the detailed router again. The
stock tree builder puts a wide rule on 739 of its nets, which global routing
disables one at a time when it meets overflow, with a new round of
iterations for each (GRT-0273, run r10). ``flow/fastroute.tcl`` drops those
rules before global routing and keeps only the rule of the designed trunk,
whose balance was computed with it. With the chains in band order the trunk
routes globally with its rule and no overflow (run r25).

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

``make eco`` repairs the routed database with ``flow/eco.tcl`` before the
finish stage. Repair at global routing sees the global route's parasitics,
and the nets that its own buffers push into a detour are routed again at
its end without another timing check. The FFT's operand paths, whose
cells sit in the channels on both sides of SB1 and WB0, then missed setup
by 2.2 ns once extracted (run r26), where global routing had reported
+0.003 ns.

It runs ``ECO_ROUNDS`` rounds (three). In each, ``flow/extract.tcl`` gives every net that
carries an instance's name a name of its own (the SPEF reader would drop
such a net's internal nodes), writes that database, and extracts the
routed wires with the platform's extraction rules in a session of its own.
It also writes a copy of the SPEF for each repair corner, with the
capacitance scaled as sign-off scales it (1.12 at the slow corner, 0.88 at
the fast one). On r30's GDS the flow's unscaled SPEF read +0.243 ns on the
worst setup path where sign-off read -0.300 ns; with the scaled copies the
repair reads -0.290 ns (run r31). ``flow/eco.tcl`` then loads the renamed
database, reads each corner's copy with ``read_spef -corner`` and:

#. brings the clock nets under the clock slew bound
   (``flow/clock_slew.tcl``, below), ahead of the trim and again before the
   repairs;
#. trims the clock arrivals (every round but the last,
   ``flow/clock_trim.tcl``, described under Clocking): the first round
   measures its new pads by their placement estimates, the second by the
   first round's extracted wires;
#. records every cell as the clock steps left it, so that the legalization
   below moves none of them;
#. buffers every scan port that meets a flop or logic directly (first
   round only, ``flow/port_buffers.tcl``): the chains are stitched after
   the flow buffers its ports, and sign-off found nine such ports in run
   r27. The buffers are made after the record, so that the legalization
   takes them off the ports at the die's edge (in run r36 they stayed
   below the first row, and the final report's supply check stopped on
   them);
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
missed.

After each read of the SPEF, every net that it lacks or covers only in
part (``report_parasitic_annotation -report_unannotated``) gets a
placement estimate at both corners (``est::estimate_parasitic_net``), and
the delays are found again. With two corners loaded, ``read_spef -corner``
keeps a store of parasitics for each corner and drops every estimate made
before the first such read, so the trim's pads and every renamed net had
carried no wire at all: in run r35 a register behind its pads read 2.65 ns
in the trim and 4.24 ns once routed, and r31's tree reached 4.204 ns. Pin
slews read by property also kept their values from before the last edits
until the delays were found again, so the slew repair of r31's second
round had sized the same drivers up pass after pass.

A net that routing takes round an SRAM can carry ten times the wire of its
placement estimate (in r31 ``u_comb.u_rotator_a.out_i[14]`` lay 253 um from
its ``sg13g2_xnor2_1`` driver on 241 fF of wire, with 2.9 ns of slew
against 2.507 ns), and ``repair_design``, which buffers by the estimate,
leaves it as it is. After the timing repairs, each net that still breaks
the slew or capacitance limit therefore gets an ``sg13g2_buf_8`` beside its
driver, which takes every load; it is made in odb, because
``insert_buffer`` stops with a segmentation fault on this flat database.
Made ahead of the timing repairs, such buffers stopped the incremental
global route inside ``repair_timing`` (GRT-0703, run r35). In run r36 ten
nets got one, and sign-off found no pin over either limit.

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
again do not bring back the net's old wire. With these steps sign-off
found no clock pin over the bound in run r31, where r30 had 60.

In run r27 the second round repaired 35 setup and 389 hold
endpoints, and its detailed routing then stopped after four passes on 26
nets of the trunk (spine and ribs) with pins that it had left open
(DRT-0206, checkConnectivity). The first round itself left 30 trunk nets open, in
two to four pieces each, although its router reports no violation and no
open: sign-off finds them in the routing, LVS and parasitic checks of r27.
Detailed routing alone on the route stage's database, with no repair,
breaks them too: two passes (1,102 violations each) leave every net whole,
and nine passes, which end with no violation, leave 41 of the trunk's nets
in pieces and no other net. The router's later passes over the existing
routes of the nets with the ``clock_trunk`` non-default rule are therefore
the cause, and the route stage, which routes them from their guides in
four passes, is not affected. In run r28 the check below found 36 trunk
nets open after the repair, and its two reroutes left 11 and then 33, so
routing a few such nets again among routed neighbours does not mend them.
No net of the default rule was found open in r27 or r28. The route stage
therefore takes the rule off the trunk's nets just before detailed routing
(``flow/pre_detail_route.tcl``), and the trim after routing balances the
narrower wires as extracted.

The stage therefore ends with a check of its own result. ``flow/extract.tcl``
extracts the repaired database, and ``scripts/spef_opens.py`` builds each
net's resistor graph from the SPEF and lists every net whose pins fall into
more than one part (on r27's sign-off SPEF it lists the same 30 trunk nets
that sign-off found open). The open nets lose their wires and are routed
again from their guides in four passes at most (``flow/reroute.tcl``),
with antenna repair and fill after; the check then runs again, up to
``ECO_REROUTES`` (2) times, and the stage fails if a net is still open.
On r27's repaired database, the 45 trunk nets routed again this way came
out whole, with 13 Metal2 markers left (11 spacing, 2 shorts, at the rule's
double-width wires next to tap buffer pins), after 1,701, 272, 210 and 13
violations in the four passes. ``flow/eco_final.tcl`` then deletes the
SRAM obstructions and writes the database for the finish stage.
The
extractor reorders the wires of the database it runs on, and the detailed
router stops on the reordered wires as slanted segments (DRT-1010), which
is why extraction has a session of its own. The resizer needs placement
estimates to buffer a net, so they are made before the extracted
parasitics are read over them.

The placer's regions cannot hold a unit in this block as they stand,
because global placement takes every placement blockage of the block, the
eight macro halos included, from each region's area (GPL-0017), and places
a region over the bounding box of its boxes. ``scripts/unit_fences.py``
works around both for global placement only (run r24). It lifts the halos,
gives each unit a group, and covers the rest of each group's bounding box
with fixed blockers of its own. ``flow/fence_release.tcl`` restores the
halos ahead of the scan stitching, and ``scripts/fence_place.sh`` runs the
place stage that way. The fences are not part of the flow, because with the
chains in band order the stock placement has no overflow, and the fences
cost 0.78 ns of setup slack and 18% of the wire length.

Known faults of the repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The trim measures its new pads, and every net whose pins it changes, by
  placement estimates. In run r36 the routed flops came out up to 0.3 ns
  from what the trim had read; the second trim, on the first round's
  extracted wires, narrowed r40's tree from 1.741 to 2.631 ns to 1.847 to
  2.495 ns, but on r31's tree, whose taps each carry up to eight unit gate
  copies, it widened it (run r39: 2.003 to 3.014 ns).
- The second trim pads only the registers whose clock net the tap buffer
  drives, so two registers that the first round had padded
  (``u_ctrl.lanes_start`` and ``u_ctrl.gate_lanes``) stayed 0.37 ns ahead
  of its target in r40, and set the tree's skew at 0.648 ns against 0.6 ns.
  Grouped by their own net instead (run r41, not in the flow), they joined
  the rest, and the skew of the second round's routed tree fell to 0.623
  ns, set then by the first registers of unit gate copies whose groups
  span about 0.6 ns; the trim centres each unit copy's group on the
  target, and balancing the register gates inside a group is not built.
- The SRAM clock pins lead the mean flop by 0.16 ns at the slow corner in
  r40, where the plan asks for about 0.4 ns; the trim aims them 0.25 ns
  ahead of its target, and the skew limit, which counts them with the
  flops, leaves no room for more.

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
   * - ``make finish``
     - ``final.odb`` and ``final.gds``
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
sign-off run on the placed database, and ``scripts/check_floorplan.py``. That script holds the placed
design and the flow settings to the plan that ``flow/floorplan.py`` wrote:
the starting utilization within one point, the die aspect within 1%, each
macro within 1 um of its planned place and in its planned orientation, no
cell inside a macro halo, each port on its planned edge, signal routing
from Metal2 to TopMetal1 with no supply wire above TopMetal1, and every scan
flop on ``scan_en`` with a flop driving every ``scan_out``. With
``--self-test`` it plants a wrong orientation, a cell in a halo and a pin on
the wrong edge in a copy of the database and passes only if all three are
reported.
