Run r42: the design rebuilt with the S1 and S3 fixes
====================================================

Run r42 rebuilds the whole design from the RTL with the fixes of review
cases S1 and S3, the 6-bit lag products, the third review's deltas and 21
lanes (commit 8df5278), at the frozen outline, with the trim that brings
the early registers of a centred unit gate copy's group up to the target.
It ran ``make views`` from synthesis in one go with 14 threads (09:57 to
11:27), and then the whole sign-off run with ``--record`` and every own
check.

Outline and size
----------------

.. code-block:: text

   floorplan: die 2471.04 x 1651.86 um (fixed), core 2450.88 x 1629.18 um, starting utilization 53.7%

Synthesis gave 63,819 cells (63,244 at the freeze with 24 lanes). The final
database holds 87,404 instances besides fill:

.. list-table::
   :header-rows: 1

   * - Class
     - r40
     - r42
   * - placement repair buffers (``placeN``, ``fanoutN``)
     - 7,803
     - 7,877
   * - register gate copies
     - 3,374
     - 3,278
   * - enable buffers of the copies
     - 2,502
     - 2,514
   * - trim pads (``clock_trim_pad``, ``clock_sink_pad``, ``clock_tap_pad``)
     - 2,541
     - 4,352
   * - hold buffers
     - 1,628
     - 1,526
   * - port, rebuffer, wire and long-net buffers
     - 297
     - 404
   * - antenna diodes
     - 163
     - 180

The new trim step added about 1,800 pads, which brought the skew within
its limit (below). No class was removed in this run. The hold buffers
before SRAM pins stand in for the SRAM clock lead, which the skew limit
caps (run r40's record).

Clock tree
----------

Before the rebuild, the new trim step ran on a copy of r40's routed
database through the three repair rounds and an extraction: its flops came
out from 2.014 to 2.506 ns, a skew of 0.528 ns against r40's 0.648 ns. On
r42 itself, ``make clock-report`` on the final database with each corner's
scaled parasitics gave:

.. code-block:: text

   clock: corner slow, 11600 flops, 8 SRAM clock pins
   clock: flops from 2.196 to 2.669 ns, SRAM pins from 2.121 to 2.366 ns
   clock: insertion delay 2.669 ns (limit 2.7), skew 0.548 ns (limit 0.6)
   clock: PASS
   clock: corner fast, 11600 flops, 8 SRAM clock pins
   clock: insertion delay 1.252 ns (limit 2.7), skew 0.377 ns (limit 0.6)
   clock: PASS

The insertion delay leaves 31 ps at the slow corner, since the padded
registers now sit near the latest ones.

Sign-off
--------

``signoff run signoff/iddingsite_ssb.toml --record`` on r42's GDS:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 226 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sb1.u_macro/A_DOUT[42] 64.48 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_sb1.u_macro/A_DOUT[42] 64.48 fF (at most 64)
   SIGNOFF FAIL iddingsite_ssb (not signed off): 28 passed; failed: electrical

Every other check passed: setup +0.143 ns and hold +0.026 ns at every corner
in both modes, output setup +0.689 ns, routing with 0 of 87,800 nets open
and no violation, DRC, LVS, antennas, equivalence, the bench (16 items,
candidate figure 2,039.1 cycles, DMRS work 38,093 cycles), gate-level
simulation, mutants and coverage, and IR drop 0.063% on VDD and 0.051% on
VSS at 66.8 mW.

The one pin over is an SRAM data output. Global placement put its capture
flop ``u_sb1.rdata[42]`` at x = 815 um, 267 um from the pin at x = 548 um,
and the pin drives that wire. The plan puts every read capture flop at its
pin, but no step of the flow holds it there. The fix is to place the
capture flops at their pins before global placement, or to move them
there after it. Moving the far loads after routing (run r43) cleared the pin but broke
the clock tree and setup, so the fix takes a new run from placement, and
the row ``electrical`` in ``signoff/pending`` names the pin and its cause.

Own checks
----------

.. code-block:: text

   PASS gate_enable: all 4452 clock gates have SCE on scan_en
   PASS xcheck: no unknown control output after reset
   PASS scan_flush: chains 1491 1490 1491 1497 1487 1487 1491 1490
   idle / full candidate sweep: 12.8% (limit 15%) met
   PSS-only acquisition / full candidate sweep: 38.9% (limit 40%) met
   flops behind clock gates: 11836 of 11924, 99.3% (at least 90%) met

The PSS-only ratio rose from 33.8% to 38.9% with the wider delay line and
the larger candidate energies, and it now leaves 1.1 points to its limit.
``scripts/sram_hold.py`` reads sign-off's hold slack at the SRAM pins, at
least +0.044 ns at the fast corner (``u_wb0.u_macro/A_ADDR[7]``) and
+0.180 ns at the slow corner.

After the sign-off run, ``make read-views`` read r42's views back and
passed at both corners (smallest port slack +2.647 ns at the fast corner's
result outputs), and ``make floorplan-check`` passed on the placed design
(utilization 59.9% after placement).
