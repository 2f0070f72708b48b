r23: global routing of the designed trunk
=========================================

This run routed the clock-tree database of r13 (the designed trunk with
rebuilt enable trees on the r10 placement) globally, without detailed
routing, to see whether the trunk can be routed. It used
``scripts/trial_route.tcl`` with ten extra iterations at four threads, once
with the ``clock_trunk`` rule kept, as ``flow/fastroute.tcl`` then did, and
once with every rule dropped.

With the rule kept, the router ended its ten iterations with overflow,
disabled the rule on two ribs that cross the SRAM columns and started the
ten iterations again:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_rib_1_up_0
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_rib_15_up_1
   [INFO GRT-0102] Start extra iteration 1/10

That run was stopped. With every rule dropped, global routing finished in
13 minutes:

.. code-block:: text

   Metal2          552970        326033           58.96%             1 /  5 / 4533
   Metal4          707462        331118           46.80%             1 / 11 / 5512
   TopMetal1         209976         88726           42.26%             1 /  5 / 1362
   Total          3210104       1459494           45.47%            18 / 24 / 12246

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Overflow
     - Wire (m)
   * - stock (r10, flow global route)
     - 11,399
     - 12.35
   * - designed trunk, rules dropped (r23)
     - 12,246
     - 12.72

The overflow lies where it lay in r10, over WB1 (6,720 in the gcells from
0 to 800 um wide at 800 to 1000 um high) and over MB2, so the trunk adds
little to it. The rule cannot simply be dropped in the flow, because
``flow/clock_trunk.tcl`` balances the taps with the rule's parasitics, and
without it the far registers came out 0.45 ns early. ``flow/fastroute.tcl``
keeps the rule, and the ribs that cross the SRAM columns need TopMetal1
tracks of their own before the trunk can be routed. No picture was made,
because the placement is that of r10 (``r21_routed.png``).
