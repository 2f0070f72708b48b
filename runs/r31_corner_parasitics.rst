r31: repair against each corner's parasitics
=============================================

This run repeated r30's post-route repair on r30's routed database with
three changes (commit ``6e486f8``):

- ``flow/extract.tcl`` writes a copy of its SPEF for each repair corner,
  with the capacitance scaled as sign-off scales it (slow 1.12, fast
  0.88), and ``flow/eco.tcl`` reads them with ``read_spef -corner``;
- ``flow/clock_slew.tcl`` sizes up clock buffers and splits clock gates
  whose nets exceed 0.215 ns of slew at the slow corner, which stands for
  sign-off's 150 ps at the typical corner;
- a net whose pins change is renamed, so that it keeps its placement
  estimate when the SPEF is read again.

It was stopped in its second round, so it has no GDS and no sign-off run.

Corner parasitics
-----------------

With the scaled copies, the first round reads the setup slack that
sign-off read on r30's GDS, where the flow's own SPEF had read +0.243 ns:

.. code-block:: text

   eco: round 1, before repair
   worst slack max -0.290
   worst slack min -0.204
   tns max -2.822

The ratio of 1.51 to 1.64 between slow and typical clock slew, and the
bound of 0.215 ns, come from r30's 5,700 clock nets with sign-off's SPEF
of each corner. Every net over 150 ps at the typical corner was over
0.238 ns at the slow one.

Stale slews
-----------

The slew repair did not converge. Its first call found 77 nets and fixed
them, and the next passes still found 13 and 23. In the second round it
sized 61, 42 and 42 drivers in three passes, up to ``sg13g2_buf_8``, and
the same nets read the same slew after each pass (``clock_trim_pad_183``:
0.2989 ns as ``sg13g2_buf_1`` and as ``sg13g2_buf_8``). The database of
the second round, loaded alone, showed why. After the edits, the placement
estimate and a new ``read_spef``, a pin's ``slew_max`` property kept the
value from before the edits, unless some pin had been queried in between.
``sta::delays_invalid`` did not help, and ``sta::find_delays`` after each
read did: the passes then found 68, 2 and 1 nets. ``eco_read_spef`` now
ends with ``sta::find_delays``.

The second round also began with hold at -0.888 ns and 19 antenna diodes
on one rib net, since renamed nets are routed again in full.

What this run decided
---------------------

- The repair reads each corner's scaled SPEF from now on.
- Slews and arrivals are read only after ``sta::find_delays``.
