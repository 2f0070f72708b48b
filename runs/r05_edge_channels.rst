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
