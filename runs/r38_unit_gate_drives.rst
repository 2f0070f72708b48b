r38: fewer unit gate copies, each with a buffer after it
========================================================

In the designed tree, each unit gate is copied among its register gates,
and every copy hangs on a tap buffer of the trunk, so that its clock pin
switches in every load state. In r30's idle window (``report_power`` per
instance with the idle activity) the 1,592 copies drew 2.74 mW inside the
cells, and their clock pins loaded the 274 taps, which drew 4.75 mW, of
the 12.5 mW that the clock buffers and gates took.

This run (branch commit on r37's trim) let a unit gate copy take up to 8
register gates within 100 um, in place of 3 within 50 um, and drive them
through an ``sg13g2_buf_4`` beside it, which is clocked only while the
gate is open. The tree step reported:

.. code-block:: text

                          r31 (3 in 50 um)   r38 (8 in 100 um)
   unit gate copies       1,592              719
   buffers after copies   -                  533
   sinks on clk           1,862              989
   taps                   274                174
   pads in the trunk      2,391              1,464
   setup after the tree   -0.01 ns           +0.01 ns

The run went through routing, and was stopped in the post-route repair's
first round, which had the scan port buffer fault of r36. Its routed
database was kept and repaired again as r40.
