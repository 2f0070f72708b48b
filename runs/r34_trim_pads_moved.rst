r34: the trim's pads slower than it measured
============================================

This run took r30's routed database through the post-route repair of
commit ``f015ec3``: r30's trim, each corner's scaled SPEF, the clock slew
repair, ``sta::find_delays`` after each read, a buffer beside the driver
of each net still over the slew or capacitance limit, and three rounds.
It was stopped in its second round.

First round
-----------

.. code-block:: text

   eco: round 1, before repair
   worst slack max -0.290
   clock slew: pass 0, 77 nets over 0.215 ns (worst 0.358742), 10 drivers sized up, 53 gates split, 14 buffered, 0 left
   clock slew: pass 1, 0 nets over 0.215 ns (worst none), 0 drivers sized up, 0 gates split, 0 buffered, 0 left
   clock trim: round 1, flops from 1.884 to 2.813 ns, target 2.603 ns, sinks from 1.884 ns
   clock trim: round 1, groups, 102 pads removed, 2053 added
   clock trim: round 4, flops from 2.137 to 2.718 ns, target 2.603 ns, sinks from 2.137 ns
   eco: 10 nets over the slew or capacitance limit driven by a new buffer, 0 pins not found

The slew repair now converges in two passes. Extracted after the first
round's routing, the tree was not what the trim had left:

.. code-block:: text

   clock: flops from 2.374 to 4.241 ns, SRAM pins from 2.447 to 2.666 ns
   clock: insertion delay 4.241 ns (limit 2.7), skew 1.867 ns (limit 0.6)

and the second round began at setup -0.617 ns and hold -0.844 ns.

Diagnosis
---------

The latest register, ``u_pss.slot_energy[182]``, sits below six
``sg13g2_buf_1`` pads after its unit gate, and four of them stand 100 to
200 um apart, at 0.20 to 0.43 ns each. With the database on placement
estimates in a separate session the register reads 4.19 ns, close to the
extracted 4.24 ns, so the wires follow the cells' places. The pads therefore either moved after the trim or were measured without
their wires. The legalization after the repairs locked only the cells that
existed before the round, so every pad was free to move, and in r32 it
reported moves of up to 197 um.

Fix
---

Run r35 locked every cell that the clock steps had left (commit
``108f874``) and gave the same tree, so the pads had not moved. It found
the cause in the measurement instead (see its record).
