r06: unit placement regions (failed in global placement)
========================================================

This run tried the region plan that r05 calls for. It took commit
``ed88d2b`` and added, outside the committed flow, a step after the
floorplan that labelled every cell with its unit (named registers, and the
unit of most neighbours for the gates that synthesis numbers) and put each
unit into an inclusive placement region:

.. list-table::
   :header-rows: 1

   * - Region
     - Boxes
     - Cells
     - Fill of the region's rows
   * - capture and SB wrappers
     - capture channel, and a 300 um strip of the middle column beside SB0
       and SB1
     - 6,468
     - 37.0%
   * - FFT and WB wrappers
     - FFT channel, and a 540 um strip beside WB0 and WB1
     - 11,799
     - 54.8%
   * - PSS correlator and APB
     - above the left column
     - 11,573
     - 54.7%
   * - combiner and MB wrappers
     - both rotator channels, and 300 um strips of the middle column beside
       MB0, MB1, MB2 and MB3
     - 11,137
     - 34.6%
   * - ranking
     - between MB1 and MB2
     - 3,383
     - 14.1%

Global placement stopped at once:

.. code-block:: text

   [INFO GPL-0033] ---- Initialize Nesterov Region: group_capture
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.1700.
   [INFO GPL-0027] Total bin area:             596841.834 um^2

The log gives the capture region 596,842 um2 of bins, which is close to
the area of its bounding box, while its boxes hold 267,649 um2 of rows. So
the placer appears to take a region's bounding box, macros included, and
the macros then leave it a negative free area. This is read from the log
and was not traced in the placer's code. Every region with more than one
box failed the same way. The regions that the floorplan needs have
more than one box, because each channel lies between two macros and its
strip lies beside them, so the next attempt must give each region a single
box, for example by widening the channels in ``flow/floorplan.py`` until
each unit fits between its own macros. The labelling step was not kept in
the flow.
