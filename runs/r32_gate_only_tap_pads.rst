r32: every tap pad moved after the gates
========================================

In idle, r30's clock buffers and gates drew 12.5 mW by ``report_power``
per instance with the idle window's activity: the 274 tap buffers 4.7 mW
(3.5 mW of it in their nets), the 1,598 unit gate copies 2.7 mW, the 848
pads ahead of the taps 2.6 mW and the spine and ribs 1.9 mW. The pads after
the gates drew nothing. This run (commit ``72756a8``) moved the balancing
of every tap that drives clock gates alone behind those gates. The trim
took out all pads ahead of such a tap, and brought each gate's group to
the target by a chain after the gate (delay cells first, then
``sg13g2_buf_1``, and ``sg13g2_buf_2`` to drive more than two loads).
SRAM pads went after the SRAM's gate too.

Trim
----

.. code-block:: text

   clock trim: round 0, flops from 2.232 to 3.293 ns, target 2.603 ns, sinks from 1.988 ns
   clock trim: round 0, taps, 971 pads removed, 0 added
   clock trim: round 1, flops from 0.829 to 2.464 ns, target 2.603 ns, sinks from 0.829 ns
   clock trim: round 1, groups, 0 pads removed, 6417 added
   clock trim: round 2, groups, 0 pads removed, 2249 added
   clock trim: round 3, flops from 2.049 to 2.698 ns, target 2.603 ns, sinks from 2.049 ns
   clock trim: round 3, groups, 0 pads removed, 489 added

The 9,155 new cells were legalized up to 117 um from their loads, and
legalized again up to 197 um after the repairs. Extracted after the first
round's routing, the tree was far from what the trim had measured:

.. code-block:: text

   clock: flops from 2.436 to 4.731 ns, SRAM pins from 2.552 to 3.027 ns
   clock: insertion delay 4.731 ns (limit 2.7), skew 2.294 ns (limit 0.6)

On the latest path, the gate's first chain (``sg13g2_dlygate4sd3_1``,
``sg13g2_dlygate4sd1_1``, two ``sg13g2_buf_1`` and an ``sg13g2_buf_2``,
planned at 1.2 ns) takes 1.9 ns, and the next two rounds put three more
``sg13g2_buf_1`` ahead of it. Its cells stand 80 to 190 um apart. With the
whole database on placement estimates in a separate session, the same
register reads 4.45 ns, and a test chain of three ``sg13g2_buf_1`` made
by odb inside an incremental global route is estimated correctly, so the
estimator is not the cause. Where the trim's measurement went wrong has
not been found.

The second round began at setup -0.548 ns and hold -0.754 ns on 727
endpoints. The session stopped at its end, because ``flow/eco.tcl`` had
been edited while it ran and OpenROAD reads a script as it goes; the run
has no GDS.

What this run decided
---------------------

- The trim goes back to r30's steps: pads ahead of the late taps only, and
  ``sg13g2_buf_1`` pads after early gates.
- Moving the balancing behind the gates needs pads placed along their
  chain, not piled at the loads, and a trim that measures what routing
  will give.
- Scripts are never edited while a run uses them.
