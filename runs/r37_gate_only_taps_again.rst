r37: pads after the gates, measured with estimates
==================================================

This run repeated r36 with r32's trim (branch commit ``d09252b``): every
pad ahead of a tap that drives clock gates alone is taken out in the
trim's first round, and each gate's group is brought to the target by
delay cells and buffers after the gate, where they are clocked only while
the gate is open. r32 had measured those pads with no wire (run r35); here
they carried their placement estimates.

The trim took 971 pads out and put 4,458 in, and did not settle in its six
rounds:

.. code-block:: text

   clock trim: round 0, flops from 2.262 to 3.293 ns, target 2.603 ns
   clock trim: round 0, taps, 971 pads removed, 0 added
   clock trim: round 2, groups, 136 pads removed, 3827 added
   clock trim: round 5, flops from 2.349 to 3.120 ns, target 2.603 ns
   clock trim: round 5, groups, 24 pads removed, 7 added

Routed and extracted with sign-off's slow scale, the first round's tree
read:

.. code-block:: text

   flops 10,928   1.966 to 2.866 ns, mean 2.363 ns
   SRAM pins      1.874 to 2.451 ns
   latest         u_capture.partial_a_high[1], behind an sg13g2_dlygate4sd3_1,
                  two sg13g2_dlygate4sd1_1 and an sg13g2_buf_1 after its unit gate

The chains of delay cells came out up to 0.3 ns off the trim's estimate
either way, so the skew (0.99 ns with the SRAM pins) was worse than r36's
0.78 ns. The run was stopped in its second round to free the machine for
the runs with the scan port buffers legalized (r39, r40); it would have
stopped in the final report as r36 did.

What this run decided
---------------------

- Moving the pads after the gates needs a second trim on extracted wires;
  r40 tries it with the three-round repair.
