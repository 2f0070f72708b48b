r26: TopMetal1 tracks and Metal4 obstructions over the SRAMs
============================================================

This run routed the designed trunk of r25 (``CLOCK_TREE=trunk`` on the
same placement) with two changes at global routing, both aimed at the
3,088 detailed routing violations that r25 left over the SRAMs:

* a Metal4 routing obstruction over every SRAM, because the detailed router
  put short Metal4 jogs into the 0.3 um gaps of the macros' supply bars
  (Metal4 shorts to ``VSS`` and the Via4 and Metal5 spacing misses beside
  the grid's straps), although the global route put no Metal4 there;
* TopMetal1 tracks at 3.28 um. The technology LEF gives a pitch of 2.28 um
  with a width and a spacing of 1.64 um each, so wires on neighbouring
  tracks stand 0.64 um apart. Every TopMetal1 spacing violation of r25 had
  that width.

In this run both were made in the hook ahead of global routing. The flow
now makes the tracks in ``flow/tracks.tcl`` and the obstructions in
``flow/fastroute.tcl``. Global routing and detailed routing ran at 8
threads, beside the rebuild of run r27.

Global routing
--------------

Global routing ended without overflow, in 42 seconds, with 5.81 m of wire
(5.49 m in r25 with the stock tree). TopMetal1 lost a third of its
capacity to the wider pitch and is 7.8% used. Repair on the global-route
parasitics ended at a setup WNS of +0.003 ns with 4 hold buffers, and the
antenna repair took 159 violations to none.

.. code-block:: text

   Metal2          552970        205126           37.10%             0 /  0 /  0
   Metal3          693278        276893           39.94%             0 /  0 /  0
   Metal4          707462         37151            5.25%             0 /  0 /  0
   Metal5         1046418         62704            5.99%             0 /  0 /  0
   TopMetal1         142216         11056            7.77%             0 /  0 /  0
   Total          3142344        592930           18.87%             0 /  0 /  0

Detailed routing
----------------

Four passes left 488 violations, four of them over an SRAM. The rest lie
in the logic, nearly all on Metal2 between cell pins.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 488.
   Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
   Cut Spacing          0      5      0      0      0
   Metal Spacing      179      0     10      0      1
   Short              276      2      7      1      7
   [INFO DRT-0267] cpu time = 08:18:18, elapsed time = 01:08:56, memory = 4858.56 (MB), peak = 5374.60 (MB)
   Total wire length = 4347244 um.
   Total number of vias = 594395.

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 (stock tree)
     - r26 (trunk, obstructions, tracks)
   * - violations after passes 1 to 4
     - 33,047, 14,704, 14,611, 3,503
     - 25,557, 15,008, 13,375, 488
   * - violations over the SRAMs
     - 3,088
     - 4
   * - Metal4, Metal5 and TopMetal1 violations
     - 2,974
     - 9
   * - nets over the antenna ratio after routing
     - 41
     - 40

The first passes took about 21 minutes each at 8 threads with another run
beside them, and the whole detailed route 69 minutes.

What was not checked
--------------------

This run was not taken to a GDS or a sign-off run. Its routed database
served to try the post-route repair (``flow/eco.tcl``) before run r27.

The extracted figures of this run in the run table (setup -2.196 ns, hold
-0.23 ns) were read from a SPEF whose trunk nets lost their resistance to
a name clash between the trunk's nets and buffers (STA-1652, described in
r27); they are not comparable with r27's.
