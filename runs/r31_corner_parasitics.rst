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

It ran two rounds (the flow's setting then), the finish stage and the
hand-off views, and its GDS had a whole sign-off run.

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

The second round began at setup -0.367 ns and hold -0.888 ns, put in 22
buffers and 198 hold buffers, and routed 557 nets again to no violation.
``scripts/spef_opens.py`` found none of 88,594 nets open. Renamed nets are
routed again in full, and one rib net took 19 antenna diodes.

Sign-off
--------

``signoff run signoff/iddingsite_ssb.toml -j 12 --record``, with r30's
pending rows:

.. code-block:: text

   PASS  antenna, parasitics, routing, lvs, drc, equiv, gatesim, mutants, power
   PASS  ir           drop/VDD 0.068 % (at most 3), drop/VSS 0.062 %
   OPEN  electrical   slew 15 pins (u_comb.u_rotator_a.out_i[14] D 2.903 ns,
                      limit 2.507); capacitance 3 pins (place16431/X 341.1 fF,
                      limit 300; u_sb0 A_DOUT[31] 72.86 fF, limit 64)
   FAIL  slack        nothing fails under the pending row iddingsite_ssb:slack: remove the row
   FAIL  clocks       nothing fails under the pending row iddingsite_ssb:clocks: remove the row
   SIGNOFF FAIL iddingsite_ssb (not signed off): 26 passed; failed: slack, clocks; open: electrical

Setup (+0.0025 ns) and hold (+0.0062 ns) are met at every corner in both
modes, and no clock pin exceeds the typical clock slew. The two rows were
removed from ``signoff/pending``, and the slack, clocks and electrical
checks were run again under the new rows
(``signoff run ... --only slack,clocks,electrical``):

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PARTIAL iddingsite_ssb (not signed off): 2 passed; open: electrical

 The long net at
``u_comb.u_rotator_a.out_i[14]`` is routed round an SRAM: 253 um from its
``sg13g2_xnor2_1`` driver on 241 fF of wire, which ``repair_design`` does
not see, since it buffers by the placement estimate.

Own checks
----------

.. code-block:: text

   PASS gate_enable: all 5461 clock gates have SCE on scan_en
   PASS xcheck: no unknown control output after reset
   PASS scan_flush: chains 1403 1404 1402 1406 1407 1397 1403 1403
   clock slow: flops 2.405 to 4.204 ns, SRAM pins 2.457 to 2.664 ns,
               insertion 4.204 ns (2.7), skew 1.800 ns (0.6), FAIL
   clock fast: flops 1.005 to 1.679 ns, insertion 1.679 ns, skew 0.674 ns, FAIL
   power (typical, mW)   cells   idle 13.058  PSS-only 27.305  sweep 64.518
   idle / sweep 20.2% (limit 15%) MISSED
   PSS-only / sweep 42.3% (limit 40%) MISSED

The clock figures take sign-off's capacitance scale at each corner
(``make clock-report``); measured the same way, r30's tree reaches 2.936
ns with 0.663 ns of skew at the slow corner (1.266 and 0.291 ns fast). The
tree lost the trim's balance because, with two corners loaded, ``read_spef
-corner`` clears the placement estimates of every net that the SPEF does
not hold. The trim's new pads and every renamed net therefore carried no
wire when the trim measured them (run r35 showed it: one register read
2.65 ns in the trim and 4.19 ns with the estimates made again).

What this run decided
---------------------

- The repair reads each corner's scaled SPEF, and sign-off then finds
  setup, hold and clock slew met: this is the flow's repair from now on.
- The clock tree's balance and the slews that the repair reads need the
  fixes that ``doc/physical.rst`` lists under known faults.
