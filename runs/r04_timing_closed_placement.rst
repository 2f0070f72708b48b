r04: placement with timing met
==============================

This run took commit ``44f2a09`` through placement. Since r02 every unit
had been pipelined until it had about 1 ns of slack when placed alone, and
global placement now weights the nets of failing paths
(``GPL_TIMING_DRIVEN = 1``). The flow ran in a separate checkout of that
commit with 8 threads.

.. image:: r04_placed.png
   :width: 600

Timing
------

Placed timing at the slow corner, with ideal clocks, scan flops, clock
gates, 5% derates and 0.25 ns of setup uncertainty:

.. code-block:: text

   constraints: every name matches and every endpoint is constrained
   worst slack max 0.03
   tns max 0.00
   worst slack min -0.68

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r04
   * - setup WNS, ``func`` (ns)
     - -1.35
     - +0.03
   * - setup TNS, ``func`` (ns)
     - -320.25
     - 0
   * - setup WNS, ``shift`` (ns)
     - 11.65
     - 14.02
   * - failing endpoints when repair started
     - 2,589
     - 0 after the resizer's design repair
   * - global placement (min)
     - 3.4
     - 6.8
   * - repair after placement (min)
     - 8.6
     - 1.5

The hold figure is that of ideal clocks and is repaired after the tree.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
   * - synthesized cells
     - 63,252
   * - flops and clock gates
     - 11,225 and 222
   * - standard-cell area after synthesis (um2)
     - 1,026,181
   * - die (um)
     - 2471.04 x 1651.86 (core 2450.88 x 1629.18)
   * - placed cells
     - 72,955
   * - placed utilization
     - 59%

.. list-table:: Placed cells by unit (``scripts/count_placed.py``)
   :header-rows: 1

   * - Unit
     - Cells
   * - lane array (24 lanes)
     - 22,041
   * - PSS correlator
     - 11,563
   * - metric combiner and rotators
     - 9,888
   * - FFT
     - 7,802
   * - buffers added by timing-driven placement
     - 5,468
   * - capture
     - 5,504
   * - ranking
     - 3,663
   * - SRAM wrappers, control, APB and the rest
     - 7,024

The count by unit gives each numbered gate the unit of its neighbours, so it
is an estimate. The 5,468 buffers that timing-driven placement added keep
the names it gave them and are counted apart.

Checks
------

The constraint check passed in both modes. ``scripts/check_floorplan.py``
passed on this database:

.. code-block:: text

   check: die 2471.0 x 1651.9 um, aspect 1.496, starting utilization 52.9%
   check: placed utilization 58.8% (1262824 um2 of cells, 1086975 um2 of macros)
   check: PASS, every floorplan target met

Clock tree
----------

``make cts`` built the stock tree and repaired timing against the rebuilt
port delays in 72 s. After it, setup WNS was 0.00 ns with TNS 0, and hold
WNS +0.02 ns, at the flow's own estimate. ``scripts/clock_tree.tcl``
measured:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops (ns)
     - SRAM clock pins (ns)
     - Insertion delay (ns)
     - Skew (ns)
   * - slow
     - 3.918 to 4.693
     - 4.309 to 4.597
     - 4.693 (limit 2.7)
     - 0.775 (limit 0.6)
   * - fast
     - 2.018 to 2.401
     - 2.166 to 2.381
     - 2.401
     - 0.383

Two trials on copies of the placed database, measured the same way at the
slow corner, show where the delay comes from:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
   * - stock settings, as the flow
     - 4.693
     - 0.775
   * - ``sg13g2_buf_8`` and ``_16`` only, buffers every 200 um, clock wires
       on Metal5
     - 4.077
     - 0.839
   * - stock settings with ``-no_insertion_delay``
     - 4.942
     - 2.878

In the stock tree the path to ``u_sb1.read_pending`` passes 29 delay
buffers (``delaybuf_*``, 0.11 ns each) ahead of the register tree, which
the builder adds to balance the registers against its deepest branch.
Without that balancing the deepest branch shows itself: the path to the
PSS delay ring passes ten buffers of the root tree, the PSS unit gate,
eight buffers of the unit's tree, a synthesis clock gate that drives all
1,016 ring flops, and seven more buffers, 4.94 ns in all. Every gated
branch is built as a full tree of its own below its gate, so the levels of
the three trees add up.

The plan that follows is to cut the cascade: clone each synthesis gate by
location so that no gate drives more than a leaf cluster, make the gates
the leaves of one tree below the unit gates, and place the unit gates at
taps of a trunk from the clock pin. The stock tree stays until then, and
the miss is listed in ``signoff/pending``.

Global routing
--------------

Global routing of the clock-tree database did not converge, and was
stopped twice. The first attempt took its resources from
``FASTROUTE_TCL``, which the flow applies at the floorplan, so a change to
that file reached neither the placer nor the router. The second set them
in ``PRE_GLOBAL_ROUTE_TCL`` (Metal2 0.35, Metal3 0.3, the rest 0.15):

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       756186        452937          40.10%
   Metal3     Horizontal     970004        635717          34.46%
   Metal4     Vertical       764714        613747          19.74%
   Metal5     Horizontal    1125078        918847          18.33%
   TopMetal1    Vertical       209976        144239          31.31%

.. list-table:: Overflow from the congestion reports
   :header-rows: 1

   * - Attempt
     - After 5 extra iterations
     - After 10
   * - Metal2 at 0.65
     - 40,016 in 10,488 gcells
     - \-
   * - Metal2 at 0.35
     - 40,516 in 10,270 gcells
     - 37,518 in 10,387 gcells

Giving Metal2 80% more resources changed almost nothing, because 88% of
the overflow is vertical and lies over the macros (35,384 of 40,516),
where the SRAMs block Metal1 to Metal4 and only TopMetal1 runs vertically,
with one to three tracks a gcell. The overflow sits over MB2 (2,071
gcells), MB1 (1,783), SB1 (1,594), WB1 (1,270) and WB0 (1,243): the nets
between the channels of one macro column, such as the symbol buffer's read
data from the capture channel to the FFT channel, and the ranking between
MB1 and MB2 to both rotator channels, cross 784 um wide macros that have
no vertical routing layer below TopMetal1.

The floorplan has to give these nets a vertical path. Run r05 tries
vertical routing channels of 40 um between each macro column and the core's
outer edge.

Netlist checks
--------------

The project's own checks ran on the netlist of the clock-tree database
(``write_verilog`` of ``4_cts.odb``):

.. code-block:: text

   PASS gate_enable: all 222 clock gates have SCE on scan_en
   PASS xcheck: no unknown control output after reset
   PASS scan_flush: chains 1404 1404 1404 1404 1404 1404 1404 1397

``gate_enable`` took 5 s, ``xcheck`` 17 s and ``scan_flush`` 106 s. The
eight chains differ by seven flops. ``signoff run --only
size,structure,crossings,equiv`` passed on the same database.
