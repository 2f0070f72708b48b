Iddingsite-SSB design review
============================

The plan was reviewed against the requirements alone, for faults in normal
operation, at limits, on errors and at mode changes, and against its budgets.
Each row gives the failing case, its severity, the fix taken (or the reason
for none) and the test or run that covers it. Bench runs are named as in the
verification guide, and flow runs as in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Seven FFT stage changes on single-port banks and the last write-back
       bring a candidate to at least 2,062 cycles against 2,050.
     - serious
     - The next candidate's first stage (symbol buffer into WB0) runs while
       the lanes read WB1, which brings a candidate near 1,925 cycles. The
       plan also fed the first lane pass from the last stage. That is not
       built, because the last stage leaves the bins in bit-reversed order
       and the overlap alone meets the budget.
     - bench run ``workload`` (``FIGURE candidate_cycles``), goal
       ``bench_candidate_cycles``
   * - R2
     - A radix-2 last stage writes bins ``k`` and ``k + 128`` as one word,
       and no such pair lies in the SSS band, so lanes would get one RE a
       cycle.
     - serious
     - The last stage writes each RE into half a word by the write mask, two
       REs a word. DMRS butterflies with two REs take two cycles.
     - FFT unit test against the model's RE lists, bench run ``workload``
   * - R3
     - The lag-one differential phase has about 8.8 kHz rms error at 10 dB
       SNR, and the SSS sum loses 3.9 dB at 7.5 kHz.
     - serious
     - The error at 10 dB stays, because the differential estimate is the
       only frequency step that the requirements give, and the
       specification states it (about 8 kHz rms on an even and 20 kHz on an
       odd start) as a known limit. Without noise, products clamped at 7
       gave up to 26 kHz. At 6 bits and a stated ``PSS_SHIFT`` rule the
       error is at most 3.5 kHz.
     - bench run ``freq_offset``, model test
       ``test_coarse_frequency_noise_free``
   * - R4
     - The DMRS seed takes a 3-bit index, so at L_max 8 both half-frames of
       an SSB index give one sequence.
     - serious
     - Sixteen hypotheses are kept. Equal sequences tie, the lower index
       wins, and ``hf_unresolved`` is set for L_max 8.
     - bench runs ``workload`` (L_max 8) and ``lmax4``
   * - R5
     - A Doppler of 10 ppm moves the timing by 0.77 samples per 20 ms, so a
       held timing loses most of the SSS sum by the second track burst.
     - serious
     - The correlator runs on the locked root in track bursts, and the
       timing follows its peak within 8 samples.
     - bench run ``workload`` (timing drift of one sample a burst)
   * - R6
     - Six drift bins lose 13.6 dB over 16 bursts, and DMRS results were
       added without rotation.
     - serious
     - A search has at most four bursts (1.5 dB worst loss). DMRS results
       are turned by the leading drift bin.
     - bench run ``workload`` (phase step between two bins)
   * - R7
     - The DMRS words mix two cells when the leader changes between bursts.
     - serious
     - The DMRS words are rewritten whenever the leading hypothesis or
       drift bin changes.
     - bench run ``leader_change``
   * - R8
     - A start write completes 30 ns after ``rst_n`` falls, and the start is
       lost in the held synchronizer.
     - serious
     - A third synchronizer brings ``rst_n`` into ``pclk``. While it is
       asserted, commands end with ``pslverr`` and busy and done read 0.
     - bench run ``reset_core``
   * - R9
     - Without a burst marker a core reset at sample 1,000 leaves every later
       window 1,048 samples off.
     - serious
     - ``s_axis_tlast`` marks each packet. The capture starts from the first
       sample after a reset or abort and drops a window that ends early
       (second review S2).
     - bench runs ``reset_core`` and ``partial``
   * - R10
     - A synthesized gate whose enable decodes to 0 in shift stops its flops
       and the chain drops bits.
     - serious
     - Every gate is ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.
     - ``tests/netlist/gate_enable.py`` and ``tests/netlist/scan_flush.py``
       (214 gates and eight chains of r01)
   * - R11
     - A 16-bit delay line needs 4,064 scan flops (0.26 mm2).
     - serious
     - The delay line holds 4-bit I and Q (1,016 flops).
     - first synthesis area by unit
   * - R12
     - ``cells = 64000`` lets synthesis hold 96,000 logic cells.
     - minor
     - No change to the limit. The design came out at 62,900 synthesized
       cells, near twice the plan, with ``LANES`` held at 24 by the
       throughput goal, and the specification states the corrected size.
     - placed-cell count in the runs table (r02)
   * - R13
     - The limits do not bound insertion delay and skew over SRAM clock
       pins.
     - serious
     - The project's own script measures them across flops and SRAM clock
       pins.
     - ``scripts/clock_tree.tcl`` on the trial tree of r02 (4.34 ns and
       0.72 ns at the slow corner, both over the limits)
   * - R14
     - The budget pattern ``p*`` also matches ``pclk`` and ``presetn``.
     - minor
     - The APB budgets name the bus signals only.
     - ``signoff run --early``
   * - R15
     - I = Q = 32,767 at 45 degrees gives 46,335, which wraps to -19,201.
     - minor
     - The NCO, the input rotator and every butterfly saturate, in the model
       too.
     - bench run ``fullscale``
   * - R16
     - A PSS start past the window wraps the SSS or DMRS transforms, and
       stale delay-line taps feed the first outputs.
     - minor
     - Only starts up to 970 are kept, and the delay line is cleared at each
       capture.
     - bench run ``late_pss``
   * - R17
     - DIN hold of 0.99 ns at the slow corner needs 0.71 ns of clock lead.
     - minor
     - SRAM clocks lead by what the tree gives (0.069 ns at the slow corner
       in run r50), and delay cells on the data paths give the rest. A lead
       of 0.4 ns would leave 0.2 ns of the 0.6 ns skew limit for the flops.
     - sign-off hold slack at the SRAM pins, at least +0.054 ns at the fast
       and +0.156 ns at the slow corner (run r50,
       ``scripts/sram_hold.py``)
   * - R18
     - 25 - 12.5 - 12.5 - 0.25 = -0.25 ns for an APB path from input to
       output.
     - minor
     - APB outputs come from flops.
     - setup slack in ``func``
   * - R19
     - The PSS grid of two samples costs the SSS sum up to 3.9 dB on an odd
       start.
     - minor
     - The correlator times an odd start from its neighbouring energies (see
       S1), so the SSS transform starts on the right sample.
     - see S1

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - A PSS that starts on an odd sample puts every FFT window one sample
       off. The SSS still finds the cell, but the DMRS sum of the correct
       hypothesis falls to about 8 of 144, and a wrong SSB index is
       reported. A model with the same timing grid agrees with the wrong
       answer.
     - serious
     - An odd start leaves its two neighbouring peaks close, where an even
       start leaves its neighbours below 3%. The correlator decides the
       pairing from them, reports the start on the one-sample grid, and
       takes the coarse frequency with the pairing's phase bias. No cycle
       is added.
     - model test ``test_pss_on_odd_sample``, bench runs with odd starts
   * - S2
     - After a reset or abort between packets, discarding through the next
       ``s_axis_tlast`` throws the next complete burst away and the search
       hangs.
     - serious
     - The capture starts from the first sample after a reset or abort and
       drops only a window that ends early.
     - bench runs ``reset_core``, ``partial`` and ``commands``
   * - S3
     - At a residual frequency error of 3.95 kHz the phase advances about
       100 degrees a symbol, and the three-symbol DMRS sum cancels.
     - serious
     - Eight trial DMRS passes turn symbols 1 and 3 by steps of 45 degrees
       against symbol 2, and the DMRS pass runs at the best step. The
       decision holds at any residual at which single symbols hold, for a
       loss of at most 0.6 dB, and the step is reported.
     - model tests ``test_residual_frequency_at_dmrs_null`` and
       ``test_dmrs_over_residual_range``, bench runs with residuals at the
       null and near 7 kHz
   * - S4
     - With L_max 4, SSB index 4 in half-frame 1 has the seed of index 0 in
       half-frame 1, so every L_max 4 result is flagged unresolved or wrong.
     - serious
     - For L_max 4 only indices 0 to 3 are ranked, and ``hf_unresolved`` is
       set only for L_max 8.
     - bench run ``lmax4``
   * - S5
     - A start whose setup phase is the last cycle of the core-reset flag
       returns ``pslverr`` and still starts a search, and the flag reaches
       the APB output flops asynchronously.
     - serious
     - Each transfer samples the flag through two more flops with
       ``pready`` low, and that one value decides the status, ``pslverr``
       and the write.
     - bench run ``reset_core``
   * - S6
     - If the NCO steps only with samples, the drift-rate register corrects
       only 0.27 Hz a window, and the drift over the burst gaps costs 3.3 dB
       in four bursts.
     - serious
     - The NCO runs on elapsed time. ``BURST_INTERVAL`` gives the gap, which
       the NCO steps through between bursts.
     - bench run ``workload``

Third review
------------

The fixes of S1, S3 and the coarse frequency changed the specification, and
the changed specification was reviewed once more against the requirements
alone, with even and odd starts, residuals across the range, both L_max
values, detect and track bursts, a leader change and the cycle budget.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - Root 2 on an odd start (``T = 957``, -27 kHz, no noise) peaks on the
       later pair, whose last pair holds the next symbol's cyclic prefix, so
       the bias of that pairing is wrong and the coarse error reaches
       9.9 kHz.
     - serious
     - An odd start's frequency is always taken from the earlier peak, whose
       pairs begin in the body's own cyclic prefix, with its bias.
     - model test ``test_coarse_frequency_noise_free`` (at most 3.5 kHz),
       bench runs with odd starts
   * - T2
     - "An rms lag product near 6" lets the level fall to 4.25, where the
       noise-free error reaches 6.4 kHz.
     - minor
     - ``PSS_SHIFT`` is the largest shift that keeps the rms of the I and Q
       components at 6 or more, so the level lies between 6 and 12.
     - ``model/cases.py`` (every case), model test
       ``test_coarse_frequency_noise_free``
   * - T3
     - Burst 0 turns every drift bin alike, so its ``d*`` is 0, and burst 1
       with a true step of 120 degrees leads with ``d* = 2``, which cleared
       burst 0's DMRS words in about five searches out of six.
     - serious
     - Burst 1 keeps the DMRS words for the same ``h*``, and only a later
       burst clears them on a change of ``d*``.
     - bench run ``workload`` (a step of 80 degrees a burst)
   * - T4
     - The ranking unit's gate opened only in sweeps and while a result was
       sent, so the trial passes' best step was never clocked.
     - serious
     - The gate is also open while a DMRS trial pass or the DMRS pass runs.
     - every bench run, the gate-level simulation
   * - T5
     - The general rounding rule made ``phi_c >>> 1``, the CORDIC shifts and
       ``min >> 1`` ambiguous (``phi_c = 7`` gives a step of 3 or 4).
     - minor
     - The specification names the shifts that drop bits without rounding.
     - FFT and PSS unit tests against the model

Changes to the plan after layout
--------------------------------

These rows change the plan itself, for a reason that layout runs showed.
Each names what the change gives up and how that is measured now.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - L1
     - The plan routes the clock trunk's spine and ribs at a wide rule
       (twice the width and spacing). Detailed routing left nets of that
       rule open without reporting them (runs r27 and r28). Routing the
       trunk alone at its rule and holding it while the other nets route
       left every net whole, but two net pairs stayed below minimum spacing
       at a rib over the left SRAM column and 18 trunk nets stayed over the
       antenna ratio. The post-route repair also reads the trunk back as
       run r27 did (trial on run r40's global route).
     - minor
     - The trunk is routed at the default rule. It keeps the rule through
       the tree and global routing, where its balance and resources were
       planned. It meets clock slew at sign-off, and insertion delay and
       skew by ``scripts/clock_tree.tcl`` at both corners. The trim after
       routing balances the narrower wires as extracted.

       The wide rule guarded two things that sign-off does not measure.
       One is coupling onto the trunk from neighbours at minimum spacing,
       since no crosstalk analysis is run. The other is electromigration
       in the trunk's wires and cuts. ``make trunk-current`` estimates
       the second: it takes the charge that each trunk net draws in a
       cycle at 1.32 V as one-way current through its narrowest wire and
       one cut, and compares that with the LEF's average current limits.
       Coupling stays unmeasured.
     - ``scripts/clock_tree.tcl`` at both corners, sign-off's clock slew,
       ``make trunk-current``
   * - L2
     - The plan puts every SRAM read capture flop at its pin. Held there
       through global placement (run r44), the flops left about 1.5 mm of
       wire to the FFT's butterfly behind their own outputs (setup
       -1.316 ns before the post-route repair), and the post-route routing
       stalled with shorts over WB1. Left where global placement puts them
       (run r42), one flop stood 267 um away and its SRAM output drove
       64.48 fF against 64 fF.
     - serious
     - A capture flop stands within 150 um of its pin:
       ``flow/capture_reach.tcl`` moves any flop farther than 110 um after
       global placement back along the line to its pin, to 110 um, which
       leaves legalization 40 um. The SRAM output
       then drives part of the way, as its read path has time for, and its
       wire loads it with about 36 fF at r42's 0.24 fF a um. A reach of 0
       (``CAPTURE_REACH_UM=0``) holds the flops at the pins as planned.
     - ``make floorplan-check`` (every SRAM data output drives one flop
       within the reach), sign-off's capacitance check; in run r45
       (every flop within 149.9 um) sign-off's electrical check passes
