Iddingsite-SSB integration notes
================================

Iddingsite-SSB is delivered to the chip as a flat hard macro of 2471.04 x
1651.86 um with eight SRAMs inside, one core clock (``clk``, 117.5 MHz),
one APB clock (``pclk``, 40 MHz), supply straps on TopMetal1 and every
signal pin on Metal2 or Metal3 at its edge. TopMetal2 is left free for the
chip grid. Every figure in these notes comes from run r50 (RTL at commit
35b79bd, flow at commit 4d6e6ba), which is release 1.1: its GDS passed the
sign-off's release run (SIGNOFF PASS) and every check of the project's
own. Its pin positions differ from those of release 1.0.

Views
-----

``make views`` writes the views into ``build/iddingsite_ssb/views`` from
the final database:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``iddingsite_ssb.gds``
     - layout, with the kit's SRAM layouts merged in
   * - ``iddingsite_ssb.lef``
     - abstract: outline, pins, supply straps and obstructions
   * - ``iddingsite_ssb_slow.lib``, ``iddingsite_ssb_fast.lib``
     - timing models at 1.08 V, 125 C and at 1.32 V, -40 C (the SRAMs'
       fast view is at -55 C)
   * - ``iddingsite_ssb.v``
     - final netlist, with the scan chains and the clock tree
   * - ``iddingsite_ssb_slow.spef``, ``iddingsite_ssb_fast.spef``
     - extracted parasitics of each sign-off corner
   * - ``iddingsite_ssb_func.sdc``, ``iddingsite_ssb_shift.sdc``
     - the block's constraints of the functional and scan shift modes

The routed database is extracted once with the kit's extraction rules,
which are nominal. Each corner's SPEF is that extraction with its
capacitance scaled as sign-off scales it (1.12 at the slow corner and 0.88
at the fast one, on the ``*C_UNIT`` line). Each Liberty model is written by
``write_timing_model`` from its own corner's SPEF, in an OpenROAD session
of its own, with propagated clocks and the clock's source latency at zero.
The models were written with the flow's constraints, which free
``scan_en`` and ``scan_mode``, so the scan ports have arcs too.

The block's SDC files source sign-off's ``sdc.tcl`` for
``at_mean_arrival``, which counts every port delay from the mean clock
arrival at the block's registers. You need that file, or your own version
of the procedure, to read them outside this machine.

``make read-views`` reads the views back as the chip does (see Read-back
below), and ``make pin-table PIN_RUN=<run>`` writes the pin table of these
notes from the abstract LEF.

Outline and pins
----------------

The block's origin is its lower-left corner. The core is inset by 10.08 um
on the left and right and by 11.34 um at the bottom and top. Each signal
pin is a 0.2 x 0.72 um shape at the edge: horizontal pins (left edge) on
Metal3, vertical pins (top and bottom edges) on Metal2. The right edge has
no pins. The table below is generated from r50's abstract LEF.

.. include:: integration_pins.rst

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs Metal1 to TopMetal1 over the whole block, from
x = 0 to 2468.305 um, so the chip must not route across it on those
layers. TopMetal2 is not used inside the block and is free for the chip.
The pin shapes lie inside the obstruction of their own layer, and you
reach them from outside the edge.

Clocks
------

``clk`` enters on the left edge near the lower-left corner (y = 231.42
um), beside the sample stream. ``pclk`` enters on the top edge (x =
742.56 um), among the APB pins. Each drives a tree of its own inside the
block.

The port budgets below count from the clock at the block's registers, so
you balance the chip's tree on the block's clock insertion delay. The
block's own clock report (``make clock-report`` on the final database,
with each corner's SPEF) gives for ``clk``:

.. list-table::
   :header-rows: 1

   * - Corner (r50)
     - Flops (ns)
     - SRAM clock pins (ns)
     - Skew (ns)
   * - slow, 1.08 V, 125 C
     - 2.048 to 2.621
     - 2.037 to 2.424
     - 0.584
   * - fast, 1.32 V, -40 C
     - 0.880 to 1.225
     - 0.928 to 0.983
     - 0.345

The specification's limits are 2.7 ns of insertion delay and 0.6 ns of
skew at every corner. The SRAM clock pins lead the mean flop by 0.069 ns
at the slow corner and 0.048 ns at the fast one.

The report applies the constraints' derates of 0.95 and 1.05 on cells and
wires. The timing models carry the insertion as their clock tree path,
without the derates:

.. list-table::
   :header-rows: 1

   * - Clock tree path in the model (r50)
     - Slow, min to max (ns)
     - Fast, min to max (ns)
   * - ``clk``
     - 1.940 to 2.496
     - 0.838 to 1.167
   * - ``pclk``
     - 0.844 to 1.156
     - 0.358 to 0.495

``pclk`` is asynchronous to ``clk``. Every path between the two clocks ends
on a two-flop synchronizer or on configuration and result words that a
synchronized strobe qualifies, so the chip needs no phase relation and no
balance between them. The block bounds these crossings internally with a maximum delay of one
``clk`` period. In scan shift mode both clocks must run in phase at 25 MHz
(below).

Port budgets
------------

The specification's budgets, with the driver and load that the block was
signed off with:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``m_axis_tready``
     - ``clk``, 8.51 ns
     - 3.8
     -
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``irq``
     - ``clk``, 8.51 ns
     -
     - 4.3
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``;
       ``prdata``, ``pready``, ``pslverr``
     - ``pclk``, 25 ns
     - 12.5
     - 12.5
   * - ``scan_in``; ``scan_out``
     - ``clk``; ``clk`` and ``pclk``
     - 3.8
     - 4.3
   * - ``rst_n``, ``presetn``
     - none
     - maximum delay of 8.51 ns
     -

Every input is driven by an ``sg13g2_buf_4`` and every output drives 10 fF.
The minimum delays are 0 ns. Both modes take a setup uncertainty of 0.25 ns,
a hold uncertainty of 0.05 ns and derates of 0.95 and 1.05. In ``shift``
every port has 10 ns each way at 40 ns. ``paddr[1:0]`` are the ignored byte
offset and have no arc. If your driver is weaker or your load heavier, time
the ports with the Liberty models rather than the budgets.

Read-back
~~~~~~~~~

``make read-views`` reads the block's abstract LEF beside the kit's
technology LEF and each corner's Liberty beside the kit's standard cells,
under a top level that it writes, and times each port against its budget.
OpenSTA relates the model's arcs to the block's registers through the clock
tree path, and the check tightens each budget by the spread of that path
(0.556 ns slow, 0.328 ns fast), so it holds wherever in that range you
balance. On r50's views every pin is on its planned edge and layer, and
the least slacks are:

.. list-table::
   :header-rows: 1

   * - Ports (r50)
     - Slow: figure, slack (ns)
     - Fast: figure, slack (ns)
   * - sample inputs (``s_axis_tlast`` slow, ``s_axis_tvalid`` fast)
     - setup 1.317, +0.538
     - setup 0.506, +2.784
   * - ``m_axis_tready``
     - setup 1.695, +0.258
     - setup 0.495, +2.794
   * - result outputs (``m_axis_tdata[47]``)
     - clock-to-output 4.844, +1.056
     - clock-to-output 1.935, +2.863
   * - ``s_axis_tready``
     - clock-to-output 3.377, +2.523
     - clock-to-output 1.386, +3.412
   * - ``irq``
     - clock-to-output 3.009, +2.891
     - clock-to-output 1.271, +3.528
   * - APB inputs (``paddr[6]``)
     - setup 4.536, +6.550
     - setup 1.544, +10.208
   * - APB outputs (``pready``)
     - clock-to-output 1.772, +11.322
     - clock-to-output 0.731, +11.877

Setup is counted from the block's ``clk`` pin and clock-to-output at 10 fF
from the same pin, both as the model gives them. Hold at the ports, the
scan ports, the resets and the ``shift`` mode are not read back (the run
record "r40: hand-off views read back" gives the method; the figures above
are r50's).

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side, both active low.
Each asserts asynchronously and is released through a two-flop
synchronizer on its own clock, so its clock must run for the release to
take effect. A third synchronizer brings ``rst_n`` into the ``pclk``
domain. The resets need no order: you can assert and release either one
alone or both together. What each does alone (the interface guide,
Resets):

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core returns to idle, ``s_axis_tready``, ``m_axis_tvalid`` and
       ``irq`` drop and a packet in flight is lost. The APB registers keep
       their values. While the core-reset flag is set in the ``pclk``
       domain, ``STATUS.CORE_RESET`` reads 1 and ``COMMAND`` writes end
       with ``pslverr``.
   * - ``presetn`` alone
     - Every APB register returns to its reset value and a running search
       is aborted as by ``ABORT``.
   * - both
     - Everything returns to its reset value.

While ``scan_mode`` is 1 the synchronizers are bypassed and the flops take
their resets from the ports directly.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - shift enable, also the test enable of every clock gate; 0 in
       functional use
   * - ``scan_mode``
     - test mode, bypasses the reset synchronizers; 0 in functional use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain inputs and outputs, on the bottom edge

The block has eight chains, stitched by location. In r50 they hold 1,498,
1,498, 1,498, 1,498, 1,491, 1,506, 1,498 and 1,498 flops (11,985 in all).
Chain 7 ends on the ``pclk`` flops through one lockup latch
(``scan_lockup_7``), and the other chains stay on ``clk``. All 4,534 clock
gates take ``scan_en`` on their test enable, so a shift reaches every flop.
The shift runs at 25 MHz (40 ns) with ``clk`` and ``pclk`` driven in phase,
``scan_en`` and ``scan_mode`` held at 1 (constraints of the ``shift``
mode). The netlist checks of r50 shifted a pattern through every chain and
got it back.

Power grid
----------

The block brings its supplies up as vertical TopMetal1 straps, 4 um wide,
from y = 11.12 um to about 1641 um: 32 ``VDD`` straps and 33 ``VSS``
straps, one pair every 75.6 um, with ``VDD`` and ``VSS`` 37.8 um apart
(positions in the pin table). Below them the block has Metal5 straps over
the SRAMs and Metal1 rails along the rows.

The chip grid must run horizontal TopMetal2 straps across the block and
connect them to the TopMetal1 straps of the same net where they cross.
Sign-off assumed ``VDD`` and ``VSS`` taking turns every 75 um, so each net
has a strap every 150 um, ``VDD`` centred at y = 48.84 + 150 k um and
``VSS`` at y = 123.84 + 150 k um in the block's coordinates. That gives 352
feed points on ``VDD`` and 363 on ``VSS``. With these, r50's static IR drop
over the full candidate sweep (65.9 mW at the typical corner) was 0.055%
on ``VDD`` (0.66 mV) and 0.060% on ``VSS`` (0.72 mV), against the
specification's 3% a rail. If the chip grid has another pitch or offset,
run ``scripts/supply_sources.py`` with it and sign the block off again.

Power by load state
-------------------

``scripts/power_states.py`` measured r50's final netlist with the flow's
SPEF, the activity of the ``workload`` run and the typical corner (1.2 V,
25 C) in ``func``:

.. list-table::
   :header-rows: 1

   * - State (r50)
     - Standard cells (mW)
     - of which the clock network (mW)
     - SRAMs (mW)
     - Cells over the sweep
     - Limit
   * - full candidate sweep
     - 56.872
     - 29.778
     - 8.832
     -
     -
   * - PSS-only acquisition
     - 22.304
     - 16.043
     - 0.026
     - 39.2%
     - 40%
   * - idle
     - 7.535
     - 7.104
     - 0.003
     - 13.2%
     - 15%

The clock network is the Clock group of ``report_power``: the clock
buffers, delay pads and clock gates with their nets. The SRAMs' Liberty
gives their internal power for each access and their leakage, so outside
the sweep they show little more than leakage. The ratios count standard
cells only. Of the 11,656 ``clk`` flops 11,590 are behind a clock gate,
and 11,889 of all 11,985 flops (99.2%, at least 90%). Glitches are not
counted, because the cells switch without delay in that simulation.

Open items
----------

Release 1.1 is signed off, and what you should know about its margins
and what was not measured is listed here:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Hold margin
     - +0.050 ns at the fast corner (``u_pss.ring_i[115]`` to the scan
       input of ``u_pss.ring_i[163]``) and +0.156 ns at the slow corner, at
       the SRAM data pin ``u_sb1.u_macro/A_DIN[20]``; the SRAM pins hold at
       least +0.054 ns fast (``u_sb1.u_macro/A_DIN[36]``) and +0.156 ns
       slow.
   * - PSS-only power
     - 39.2% of the sweep against 40%, at the typical corner, without
       glitches.
   * - Clock trunk
     - routed at the default rule by a change of plan (row L1 of the design
       review): coupling onto the trunk is not measured, and its current,
       taken one way through its narrowest wire and one cut, reads at most
       31% of the LEF's average limit (run r50).
   * - Port hold, scan ports, resets and ``shift``
     - signed off inside the block with the budgets above, but not read
       back from the views (Read-back).
   * - SRAM contents
     - the kit's SRAM layouts are black boxes to DRC and LVS.
