Trunk at its wide rule: routed alone and held (trial on run r40)
================================================================

This trial routed the spine and rib nets of the designed trunk (47 nets of
the ``clock_trunk`` rule, twice the width and spacing) at their rule. It
started from a copy of run r40's global-route database, the route stage's
own input, with the rule still on the nets. Every session ran at 6 threads.
It stopped after the route stage, so there is no repair, GDS or sign-off
run. The flow change is ``flow/trunk_route.py`` with
``flow/post_detail_route.tcl``, and ``make route TRUNK_ROUTE=own`` runs it.
The default is unchanged.

Why the trunk came apart
------------------------

Runs r27 and r28 already showed that the route stage leaves the trunk
whole and that the detailed routing that follows it breaks the trunk: the
post-route repair, its reroutes, and nine passes over the route stage's
database. This trial reproduced that on the trunk alone. The 47 nets were
routed by themselves, from their guides of the route stage, in four passes
to no violation and no open net. A second ``detailed_route`` session was
then run over that database, with nothing else left to route:

.. list-table::
   :header-rows: 1

   * - Second session
     - Router's violations
     - Trunk nets open (extracted)
     - Single-point wire paths
   * - one pass
     - 153 at the start, 153 at the end
     - 0 of 47
     - 0
   * - four passes
     - 153, 153, 153, 0
     - 32 of 47
     - 40, in exactly those 32 nets

The router's first read-back of a route that it had finished clean already
showed violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 153.
   Viol/Layer      Metal1 Metal2 Metal3
   Metal Spacing      137     14      2

Even a single pass rewrote every trunk net. The 359 um of 0.20 um tapers at
the pins came back at the rule's 0.40 um. After four passes the router
reported no violation and no connectivity error, yet the Metal2 length of
the trunk had fallen from 14,824 to 12,941 um. The open nets each hold a
wire path with a begin point and nothing after it. This is what the
router's public source leads you to expect. A routed path is read back at
the layer's default width, with neither its rule nor its taper. A
segment of the rule carries an explicit end extension (0.2 um, half the
rule's width), and that is read back as a variable end style. When a later
pass cuts such a segment at the edge of its routing window, the cut end
takes the extended style while the other end keeps the variable one. The
database writer (``io::Writer::updateDbConn``) writes a variable end point
only when the begin style is variable too, so the segment is lost from the
database while the router's own copy of the net stays connected. A segment
of the default rule carries the default extension and is written without
one, which is why no net of the default rule was ever found open. The
source was read in the public repository, not in the installed build. The
trial shows only the single-point paths and the lost length.

What the flow does
------------------

A route that no later session reads back cannot be damaged in this way, so
``flow/trunk_route.py`` runs after global routing and before the route
stage's detailed routing:

#. In one copy of the database, drop every guide and route the trunk nets
   globally, alone, from Metal4 up (``TRUNK_LAYERS``). The router then
   detail-routes them in up to 21 passes, and the step fails on any
   violation.
#. Copy the wires into a second copy of the database, which keeps the
   other nets' guides, and compare every shape.
#. Extract the first copy and run ``scripts/spef_opens.py`` on it. The step
   fails on any open trunk net.
#. In the second copy, detach each trunk wire and keep its id in the net's
   property ``held_wire``. Put its shapes on a special net
   ``<net>_held``, with every segment of the rule widened by the rule's
   extra spacing, and remove the trunk nets' guides.

The route stage's detailed routing then treats the trunk as fixed special
wiring. ``flow/pre_detail_route.tcl`` keeps the rule on the held nets, and
its route check (``grt::have_routes``) leaves them out.
``flow/post_detail_route.tcl`` attaches the wires again and deletes the
special nets. With ``TRUNK_ROUTE_MODE=hold`` the script holds a trunk that
is routed already, for a later detailed routing.

Three simpler ways failed on the way:

- The trunk was held where the route stage's guides put it, on Metal2 and
  Metal3. Its wires then covered the Metal2 access of the pins beneath, and
  a trial of the neighbouring nets left 4,988 Metal2 shorts with the held
  wires.
- A special net that has instance pins stops the router with DRT-0053, and
  a wire left on a special net is deleted by detailed routing. For these
  reasons the wire is detached and the obstacle shapes sit on a net of
  their own.
- Global routing of the trunk from Metal5 up stops on GRT-0229 (vertical
  edge usage over its limit). The trunk therefore runs from Metal4 up,
  where the plan asks for Metal5 and TopMetal1.

Results
-------

The before column is r40's route stage, where the rule is dropped ahead of
detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r40, default rule
     - Trial, route stage
     - Trial, ten more passes, trunk held
   * - Trunk wire, um of each width
     - Metal2 15,124, Metal3 9,545, Metal4 1,673, Metal5 635 at 0.20;
       TopMetal1 2,688 at 1.64
     - Metal4 14,934, Metal5 8,637 at 0.40; TopMetal1 4,024 at 3.28;
       Metal2 and Metal3 in via stacks only
     - the same shapes, all 47 unchanged
   * - Nets open (extracted, ``scripts/spef_opens.py``)
     - not extracted at this stage
     - 0 of 83,366
     - 0 of 83,366
   * - Router's violations after its last pass
     - 311 after 4 passes
     - 325 after 4 passes, 25 of them against the held trunk
     - 23, 5 of them against the held trunk
   * - Net pairs nearer the trunk than the minimum spacing
       (``scripts/trunk_spacing.py``)
     - not measured
     - 6 (Metal4 2 at 0.175 um, TopMetal1 4)
     - 2 (TopMetal1, 0 and 0.820 um)
   * - Net pairs nearer a segment of the rule than the rule's spacing
     - not measured (no segment of the rule)
     - 0
     - 0
   * - Nets over an antenna ratio (``check_antennas``)
     - 27
     - 49, 18 of them trunk nets
     - 49, 18 of them trunk nets
   * - Time
     - detailed routing 2,330 s at 14 threads
     - trunk step 4 min 25 s to 4 min 50 s; detailed routing 1,858 s
     - detailed routing 1,454 s

The trunk step's own lines:

.. code-block:: text

   trunk route: 47 nets of rule clock_trunk, all 669459 guides set aside
   trunk route: 1544 guides on Metal4-TopMetal1
   trunk route: 0 violations after detailed routing
   trunk route: wires of 47 nets copied, every shape the same as routed
   spef_opens: 47 nets, 0 open
   trunk route: 47 wires set aside, 1663 shapes of special wiring in their place

The route stage's detailed routing, with the trunk held:

.. code-block:: text

   pre_detail_route: trunk rule dropped from 0 nets, kept on 47 routed nets
   pre_detail_route: 0 nets without guides, the trunk's routed nets not counted
   [INFO DRT-0199]   Number of violations = 32837.
   [INFO DRT-0199]   Number of violations = 14233.
   [INFO DRT-0199]   Number of violations = 12717.
   [INFO DRT-0199]   Number of violations = 325.
   post_detail_route: wires of 47 trunk nets attached again
   [INFO ANT-0002] Found 49 net violations.

What failed and what was not checked
------------------------------------

The wide rule now routes whole, at its width and with its spacing, but the
result is not clean, and the flow should not adopt it yet:

- The rib ``clock_rib_2_up_0`` crosses the left SRAM column (SB1 and WB0,
  at x = 418 to 425 um) on TopMetal1, where only TopMetal1 runs vertically
  and the channel nets cross. After 14 passes, two nets there
  (``net19643`` at 0 um, ``enable_buffer_8`` at 0.820 um) still break the
  minimum spacing to it. The rule on TopMetal1 (3.28 um width and spacing)
  takes about three of that column's tracks.
- 18 trunk nets break the antenna ratio on Metal4, on the ribs' long wide
  Metal4 wires (cumulative ratio up to 1,100 against 200).
  ``repair_antennas`` on the trunk's own global route added nothing, and
  no repair was tried on the detailed route.
- The post-route repair was not run. It does not hold the trunk, so its
  detailed routing would read the trunk back as in run r27. It also
  changes rib nets (the trim removes pads ahead of taps), and those nets
  would need to be routed again alone and held.
- No GDS was made and no rule deck was run. The spacing figures ignore
  instance pins, obstructions and spacing tables, so the router's report
  is the only full DRC figure.
- Timing and the clock tree were not measured with the trunk on Metal4 to
  TopMetal1.

``scripts/trunk_spacing.py`` exits with 1 on the trial's route stage (the
six pairs above), and with ``--rule`` on a trunk routed at the default
rule.

To adopt the trunk step, a run needs the post-route repair to hold the
trunk around each detailed routing (``TRUNK_ROUTE_MODE=hold`` before each
repair session and ``flow/post_detail_route.tcl`` after it), with changed
trunk nets routed again alone. It also needs the ribs kept off the SRAM
columns on TopMetal1, or the rule's TopMetal1 layer at the default width
and spacing, and an antenna repair of the trunk's own route. It is then
run with ``make route TRUNK_ROUTE=own``.
