r07: single-box unit regions with wider left channels (failed in global placement)
===================================================================================

This run tested whether the placer takes regions of one box each. It took
commit ``bb39584`` with two changes that were not kept: ``flow/floorplan.py``
widened the capture channel to 230 um and the FFT channel to 400 um (which
leaves 353.7 um above the left column), and the labelling step of r06 put
the capture, the FFT, each rotator with its two metric banks, and the
ranking into one inclusive region each, every region a single box between
its own macros:

.. code-block:: text

   regions: capture    6468 cells,     98999 um2 of cells in    166325 um2 (59.5%)
   regions: fft       11799 cells,    179040 um2 of cells in    300346 um2 (59.6%)
   regions: rotator_a   4300 cells,     59674 um2 of cells in    104053 um2 (57.3%)
   regions: rotator_b   4228 cells,     59255 um2 of cells in    104053 um2 (56.9%)
   regions: rank       3383 cells,     59166 um2 of cells in    418379 um2 (14.1%)

Global placement failed again:

.. code-block:: text

   [INFO GPL-0033] ---- Initialize Nesterov Region: group_capture
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.1000.
   [INFO GPL-0027] Total bin area:             166325.450 um^2
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

Here the bin area equals the box, with no macro inside it, and the placer
still finds a negative free area. Exclusive regions in place of inclusive
ones gave the same warning for every region but the ranking's, the only
one filled well below the density (14.1% against 57% to 60% for the
others). The placer adds area for pin density (72,666 um2 at the top
level in this run), so a region seems to need clearly more rows than its
cells at the target density. The cause was not found in this run. The
region fill was near the placement density of 0.6, so the next trial should
give the regions some slack (or a higher density), and check on a small
case whether the placer takes inclusive regions at all beside macros and
placement blockages before the floorplan is built around them.
