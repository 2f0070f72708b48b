r05: vertical routing channels at the core's edges
==================================================

This run tried one cure for the global routing overflow of r04. It took
commit ``a45d09f`` with one change to ``flow/floorplan.py`` that was not
kept: both macro columns stood 40 um in from the core's outer edge
(``EDGE_CHANNEL = 40.0``), to give the nets that cross a column a vertical
path beside it. It also was the first run with the routing resources set
only ahead of global routing, so the placer saw the platform's own
derating.

.. image:: r05_placed.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - placed setup WNS, TNS (ns)
     - +0.03, 0
     - -0.03, -0.05
   * - after the tree: setup WNS, hold WNS (ns)
     - 0.00, +0.02
     - -0.05, +0.03
   * - overflow after five extra iterations
     - 40,516
     - 37,116
   * - of it over the macros
     - 35,384
     - 31,601

The edge channels barely changed the overflow, and the run was stopped at
the sixth iteration. The placer filled the edge channels with cells like
any other free rows.

Cause
-----

A count on the placed database of the nets that have pins both below and
above a macro, within its width, shows where the vertical demand comes
from:

.. list-table::
   :header-rows: 1

   * - Macro
     - Nets crossing it
   * - WB1
     - 1,035
   * - MB2
     - 860
   * - MB1
     - 746
   * - SB1, WB0
     - 644 each

Most of them join cells of one unit placed on both sides of a macro: the
placer spreads the capture logic over its channel and over the free rows
above WB1, where the plan puts the PSS correlator and the APB registers,
and the ranking and combiner logic over the gaps on both sides of MB1 and
MB2. Only the region plan keeps a unit in its channel, so the next
floorplan gives each unit a placement region (capture channel, FFT channel,
PSS and APB above the left column, lanes and control in the middle,
rotators in their channels, ranking between MB1 and MB2), which leaves only
the planned crossings.

The regions must also hold their units. With the cell area of r05 by unit
(``scripts/count_placed.py`` with the area of each cell added), a 150 um
channel has about 102,000 um2 of rows between its halos, or 61,000 um2 of
cells at the placement density of 0.6:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cell area (um2)
     - Planned region
     - Region rows (um2)
   * - capture and SB wrappers
     - 106,000
     - capture channel
     - 102,000
   * - FFT and WB wrappers
     - 152,000
     - FFT channel
     - 102,000
   * - combiner and MB wrappers
     - 191,000
     - both rotator channels
     - 204,000
   * - ranking
     - 60,000
     - between MB1 and MB2
     - 418,000
   * - PSS correlator and APB
     - 294,000
     - above the left column
     - 535,000
   * - lanes and control
     - 415,000
     - middle column
     - about 1,300,000

The capture, FFT and combiner regions need about twice the rows of a
150 um channel, which the plan sized for a design of half this size. Their
channels are widened, or their regions extend into the middle column next
to each channel, in the next floorplan.
