r24: unit fences in global placement, and the scan chain order
=================================================================

This run held each unit on its own side of the SRAMs during global
placement and measured the crossings and the trial route against the stock place
stage of commit ``0fc2364`` (the r10 settings). Every trial took the pin placement of that stage
(``3_2_place_iop.odb``), ran the rest of the place stage in a folder of
its own, and ended with ``scripts/trial_route.tcl`` (five extra
iterations). Every tool ran at three threads.

Fences
------

The placer's regions fail in this block for two reasons that the placer's
code shows. Every placement blockage of the block is turned into blocked
sites in every region, so the halos of all eight macros (1,229,642 um2) are
taken from each region's area (GPL-0017). A region is also placed over the
bounding box of its boxes, whatever lies between them, so a fence of two
boxes around a macro lets its cells onto the macro.

``scripts/unit_fences.py`` works around both for global placement only. It
labels every cell with its unit as ``scripts/count_placed.py`` does, with
the combiner split between the two rotators, and removes the halo
blockages after recording them in a block property. Each fence becomes a
group whose region holds its boxes, and the part of the bounding box
outside the boxes is covered by fixed blockers of a master made to size,
which belong to the group and so count only in it. The cells without a
fence (lanes, control and the rest of the combiner) stay at the top level,
where ungrouped blockers stand in for the halos. ``flow/fence_release.tcl``
runs after global placement, ahead of the scan stitching. It removes the
blockers, their masters, the groups and the regions, and restores the halo
blockages exactly, so the detailed placer legalizes the result without
fences. ``scripts/fence_place.sh`` runs the whole place stage this way in
a folder of its own.

.. list-table::
   :header-rows: 1

   * - Fence
     - Boxes (um)
     - Cells
     - Cell area (um2)
     - Box area (um2)
     - Fill
   * - capture and SB wrappers
     - 30.24 215.46 805.44 343.98, 805.44 120.96 1094.88 438.48
     - 6,434
     - 98,602
     - 191,532
     - 51.5%
   * - FFT and WB wrappers
     - 10.08 699.30 805.44 827.82, 805.44 563.22 1399.68 997.92
     - 11,849
     - 179,626
     - 360,536
     - 49.8%
   * - correlator and APB
     - 10.08 971.46 805.44 1621.62, 805.44 1050.84 879.84 1621.62
     - 11,574
     - 288,617
     - 559,577
     - 51.6%
   * - rotator A, MB0 and MB1
     - 1665.60 215.46 2460.96 343.98, 1480.32 120.96 1665.60 438.48
     - 5,218
     - 83,190
     - 161,050
     - 51.7%
   * - ranking
     - 1665.60 559.44 2460.96 1088.64
     - 3,386
     - 59,213
     - 420,905
     - 14.1%
   * - rotator B, MB2 and MB3
     - 1665.60 1304.10 2460.96 1432.62, 1480.32 1202.04 1665.60 1527.12
     - 5,144
     - 82,648
     - 162,450
     - 50.9%

Each unit larger than its channel spills into the middle column at the
height of its channel. The capture box starts 20 um in from the left edge,
and the correlator's box ends 15 um below the top edge, to leave room at the
top level for the port buffers. The 21,211 cells of the top level
(409,046 um2) fill 49.5% of what the fences leave of the middle column.
Every fence was taken at the target density of 0.60 and reached an
overflow of 0.1:

.. code-block:: text

   [INFO GPL-0014] Region name: fence_fft.
   [INFO GPL-0015] Region area:                604059.120 um^2
   [INFO GPL-0017] Fixed instances area:       243523.325 um^2
   [INFO GPL-0019] Utilization:                    55.296 %
   [INFO GPL-1016] Region 'fence_fft' placement finished at iteration 1398
   [INFO GPL-1001] Global placement finished at iteration 1440
   fence_release: 39 blockers and 6 groups removed, 8 halo blockages restored

Scan chain order
----------------

The fenced placement crossed the macros more often than the stock one,
and the nets that cross were mostly scan nets. Of the 946 nets across WB1
in the stock placement, 824 cross only through a scan data pin (SCD), and so
do 670 of 740 across MB1 and 678 of 765 across MB2. ``flow/stitch.tcl``
sorts the flops with ``lsort -index 1 [lsort -index 0 ...]``, which orders
them by their position along the band and breaks ties by band, so each
chain runs across the die in x and every step jumps to a flop at a random
height. Swapping the two sorts orders the flops by band first, as the
comment above them intends, and the flow takes that change from commit ``20a5870`` on. The change more than halves the wire length of the
stock placement and removes its overflow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets across WB1, MB1, MB2 (SB1)
     - Overflow
     - Wire (m)
     - HPWL after detailed placement (m)
     - Setup WNS after placement (ns)
   * - stock placement, scan order by x (r10 settings)
     - 946, 740, 765 (582)
     - 9,172
     - 10.86
     - 6.73
     - +0.02
   * - fences, scan order by x
     - 1,044, 794, 799 (683)
     - 31,821
     - 12.47
     - 7.76
     - -0.77
   * - fences, scan order by band
     - 36, 103, 103 (154)
     - 0
     - 5.56
     - 3.81
     - -0.78
   * - stock placement, scan order by band
     - 121, 71, 88 (120)
     - 0
     - 4.86
     - 3.20
     - +0.01
   * - stock placement without timing weights, scan order by band
     - 123, 76, 76 (134)
     - \-
     - \-
     - 3.22
     - 0.00

The fenced trials placed without the placer's timing weights, because the
timing-driven placement stopped in its first repair with a fence (see below),
and the last row places the same way without fences. The setup figure is
the one that ``flow/place_repair.tcl`` reports at the slow corner. Against
that row the fences cost 0.78 ns of setup slack and 18% of the HPWL, and
``flow/place_repair.tcl`` left 18 failing endpoints in the capture unit
(worst ``u_capture.nco_freq[24]``), which the fence stretches along its
channel and spill over 1,065 um. The SB1 column counts the same nets as WB0, which lies in the
same column between the capture and FFT channels.

.. image:: r24_placed.png
   :width: 600

The fenced placement with the scan order by band. Each unit lies in its
fence, and the lanes fill the middle column between the spills.

What went wrong
---------------

* The first fenced trial stopped with GPL-0305 after 3,300 iterations.
  The halo blockers were made around every BLOCK master, which included
  the fences' own blockers, so blockers overlapped the channels and the
  top level stayed at an overflow of 0.19. The spills were also too large
  and the top level ran at a uniform density of 0.69 (GPL-0302). The script
  now collects the macros before it makes any blocker, and the spills of
  the rotators and the correlator were cut back.
* Timing-driven placement with the fences stopped in its first repair,
  with and without ``GPL_KEEP_OVERFLOW=0``:

  .. code-block:: text

     [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
     [INFO RSZ-0037] Found 1 long wires.
     [CRITICAL RSZ-2008] buffering pin _094064_/Y: wire step options empty

  The cause was not found. The placer's code also puts every cell that the
  repair makes into the top level, whatever the group of its net, so the
  fences and the timing weights do not yet work together.

With the scan order by band the stock placement has no overflow and every
macro column is crossed by fewer than 280 nets, so the fences are not
needed against the overflow, and they cost timing and wire. The trials
stopped at the trial route. No clock tree or detailed route was built on
any of them, and the scan checks of the netlist were not run on the new
chain order.
