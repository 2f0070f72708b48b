r14 to r22: trial placements against the overflow over WB1 and MB2
===================================================================

These runs tried cheap changes to the floorplan and the placement
against the overflow that stopped r10 over WB1 and MB2. Each took the
synthesized netlist of r10 (commit ``1babdd4``), ran the floorplan and the
placement of commit ``301f803`` with one change that was not kept, and
ended with a trial route (``scripts/trial_route.tcl``, five extra
iterations, no clock tree, the layer adjustments of ``flow/fastroute.tcl``)
at two or three threads.

Cause
-----

Over an SRAM only TopMetal1 runs vertically. The macros' Metal4 supply bars
and obstructions cover the whole macro width, with gaps of 0.3 um between
them, where no 0.2 um wire with its 0.21 um spacing fits. The TopMetal1
straps of the grid take about a fifth of the 344 TopMetal1 tracks over a
784 um macro, so a macro column carries about 280 vertical nets. On the
r10 placement ``scripts/macro_crossings.py`` counts 946 nets across WB1 and
765 across MB2, and the rest must detour through the middle column, which
is full of lanes at those heights:

.. code-block:: text

   crossings: u_sb1.u_macro       582  u_capture 113, u_fft 95, u_lanes 48, u_pss 45
   crossings: u_wb1.u_macro       946  u_fft 293, u_pss 134, u_capture 120, u_lanes 104
   crossings: u_mb1.u_macro       740  u_comb 172, u_lanes 65, u_rank 52
   crossings: u_mb2.u_macro       765  u_comb 173, u_lanes 79, u_rank 79

The FFT lies in three places in r10: in its channel, in the middle column
below the channel, and above WB1 beside the correlator, where it drives
``fft_wb1_wdata`` down across the macro. The ranking sits at the top of the
middle column rather than in the gap between MB1 and MB2, which the
combiner fills.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change against r10
     - Trial overflow
     - Over the left column at WB1's height (gcells from 0 to 800 um wide)
     - Wire (m)
   * - r10
     - none
     - 9,172
     - 4,937 (800 to 1000 um high, as below)
     - \-
   * - r14
     - FFT channel 250 um, WB1 at 939 to 1058 um
     - 13,442
     - 6,943 (800 to 1200 um high)
     - 11.08
   * - r15
     - as r14, and a 100 um placement blockage above WB1
     - 11,554
     - 5,616 (800 to 1200 um high)
     - 11.15
   * - r16
     - placement density 0.52 in place of 0.60
     - 8,323
     - 4,806
     - 11.07
   * - r17
     - a 120 um routing corridor, blocked for cells, between the core's
       left edge and the left column
     - 7,769
     - 2,433
     - 10.65
   * - r18
     - r17 and density 0.52
     - 11,754
     - 2,911
     - 11.82
   * - r19
     - r18 and a 120 um corridor beside the right column
     - 9,940
     - 3,241
     - 11.71

.. image:: r16_placed.png
   :width: 600

r16 above, r17 below.

.. image:: r17_placed.png
   :width: 600

Raising WB1 toward MB2 moved the overflow into one band across the whole
block, as in r11. The corridor of r17 took a third of the overflow off
WB1, but the total varied by half between runs that differ little (r17 and
r18), so none of these changes removes the cause. The crossing demand must
fall below about 280 nets a column, which needs each unit held on its side
of its macros. The placer's regions stopped with GPL-0302 in r06 and r07,
so the next trial is a fence that the placer accepts, or a floorplan whose
units do not need to straddle a macro. None of these runs went past the
trial route, and no timing was judged beyond the placer's estimate (setup
met at the slow corner in all six, before the clock tree). Run r20 used the
labelling step of r06, which is not part of the flow.

Regions
-------

Run r20 put the units into the inclusive regions of r06 again (fills of
14% to 55%) and raised the placement density to 0.72. Global placement
stopped as before, and its log shows the cause. For every region it
subtracts the area of all fixed instances of the block, the eight macros
and the halo blockages, from the region's own bounding box:

.. code-block:: text

   [INFO GPL-0014] Region name: group_rank.
   [INFO GPL-0015] Region area:                418378.874 um^2
   [INFO GPL-0017] Fixed instances area:       1229642.467 um^2
   [INFO GPL-0019] Utilization:                    -7.823 %
   [WARNING GPL-0302] Target density 0.7200 is too low for the available free area.
   Automatically adjusting to uniform density -0.0700.

Only a region whose bounding box exceeds about 1.23 mm2 (the combiner's,
1.78 mm2) gets a usable density, so the placer's regions cannot hold a unit
to one channel in this block. A fence must be made another way, for
example by moving each unit's stray cells into its area after global
placement and legalizing them there.

Run r22 tried that on the placement of r10. Each cell was labelled with its
unit as in r06, every labelled cell outside its unit's area was moved to
the nearest point inside it (29,733 of 47,539 cells), and the detailed
placer legalized the result (average displacement 62 um). The moved cells
kept their nets to the cells left behind, so the wire length rose from
about 11 m to 16.0 m and the crossings rose instead of falling:

.. code-block:: text

   crossings: u_wb1.u_macro      3096  u_fft 338, u_pss 222, u_capture 162, u_lanes 123
   crossings: u_mb1.u_macro      2885  u_comb 410, u_lanes 72, u_rank 35
   crossings: u_mb2.u_macro      2600  u_comb 376, u_rank 65, u_lanes 62

Its trial route was stopped. A fence therefore has to act during global
placement, not after it.
