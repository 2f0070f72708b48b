Run r50: irq behind the APB side, counts latched on send, capture reach margin
==============================================================================

Run r50 is the whole flow from synthesis on the RTL of commit 35b79bd,
with the flow at that commit. It was started with ``make signoff
NUM_CORES=14 SIGNOFF_FLAGS=--record``. Synthesis and every stage after it
ran again, because the RTL changed. That start was stopped in the timing
ECO (Clock skew in the timing ECO, below), and the run went on with
``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--release`` at commit 4d6e6ba,
which kept every stage up to the post-route repair. A ``--record`` run and
a second release run followed on the same database (Sign-off, below).

Cause, fix, result
------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
     - Before
     - r50
   * - ``STATUS`` and write decision as ``irq`` rises
     - ``ssb_apb`` samples ``BUSY`` and ``DONE`` in the first wait cycle,
       which takes their value from the end of the setup phase, and their
       synchronizers see the end of a search about two ``pclk`` edges
       after ``irq`` rose
     - ``irq`` is a ``clk`` flop in ``ssb_apb`` that rises only once a
       ``pclk`` flag (``DONE`` set and ``BUSY`` clear on the APB side) has
       crossed back through an ``ssb_sync``
     - bench run ``reset_core`` on the RTL of commit c08de42: the
       ``STATUS`` read returned 0x1 and the ``NCO_FREQ`` write ended with
       ``pslverr`` in 3 of 3 tries each
     - every read returns 0x2 (``DONE``), every write ends OKAY and reads
       back
   * - counts of a packet completed after ``ABORT`` and a new ``START``
     - ``ssb_ctrl`` cleared the sweep and DMRS counts on ``START``, and the
       result words took them live at beat 1's handshake
     - the three counts are latched on ``send`` with the packet
     - bench run ``commands``: ``SWEEP_CYCLES`` 0 and ``DMRS_CYCLES`` 0
       against 0x11008769 and 38,093 from the same search without the abort
     - the held packet reports 17 sweeps in 34,666 cycles and 38,093 DMRS
       cycles, those of its own search
   * - floorplan check of the placed design
     - ``flow/capture_reach.tcl`` moved only flops beyond the reach, and
       r48's global placement left ``u_wb1.rdata[50]`` 142.8 um from its
       pin, where legalization took it to 152.8 um
     - every flop beyond 110 um (40 um inside the reach) is moved to
       110 um, and the place stage runs ``make floorplan-check``
     - r49: FAIL, 152.8 um against 150 um
     - 85 flops moved after global placement; PASS at the place stage,
       149.0 um at most

The bench lines of the two new tests on the RTL of commit c08de42:

.. code-block:: text

   reset_core: try 0, irq 23.38 ns after a rising pclk edge: STATUS reads 00000001, wrong
   reset_core: try 1, irq 1.18 ns after a rising pclk edge: NCO_FREQ write of 00010001 ends with pslverr, reads back 00000000, wrong
   ERROR reset_core: accesses begun as irq rises see the search running: STATUS read wrong in 3 of 3 tries, NCO_FREQ write in 3 of 3
   ERROR commands: held packet moved after a new start: SWEEP_CYCLES 00000000 and DMRS_CYCLES 0, expected 11008769 and 38093 from the same search without the abort

and on the RTL of commit 35b79bd:

.. code-block:: text

   reset_core: try 0, irq 24.97 ns after a rising pclk edge: STATUS reads 00000002
   reset_core: try 1, irq 21.38 ns after a rising pclk edge: NCO_FREQ write of 00010001 ends OKAY, reads back 00010001
   commands: held packet reports its own work: 17 sweeps in 34666 cycles, DMRS work 38093 cycles

With the new tests the bench runs take 43 s in all (about 38 s before).
Mutants: 27 of 30 and 18 of 20 caught (``--only
lock,design,bench,mutants,coverage -j 6``); coverage 99.67% of lines and
98.68% of branches.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r50
   * - synthesis and floorplan
     - starting utilization 53.8% (1,061,326 um2 of synthesized cells)
   * - global placement
     - 512 capture flops, 85 beyond 110 um moved back to it
   * - placement
     - floorplan check PASS, every capture flop at most 149.0 um from its
       pin
   * - global route after its repair (estimates)
     - no overflow; TopMetal1 demand 7,428 of 115,548; setup -2.598 ns
       before the repair, -0.692 ns after it (r49: -2.117 and -0.933)
   * - route stage, router's markers after its four passes
     - 457 (437 on Metal2, 17 on Metal3, 3 on Metal5), 5 over macros
   * - first post-route round, before repair (extracted)
     - setup -0.619, hold -0.117, TNS -2.969 ns
   * - first round's repair and routing
     - 3,049 cells new, resized or moved, 1,997 nets unrouted; markers
       7,462, 4,752, 4,678, 404, 0; 0 after the antenna repairs (83 and 1
       diodes)
   * - second round, before repair (extracted)
     - setup -0.262, hold -0.287, TNS -0.600 ns
   * - second round's repair and routing
     - 1,327 cells, 1,284 nets unrouted; 0 markers after the antenna
       repair (7 diodes)
   * - third round, before repair (extracted)
     - setup -0.291, hold +0.031, TNS -0.543 ns
   * - third round's repair and routing
     - 12 cells, 14 nets unrouted; 0 markers after the antenna repair
       (1 diode)
   * - check of the repaired database
     - 0 of 87,913 nets open
   * - timing ECO, first pass (extracted)
     - setup -0.302 ns (``u_fft.u_butterfly.operand_i[15]``); clk sinks
       2.037 to 2.644 ns, skew 0.607 ns; 3 drivers sized up, 2 buffered,
       2 clock pads added, 1 trim pad removed (below)
   * - timing ECO, second pass (extracted)
     - no setup slack under 0.10 ns; clk sinks 2.037 to 2.621 ns, skew
       0.584 ns; nothing left to repair

Clock skew in the timing ECO
----------------------------

The stage first ran with the timing ECO of commit 35b79bd. Its first two
passes read the skew at 0.607 and 0.605 ns, against the specification's
0.6 ns, between the SRAM clock pin ``u_mb2.u_macro/A_CLK`` (2.037 ns,
which leads on purpose and is left alone) and 28 ``u_pss`` registers at
2.59 to 2.64 ns:

.. code-block:: text

   timing_eco: pass 1, extracted, clk sinks from 2.037 to 2.644 ns, skew 0.607 ns (u_mb2.u_macro/A_CLK to u_pss.select_odd[12]$_DFFE_PN0P_/CLK)
   timing_eco: pass 1, clock window 2.046 to 2.586 ns leaves 29 sinks outside
   timing_eco: u_pss.select_odd[12]$_DFFE_PN0P_/CLK               2.642 ns left: no pad of its own

Those registers hang on fine gates below the unit gate copy
``u_gate_pss.u_icg_copy_75``, whose drive buffer follows two trim pads in
series (``clock_trim_pad_3656`` and ``clock_trim_pad_3655``, one
``sg13g2_buf_1`` each). The clock step only took out a pad that drives the
late register alone, so it left them. The stage was stopped in its second
pass, and the clock step now walks up a late register's clock path to the
first trim pad that drives one load, and takes it out if every clock sink
behind it stays above the window's low end by a pad's 0.12 ns (commit
4d6e6ba). The stage then ran again from the post-route repair's database:

.. code-block:: text

   timing_eco: u_pss.slot_energy[140]$_DFFE_PN0P_/CLK             2.630 ns, pad clock_trim_pad_3655 (sg13g2_buf_1) removed
   timing_eco: pass 2, extracted, clk sinks from 2.037 to 2.621 ns, skew 0.584 ns (u_mb2.u_macro/A_CLK to u_comb.u_rotator_b.out_q[5]$_DFFE_PN0P_/CLK)

The latest registers are now 19 of ``u_comb.u_rotator_b`` at 2.61 to
2.62 ns, with no trim pad above them, so the skew stands 16 ps under its
limit.

.. image:: r50_final.png
   :width: 480

The final routed layout of r50.

Sign-off
--------

``signoff run signoff/iddingsite_ssb.toml --release`` on r50's GDS, started
by ``make signoff`` beside the own checks, gave:

.. code-block:: text

   FAIL  record       22 of 23 items passed, 0 s
           fail excepted_endpoints: 24408, recorded as 24238 (within 0.02)
   SIGNOFF FAIL iddingsite_ssb (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other check passed. Setup +0.149 ns (``u_ctrl.burst[1]`` to the gate
``_102004__copy_22``, slow corner, ``func``), hold +0.050 ns
(``u_pss.ring_i[115]`` to the scan input of ``u_pss.ring_i[163]``, fast
corner, both modes). Routing: 0 of 87,918 signal nets open, no violation,
no short. Static IR drop 0.055% on ``VDD`` (0.655 mV) and 0.060% on ``VSS``
(0.723 mV) at 65.89 mW. Cells 63,963 (buffers and ties aside). Mutants 27
of 30 and 18 of 20. The rtl check's equivalence rests on 20,000 random
cycles for 15 of its 39,570 compare points (``u_pss.energy``).

``runs/signoff.csv`` then held r49's figures, written by r49's
``--record`` run, and the release run compares with it. Its other 22
figures lay within 2%, but a count must match, and r50 has 170 more
excepted endpoints (the result-count latches and the ``irq`` flag add
crossing endpoints). The stopped first start was to have written r50's own
record.

On the same database, with no flow stage run again,
``signoff run signoff/iddingsite_ssb.toml --record`` at commit e73c6e3
wrote r50's figures to ``runs/signoff.csv`` and failed only on the pending
row that the record made void:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/excepted_endpoints: nothing fails under the pending row iddingsite_ssb:record:excepted_endpoints: remove the row
           note: 21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL iddingsite_ssb (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The row was removed (commit 339cc16), and ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--release`` at that commit kept every flow stage, wrote the
views again and gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1846 s
   PASS  rtl          7 of 7 items passed, 3068 s
           note: not a full proof: 15 of 39570 compare points rest on 20000 random cycles (u_pss.energy[11], u_pss.energy[12], u_pss.energy[13] and 12 more)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS iddingsite_ssb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals that of the first release run, and every own check
passed again with the same figures (below). ``make signoff`` exited 0.
r50's GDS and views are release 1.1.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan flush (``tests/netlist/scan_flush.py``)
     - PASS: chains of 1,498, 1,498, 1,498, 1,498, 1,491, 1,506, 1,498 and
       1,498 flops returned their pattern
   * - reset from unknown (``tests/netlist/xcheck.py``)
     - PASS: no unknown control output after 666 core and 227 ``pclk``
       cycles
   * - clock-gate test enables (``tests/netlist/gate_enable.py``)
     - PASS: all 4,534 clock gates have SCE on ``scan_en``
   * - clock tree (``make clock-report``, sign-off's capacitance scales)
     - PASS: slow, flops 2.048 to 2.621 ns, SRAM pins 2.037 to 2.424 ns,
       skew 0.584 ns; fast, flops 0.880 to 1.225 ns, SRAM pins 0.928 to
       0.983 ns, skew 0.345 ns
   * - load-state power (``scripts/power_states.py``, typical corner)
     - PASS: idle 13.2%, PSS-only 39.2% of the sweep's 56.872 mW of
       standard cells; 11,889 of 11,985 flops gated
   * - floorplan on the placed design (``make floorplan-check``)
     - PASS: every capture flop at most 149.0 um from its pin
   * - views read back (``make read-views``)
     - PASS at both corners; least slacks +0.258 ns slow
       (``m_axis_tready``) and +2.784 ns fast (``s_axis_tvalid``)
   * - SRAM pin hold (``scripts/sram_hold.py``)
     - at least +0.054 ns fast (``u_sb1.u_macro/A_DIN[36]``) and +0.156 ns
       slow (``u_sb1.u_macro/A_DIN[20]``)
   * - trunk current (``make trunk-current``)
     - PASS: at most 31% of the LEF's average limit (``clock_rib_2_up_0``,
       Metal1); the self-test's scaled copy fails

The first ``make signoff`` exited 1, on the sign-off run's record check,
and the second exited 0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r49
     - r50
   * - setup, hold (ns, sign-off)
     - +0.153, +0.052
     - +0.149, +0.050
   * - clock, slow: latest sink, skew (ns)
     - 2.522, 0.522
     - 2.621, 0.584
   * - farthest capture flop (um, placed)
     - 152.8
     - 149.0
   * - power ratios idle, PSS-only
     - 12.8%, 38.4%
     - 13.2%, 39.2%
   * - IR drop VDD, VSS
     - 0.047%, 0.048%
     - 0.055%, 0.060%
   * - cells (sign-off), cell area (um2)
     - 63,975, 1,566,118
     - 63,963, 1,567,134
