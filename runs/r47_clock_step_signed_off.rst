Run r47: clock step on the extraction, signed off
==================================================

Run r47 is r46's build with the timing-eco stage run again, now with its
clock step (commit ae0e463), and everything after it: the finish stage,
the views, the whole sign-off run and every own check, all from
``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` with the flow at
commit 91b3ea9 and the RTL at commit 8df5278. The stages up to the
post-route repair had the same inputs as in r46 and were taken from r46's
build; the timing-eco stage started again from r46's repaired database
(``5_4_repaired.odb``), because its script had changed.

r47's GDS has SIGNOFF PASS, and every own check passes on it.

Cause, fix, result
------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
     - r46
     - r47
   * - clock insertion delay and skew at the slow corner
     - the post-route trim measured its last pads on placement estimates;
       once routed, 6 registers of the PSS correlator stood under 1.9 ns
       and 4 over 2.55 ns
     - the timing-eco stage measures every ``clk`` sink on its own
       extraction, puts a window of 0.54 ns with its top at most 2.60 ns,
       takes out the single trim pad of each register above it and gives
       each register below it ``sg13g2_buf_1`` pads of its own
     - 1.878 to 2.734 ns, skew 0.856 ns (limits 2.7 and 0.6 ns)
     - flops 2.001 to 2.537 ns, SRAM pins 1.966 to 2.353 ns, skew
       0.571 ns
   * - hold after the clock step
     - the four registers that lost a pad now launch earlier
     - the stage's hold repair at the fast corner, where a change brings
       hold under 0.01 ns (one ``sg13g2_dlygate4sd3_1``, ``hold23474``)
     - +0.050 ns
     - +0.032 ns (``u_pss.select_odd[20]`` to the scan input of
       ``u_pss.slot_energy[362]``, fast corner)

The setup repair of the same pass made the same 8 changes as in r46
(3 drivers sized up, 5 buffered) on the same paths, and the finish stage
and sign-off read setup +0.100 ns again.

Timing-eco stage
----------------

The first pass, on the extraction of r46's repaired database
(``5_5_timing_1.log``):

.. code-block:: text

   timing_eco: pass 1, extracted, clk sinks from 1.878 to 2.735 ns, skew 0.856 ns (u_pss.slot_energy[384]$_DFFE_PN0P_/CLK to u_pss.slot_energy[168]$_DFFE_PN0P_/CLK)
   timing_eco: pass 1, clock window 2.000 to 2.540 ns leaves 25 sinks outside
   timing_eco: u_mb2.u_macro/A_CLK                                1.966 ns left: SRAM clock pin
   timing_eco: u_mb3.u_macro/A_CLK                                1.982 ns left: SRAM clock pin
   timing_eco: u_pss.slot_energy[384]$_DFFE_PN0P_/CLK             1.878 ns, 2 pads added (clock_trim_pad_100000, clock_trim_pad_100001)
   timing_eco: u_pss.slot_energy[176]$_DFFE_PN0P_/CLK             1.879 ns, 2 pads added (clock_trim_pad_100002, clock_trim_pad_100003)
   ... (17 more registers from 1.883 to 1.999 ns, one pad each)
   timing_eco: u_pss.select_odd[20]$_DFFE_PN0P_/CLK               2.555 ns, pad clock_trim_pad_3620 (sg13g2_buf_1) removed
   timing_eco: u_pss.slot_energy[97]$_DFFE_PN0P_/CLK              2.586 ns, pad clock_trim_pad_3623 (sg13g2_buf_1) removed
   timing_eco: u_pss.slot_energy[116]$_DFFE_PN0P_/CLK             2.630 ns, pad clock_trim_pad_3618 (sg13g2_buf_1) removed
   timing_eco: u_pss.slot_energy[168]$_DFFE_PN0P_/CLK             2.735 ns, pad clock_trim_pad_3621 (sg13g2_buf_1) removed
   timing_eco: pass 1, 4 clock pads removed, 21 added
   timing_eco: pass 1, 3 drivers sized up, 5 buffered, 0 left
   timing_eco: pass 1, repaired, changed nets estimated, clk sinks from 1.966 to 2.540 ns, skew 0.573 ns (u_mb2.u_macro/A_CLK to u_pss.slot_energy[388]$_DFFE_PN0P_/CLK)
   max displacement          133.4 u
   timing_eco: pass 1, 30 cells new, resized or moved, 31 nets unrouted
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The second pass, on the extraction of the first pass's result:

.. code-block:: text

   worst slack max 0.100
   worst slack min 0.032
   timing_eco: pass 2, extracted, clk sinks from 1.966 to 2.537 ns, skew 0.571 ns (u_mb2.u_macro/A_CLK to u_pss.slot_energy[388]$_DFFE_PN0P_/CLK)
   timing_eco: pass 2, every setup slack at least 0.10 ns and the clock within its limits by 0.03 and 0.02 ns, nothing repaired

The stage at 14 threads gave the figures of the scratch run at 8 threads
recorded with r46. The 133.4 um displacement of the first pass was traced
by comparing the places of every cell in the stage's input and its first
pass's output (an OpenROAD script run once, not part of the flow): of the
cells that both hold, only two moved, ``place14624`` (resized to
``sg13g2_buf_16``) by 12.3 um and ``place19171`` by 1.44 um, so the
133.4 um is the distance of one of the 27 new cells (21 pads, 5 setup
buffers and one hold buffer) from the place at which its repair had put
it before legalization. Which of the 27 it was is not known, because the
repair's places before legalization were not written. Every net that the
first pass touched was routed again without violation, and its
extraction met setup and the clock.

Own checks on the final database
--------------------------------

.. code-block:: text

   PASS gate_enable: all 4489 clock gates have SCE on scan_en
   PASS xcheck: no unknown control output after reset
   PASS scan_flush: chains 1491 1490 1491 1497 1487 1487 1491 1490
   clock: corner slow, 11600 flops, 8 SRAM clock pins
   clock: flops from 2.001 to 2.537 ns, SRAM pins from 1.966 to 2.353 ns
   clock: SRAM lead on the mean flop arrival 0.138 ns
   clock: insertion delay 2.537 ns (limit 2.7), skew 0.571 ns (limit 0.6)
   clock: PASS
   clock: corner fast, 11600 flops, 8 SRAM clock pins
   clock: flops from 0.868 to 1.143 ns, SRAM pins from 0.858 to 1.000 ns
   clock: SRAM lead on the mean flop arrival 0.076 ns
   clock: insertion delay 1.143 ns (limit 2.7), skew 0.286 ns (limit 0.6)
   clock: PASS
   idle / full candidate sweep: 13.1% (limit 15%) met
   PSS-only acquisition / full candidate sweep: 38.7% (limit 40%) met
   flops behind clock gates: 11836 of 11924, 99.3% (at least 90%) met
   check: PASS, every floorplan target met (capture flops at most 149.9 um from their pins)
   read_views: PASS corner slow
   read_views: PASS corner fast

Power at the typical corner with the workload's activity (mW):

.. code-block:: text

   state                   internal  switching   leakage     cells     clock    macros
   PSS-only acquisition      14.247      7.791    0.0198    22.058    15.845     0.026
   full candidate sweep      36.673     20.282    0.0201    56.975    29.890     8.832
   idle                       3.930      3.501    0.0202     7.451     7.041     0.003

Views read back (``make read-views``), least slack of each port group
against its budget, with the budget tightened by the spread of the
model's clock tree path. At the slow corner:

.. code-block:: text

   read_views: clock tree path at clk: 1.87276 to 2.41666 ns (model, rising)
   read_views: clock tree path at pclk: 0.83927 to 1.17614 ns (model, rising)
   read_views: sample in on clk, 34 timed: worst setup 1.505 ns at s_axis_tlast, budget 3.80 ns, slack 0.417 ns met
   read_views: result in on clk, 1 timed: worst setup 1.747 ns at m_axis_tready, budget 3.80 ns, slack 0.237 ns met
   read_views: result out on clk, 66 timed: worst clock-to-output at 0.010 pF 5.237 ns at m_axis_tdata[23], budget 4.30 ns, slack 0.596 ns met
   read_views: PASS corner slow

At the fast corner:

.. code-block:: text

   read_views: clock tree path at clk: 0.81675 to 1.08867 ns (model, rising)
   read_views: clock tree path at pclk: 0.35436 to 0.50183 ns (model, rising)
   read_views: PASS corner fast

``scripts/sram_hold.py`` on the sign-off run's reports:

.. code-block:: text

   sram hold: func fast_1p32V_m40C
     A_DIN   512 pins, worst hold slack   0.059 ns at u_mb2.u_macro/A_DIN[20] from u_comb.mb2_wdata[20]$_DFFE_PN0P_/Q
     A_ADDR   70 pins, worst hold slack   0.062 ns at u_sb0.u_macro/A_ADDR[5] from u_capture.sb_addr[5]$_DFFE_PN0P_/Q
     A_BM    128 pins, worst hold slack   0.077 ns at u_wb1.u_macro/A_BM[33] from u_fft.wb1_wmask[62]$_DFFE_PN0P_/Q
     A_MEN     8 pins, worst hold slack   0.114 ns at u_mb0.u_macro/A_MEN from u_comb.mb0_en$_DFF_PN0_/Q
   sram hold: func slow_1p08V_125C
     A_DIN   512 pins, worst hold slack   0.050 ns at u_wb0.u_macro/A_DIN[44] from u_fft.wb0_wdata[44]$_DFFE_PN0P_/Q
     A_ADDR   70 pins, worst hold slack   0.296 ns at u_mb0.u_macro/A_ADDR[5] from u_comb.mb0_addr[5]$_DFFE_PN0P_/Q

``make trunk-current``: worst trunk wire 34% of the LEF's average limit
(``clock_rib_3_up_0``, 0.350 pF, 0.054 mA on Metal1); its self-test
failed on 124 wires or cuts as it must.

Instance growth
---------------

``scripts/growth_classes.py`` on the final database:

.. code-block:: text

   growth: 86785 instances besides macros and fill (344768 fill and decap cells)
   growth:  65407  synthesized logic, flops, ties, clock gates and scan
   growth:    422  trunk, rib, tap and clock tree buffers
   growth:   3875  trim pads
   growth:   1477  unit gate copies and their drive buffers
   growth:   3275  register gate copies
   growth:   2489  enable buffers of the gate copies
   growth:   7901  placement repair buffers
   growth:   1497  hold buffers
   growth:     53  setup rebuffers
   growth:    192  port buffers
   growth:      8  post-route drive buffers
   growth:      5  buffers of the setup repair on the extraction
   growth:    182  antenna diodes
   growth:      2  scan lockup latches and ties

Against r46: 17 more trim pads (21 added, 4 removed) and one more hold
buffer.

Sign-off
--------

``signoff run signoff/iddingsite_ssb.toml --record``, called by
``make signoff``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   figures: power_mw=65.999 setup_slack_ns=0.10028 hold_slack_ns=0.031788 wire_length_um=4.5593e+06 synth_cells=63819 cell_area_um2=1.5544e+06
   SIGNOFF PASS iddingsite_ssb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff exit 0

Setup +0.100 ns (``u_fft.table_phase[9]`` to ``u_fft.table_far[2]``,
slow corner) and hold +0.032 ns (fast corner) in both modes; hold at the
slow corner +0.050 ns, at the SRAM data pin ``u_wb0.u_macro/A_DIN[44]``.
Routing: 0 of 87,187 signal nets open, no violation, no short. Static IR
drop 0.085% on VDD (1.02 mV) and 0.094% on VSS (1.13 mV) at 66.0 mW.
The rtl check's equivalence rests on 20,000 random cycles for 15 of its
39,387 compare points (``u_pss.energy``), as the run's note says.

Release run
-----------

``signoff run signoff/iddingsite_ssb.toml --release -j 8`` on the same
GDS and views, with ``runs/signoff.csv`` as the record run above wrote it
(commit e646284):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1835 s
   PASS  lvs          11 of 11 items passed, 2396 s
   PASS  drc          3 of 3 items passed, 3294 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 4717 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS iddingsite_ssb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in the record run; the run took 79 minutes
beside a flow run at 14 threads.

State
-----

r47 is the first GDS with the fixes of review cases S1 and S3 that passes
sign-off and every own check, and the release run. It is release 1.0.

.. image:: r47_final.png
   :width: 480
