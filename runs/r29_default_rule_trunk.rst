r29: trunk routed at the default rule, delay-cell pads, tap-first trim
======================================================================

This run rebuilt the design from synthesis (the build folder had not
survived) at 14 threads in every stage, with three changes against r28:

- the trunk's spine and rib nets lose their wide rule just before detailed
  routing (``flow/pre_detail_route.tcl``);
- the tree's pads are delay cells (``sg13g2_dlygate4sd3_1``,
  ``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_1``), a tap's chain ahead of its
  buffer, in place of ``sg13g2_buf_4`` pads;
- the trim after routing first brings each tap to a common target by the
  pads ahead of its buffer, then centres the groups below.

Its GDS had a whole sign-off run. Synthesis, floorplan and placement are
r28's in content; the scan chains are stitched as in r28.

Tree
----

A first trial of the delay-cell pads, with the pads' delays guessed from a
chain of like cells (0.55, 0.19 and 0.086 ns), overshot the taps to 3.227
ns; on that tree the pads measured 0.607 ns (``sg13g2_dlygate4sd3_1``),
0.237 ns (``sg13g2_dlygate4sd1_1``) and 0.164 ns (``sg13g2_buf_1``) at the
median, and the ``sg13g2_buf_4`` that drove each tap's group 0.236 ns.
With those figures, a tap's chain ahead of its buffer, and each round
aiming at 90% of what is missing, the tree came out:

.. code-block:: text

   clock trunk: tap arrivals 0.833 to 2.850 ns, target 2.850 ns
   clock trunk: tap arrivals 2.517 to 2.848 ns, target 2.850 ns
   clock trunk: tap arrivals 2.741 to 2.882 ns, target 2.850 ns
   clock trunk: sink arrivals 2.478 to 2.882 ns, target 2.850 ns
   clock trunk: sink arrivals 2.787 to 2.931 ns, target 2.850 ns
   clock trunk: 2762 pad buffers

179, 282 and 2,301 cells of the three kinds. Setup after the tree -0.00
ns, hold +0.00 ns, with 704 hold buffers. ``scripts/power_states.py`` on
this tree (placement estimates) gave idle 28.9% and PSS-only acquisition
45.7% of the sweep's 60.74 mW. By ``report_power`` per instance in the idle
window, the pads took 7.6 mW (the ``sg13g2_buf_1`` 5.4 mW, 4.1 of it in
the sinks' chains), the 273 tap buffers 4.2 mW, the clock pins of the
5,124 gate copies 3.1 mW and the spine and ribs 2.1 mW, of 17.5 mW.

Routing
-------

Global routing: no overflow, 5.99 m; repair from the global route's
parasitics to +0.001 ns (50 buffers, 81 hold buffers); antennas 169 to 0
(184 jumpers, 78 diodes). Detailed routing, four passes in about 25
minutes: 34,663, 15,043, 13,646 and 447 violations.

Post-route repair
-----------------

Extracted before repair: setup +0.148 ns, hold -0.057 ns. The extracted
tree had the near taps' registers, behind up to six pads, at up to 3.318
ns and the far taps' from 2.139 ns: the pads ahead of the near taps came
out slower than the estimate. The trim, with its target at the lowest
arrival that every tap can reach (2.377 ns):

.. code-block:: text

   clock trim: round 0, flops from 2.139 to 3.318 ns, target 2.377 ns, sinks from 1.905 ns
   clock trim: round 0, taps, 249 pads removed, 0 added
   clock trim: round 2, groups, 237 pads removed, 948 added
   clock trim: round 5, flops from 2.246 to 2.577 ns, target 2.377 ns, sinks from 2.073 ns

Ten scan ports were buffered; repair put 8 buffers on 10 nets, found no
setup violation and put in 180 hold buffers; 1,408 cells were new,
resized or moved and 1,304 nets were routed again (nine passes to 0
violations), then two antenna passes (49 and 7 diodes) each routed to 0.
One net stayed over the antenna ratio. The open-net check found every net
whole:

.. code-block:: text

   spef_opens: 86203 nets, 0 open

Sign-off
--------

``signoff run signoff/iddingsite_ssb.toml -j 7 --record``:

.. code-block:: text

   FAIL  parasitics   3 of 4 items passed   (only the stale pending row)
   OPEN  electrical   slew 7 pins (2.668 ns, limit 2.507), capacitance 9
                      pins (u_wb0.rdata[13] Q 345.3 fF, limit 300)
   OPEN  slack        setup -0.225 ns, 9 endpoints, TNS -0.936 (slow, func);
                      hold -0.209 slow (17), -0.142 typical (19), -0.132 fast (34)
   FAIL  antenna      1 net: cfg_pss_shift[4], ratio 249.69 (at most 200)
   OPEN  clocks       clock slew 208 ps (limit 150) at the typical corner,
                      43 of 11226 clock pins
   FAIL  routing      6 of 7 items passed   (only the stale pending row)
   FAIL  lvs          11 of 12 items passed (only the stale pending row)
   FAIL  drc          3 of 4 items passed   (only the stale pending row)
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL iddingsite_ssb (not signed off): 21 passed; failed: routing,
   antenna, drc, lvs, parasitics; open: slack, clocks, electrical

Routing, LVS, DRC (main decks) and parasitics pass on the layout itself:
they fail only because their r27 rows were still in ``signoff/pending``,
and those rows are now removed. The antenna net was then listed, and a
run of that check alone (``--only antenna``) gave OPEN under its row.

Own checks on the final netlist and the flow's SPEF
---------------------------------------------------

.. code-block:: text

   PASS gate_enable, PASS xcheck
   scan_flush: every chain returned its pattern; chains 1404 1404 1404
               1419 1409 1405 1404 1376, spread 43 (limit 28): FAIL
   clock slow: flops 2.035 to 2.974 ns, SRAM pins 2.022 to 2.323 ns,
               insertion 2.974 ns (2.7), skew 0.952 ns (0.6), FAIL
   clock fast: insertion 1.378 ns, skew 0.485 ns, PASS
   power (typical, mW)   cells   idle 18.423  PSS-only 28.564  sweep 61.560
   idle / sweep 29.9% (limit 15%) MISSED
   PSS-only / sweep 46.4% (limit 40%) MISSED

The latest flop, ``u_pss.slot_freq[83]``, sits behind three trim pads
(``sg13g2_buf_1``) that the trim put at the tap and measured at 0.12 ns
each; legalized up to 100 um apart in the crowd round the tap, they came
out at 0.23 to 0.28 ns once routed. The hold misses at SCD pins lie on
such late registers. The scan chains were filled one by one up to an
equal share, so the last chain took what was left.

What this run decided
---------------------

- The trunk at the default rule routes whole: routing, LVS, DRC and
  parasitics pass.
- The trim's pads must be measured where they are legalized, and placed by
  their loads.
- Pads ahead of the gates keep the idle power near 30%: the sinks' chains
  go after their gates in the next run, and the chains need splitting at
  the unit boundary nearest each share.
