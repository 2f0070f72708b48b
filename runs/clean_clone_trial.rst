Trial: the flow from a clean clone at another path
===================================================

A clean clone of commit 2680e68 (the flow's inputs as at commit 91b3ea9,
from which release 1.0 was built) was made at another path on the same
machine, with its own build folder, and ``make timing-eco NUM_CORES=14``
was started there at 04:50, beside the release run of r47 for its first
80 minutes. The aim was to see whether a new user reaches release 1.0's
figures. The run was stopped in the second post-route round at
08:17, because it could not reach the end of the flow, the finish stage
and sign-off within the working time left; it reached no GDS and no
sign-off figure.

What it showed
--------------

Synthesis gave the same cells on the same nets as r47's (63,827 cells in
both, every cell matched by type and connections), but numbered in
another order: 158 lines of the netlists differ besides the source
attributes, all in the numbering of the buffers that synthesis inserts
for assignments. The only input that differs is the checkout's path,
which the netlist carries in its source attributes
(``../../../var/cache/clean_clone/rtl/...`` against
``../../../work/main/rtl/...``). From there the layout differs a little at
every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - r47 (r46's build, at the project's own path)
     - clean clone
   * - global placement, first iteration
     - overflow 0.9569, HPWL 1.223363 m
     - overflow 0.9574, HPWL 1.225111 m
   * - detailed placement, HPWL
     - 3,308,955 um
     - 3,309,607 um
   * - after the tree, worst setup and hold (estimates)
     - -0.06 ns, 0.00 ns
     - -0.08 ns, -0.04 ns
   * - route stage, router's markers after its passes
     - 35,392, 14,938, 13,638, 437
     - 35,531, 14,735, 13,356, 473
   * - first post-route round, before repair (extracted)
     - setup -0.650, hold -0.017, TNS -4.867 ns
     - setup -0.580, hold -0.100, TNS -8.097 ns
   * - first round's last trim, on estimates
     - flops 2.217 to 2.863 ns
     - flops 2.287 to 2.857 ns
   * - second round, before repair (extracted)
     - setup -0.180, hold -0.152, TNS -0.565 ns
     - setup -0.368, hold -0.135, TNS -2.444 ns

Up to the second round the clean clone stays within the ranges that the
post-route rounds and the timing-eco stage repaired in r46 and r47, but
whether it ends with SIGNOFF PASS and every own check is not known: the
third round, the timing-eco stage, the finish stage, the views and
sign-off were not run on it.

A rebuild at the project's own path did reproduce: run r46, on a new
machine with an empty build folder, placed the design as r45 had.

What it means
-------------

Release 1.0's figures are reproduced exactly only from a checkout at the
path at which it was built (``/work/main``). From another path,
``make signoff`` builds a layout of the same netlist that differs a
little, and its figures and its verdict are those of a new run. Reading
the RTL by paths relative to the checkout would make the flow
independent of the path; it changes the synthesized netlist's numbering,
and with it every figure, so it was not done for this release.

Time by stage in the clean clone, at 14 threads (the first 80 minutes
beside the release run): synthesis 3 min, floorplan 2 min, global
placement 11 min, placement 4 min, tree 10 min, route stage 66 min, first
post-route round 95 min.
