r02: placement after the area rework
====================================

This run took the RTL of commit ``5967079`` through placement with timing
repair right after placement. The lanes, the rotators and the PSS
correlator had been reworked for area, the FFT pipelined, and every unit
given a reset release flop of its own. The flow ran in a separate checkout
of that commit with 8 threads.

.. image:: r02_placed.png
   :width: 600

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - synthesized cells
     - 83,403
     - 62,900
   * - flops
     - 11,218
     - 10,959
   * - clock gates
     - 214
     - 219
   * - standard-cell area after synthesis (um2)
     - 1,232,751
     - 1,012,011
   * - die (um)
     - 2587.68 x 1731.24
     - 2462.88 x 1644.30
   * - placed cells
     - 96,224
     - 73,368

.. list-table:: Placed cells by unit (``scripts/count_placed.py``)
   :header-rows: 1

   * - Unit
     - r01
     - r02
   * - lane array
     - 36,010
     - 24,443
   * - PSS correlator
     - 15,280
     - 13,080
   * - metric combiner and rotators
     - 17,529
     - 10,100
   * - FFT
     - 10,274
     - 9,557
   * - capture
     - 4,587
     - 4,895
   * - ranking
     - 3,542
     - 3,111
   * - SRAM wrappers, control, APB and the rest
     - 9,002
     - 8,182

Timing
------

Repair after placement started from -5.89 ns (2,589 failing endpoints) and
ended here, at the slow corner with ideal clocks:

.. code-block:: text

   constraints: every name matches and every endpoint is constrained
   worst slack max -1.35
   tns max -320.25
   worst slack min -0.69

Both modes passed the constraint check. ``shift`` has 11.65 ns of setup
slack. The hold figure is from ideal clocks and is repaired after the
clock tree.

.. list-table:: Worst endpoints by unit in ``func``
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ns)
   * - lanes (accumulators)
     - 321
     - -1.35
   * - PSS correlator (energy, products, CORDIC)
     - 81
     - -1.00
   * - capture (products, sine lookup, rotated sums)
     - 42
     - -1.00
   * - combiner (saturating write-back)
     - 113
     - -0.94
   * - ranking (magnitude)
     - 20
     - -0.88
   * - control (``gap_active``)
     - 2
     - -0.71
   * - FFT (butterfly operands)
     - 23
     - -0.68

A unit placed alone with ``scripts/unit_timing.sh`` loses 1 to 1.4 ns here.
The FFT operand path shows why: the read data flops sit at WB1's pins, and
an ``o21ai_1`` drives 70 fF of wire to the operand registers in the FFT
channel at a slew of 1.03 ns. The control path crosses the middle column
through a ``nor2b_1`` with a slew of 1.93 ns, which the repair left alone.

Decisions
---------

* Every unit is brought to about 1 ns of slack alone, so that the block
  keeps its wires. The combiner and ranking were at +1.5 ns alone after
  commit ``7bd73ac``, which this run does not include, and the lanes,
  PSS correlator and capture are next.
* LANES stays at 24. At 16 lanes the candidate takes about 2,400 cycles,
  against the goal of 2,050, and the lanes would save about 6,000 of the
  73,000 placed cells, so the design stays about twice its planned size
  either way.

Trial clock tree
----------------

``make cts`` built the stock tree on this placement (at most 8 sinks a
cluster, buffers every 100 um) and repaired timing against the rebuilt
port delays, which took 715 s. ``scripts/clock_tree.tcl`` then measured the
rising arrival at every ``clk`` flop and SRAM clock pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops (ns)
     - SRAM clock pins (ns)
     - Insertion delay (ns)
     - Skew (ns)
   * - slow
     - 3.625 to 4.340
     - 3.864 to 4.139
     - 4.340 (limit 2.7)
     - 0.715 (limit 0.6)
   * - fast
     - 1.905 to 2.199
     - 1.971 to 2.088
     - 2.199
     - 0.294

The stock tree misses both limits at the slow corner, and the SRAM clocks
do not lead their registers (they arrive 0.10 ns after the mean flop at
the slow corner, where the plan wants 0.4 ns before it). The latest flops
are in the capture channel, nearest the clock pin, so the delay comes from
the depth of the tree and its two levels of clock gates, not from the
distance. After the tree and its repair the setup WNS was -1.78 ns (TNS
-672 ns) and the hold WNS +0.03 ns.

The spoiled copy of the check, with one lane flop clocked through four
delay cells, fails with 1.083 ns of skew at the fast corner.
