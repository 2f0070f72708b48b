r35: placement estimates cleared by the corner SPEF
===================================================

This run repeated r34 with the repair's legalization locking every cell
that the clock steps had left (commit ``108f874``). The tree after the
first round was unchanged (flops from 2.369 to 4.239 ns at the slow
corner), so the pads had not moved after the trim.

The first round's steps were run again in a session of their own on the
same database, with both corners, and the pads of the latest register
(``u_pss.slot_energy[182]``) printed after the trim, after estimating the
parasitics again, and after reading the SPEF again:

.. code-block:: text

   after the trim        clock_trim_pad_181_net  wire 0.0000 pF   register 2.654 ns
   estimated again       clock_trim_pad_181_net  wire 0.0361 pF   register 4.194 ns
   SPEF read again       clock_trim_pad_181_net  wire 0.0000 pF   register 2.654 ns

With both corners loaded, ``read_spef -corner`` clears the placement
estimate of every net that the SPEF does not hold. The trim's pads sat
where it had placed them, 100 to 200 um apart, but it measured their nets
with no wire. With one corner and ``read_spef`` alone, the estimates
stay, so r30's trim was not affected this way.

The second round stopped at its start: the buffers beside the drivers of
long nets took the names that the first round had used (ODB-0440). Run
again alone with unique names, the second round stopped in setup repair
with GRT-0703 (no routed segment at a pin), so that step needs another
look before it joins the flow.

What this run decided
---------------------

- The trim, the slew repair and the resizer need the placement estimates
  of new and renamed nets restored after each corner's SPEF is read.
- The flow keeps r31's repair, which finished and closed setup, hold and
  clock slew at sign-off, until those fixes have run to a GDS.
