Iddingsite-SSB verification
===========================

The Python reference model in ``model/`` computes every result of the engine
bit for bit. It also synthesizes the test signals, so each test case in
``tests/cases/`` holds the samples that the testbench sends and the result
beats that the engine must return. The self-checking testbench in ``tb/``
drives the ports only and compares every result beat.

Reference model
---------------

The model is plain Python 3 with numpy. It uses integer arithmetic
throughout and raises an error wherever a value leaves the width that the
specification gives it (the PSS correlation, the butterfly differences, the
CORDIC and the lane accumulators). Run every command from the repository
root:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/pss_reference.py --write-rtl``
     - writes ``rtl/ssb_pss_ref.sv`` (package ``ssb_pss_ref_pkg``)
   * - ``make cases``
     - writes every test case and prints what the model finds in it
   * - ``python3 model/cases.py NAME ...``
     - the same for the named cases only
   * - ``python3 model/dump.py NAME DIR``
     - writes the intermediate values of one case to ``DIR``, one value a
       line for ``$readmemh``; the docstring of ``dump.py`` lists the files
   * - ``python3 model/test_model.py``
     - self-test of the model, also collected by ``pytest``, which exits
       with 1 on a failing test or on a listed miss that passes

For a unit testbench you can call the model functions directly:

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - ``numerics.sincos(phase)``
     - cosine and sine from the table
   * - ``numerics.rotate(i, q, phase)``
     - the derotated sample, as in the NCO and the FFT input rotator
   * - ``numerics.cordic_phase(c_i, c_q)``
     - ``phi_c``
   * - ``numerics.fft_transform(window_i, window_q, t, phi_c)``
     - the 256 bins of one transform, in bin order
   * - ``numerics.sss_res(bins_i, bins_q)``
     - the 127 SSS REs
   * - ``numerics.dmrs_res(bins_i, bins_q, symbol, nu)``
     - the 60, 24 or 60 DMRS REs of symbol 1, 2 or 3
   * - ``engine.pss_correlate(window_i, window_q, pss_shift, roots)``
     - ``C`` and ``E`` of each root for every ``n``
   * - ``engine.run_search(config, packets)``
     - the result beats of a search

The PSS references are placed where the SSB carries the PSS. PSS element
``n`` is SSB subcarrier ``56 + n``, which is subcarrier ``n - 64`` after
the RE mapping of the specification. References on subcarriers -63 to 63
would shift every coarse frequency by one subcarrier against the RE
extraction, so that no SSS would be found.

Listed misses
~~~~~~~~~~~~~

A listed miss is a test that fails on the design as it stands and is kept
so that the failure stays in view. The self-test prints one as ``XFAIL``
with its reason, and ``pytest`` reports it as an expected failure. A listed
miss that passes is printed as ``XPASS`` and fails the run, so the listing
must be removed together with the fix.

No test is a listed miss at present. The two self-tests of design review
S1 and S3 pass since the model pairs a PSS on an odd sample and searches
the DMRS phase step. Each sends one noise-free burst of cell 301 with SSB
index 5 (L_max 8, ``PSS_SHIFT`` 21) and prints the residual frequency (the
sent offset minus the coarse frequency ``phi_c``) and the DMRS lane sums of
the reported cell, scaled so that a coherent sum over all 144 REs reads
144:

.. list-table::
   :header-rows: 1
   :widths: 30 22 11 12 12 13

   * - Test
     - Signal
     - Residual
     - Sum of index 5
     - Best other index
     - Reported
   * - ``test_pss_on_odd_sample``
     - PSS at sample 413, 7.5 kHz
     - 1,758 Hz
     - 142.4 of 144
     - 22.7 of 144 (index 6)
     - cell 301, index 5, timing 413
   * - ``test_residual_frequency_at_dmrs_null``
     - PSS at sample 412, 17,975 Hz
     - -423 Hz
     - 141.7 of 144
     - 24.5 of 144 (index 6)
     - cell 301, index 5, timing 412

Note that the S3 test no longer lies at the DMRS null. Its offset was chosen
when the lag products were clamped at 7, and with the clamp at 31 the
residual is -423 Hz where it was -3,939 Hz. The null is covered by
``test_dmrs_over_residual_range``, which sets ``phi_c`` directly for
residuals from -7 to 7 kHz, 3.95 kHz included, and by the bench case
``residual_null``.

Test case files
---------------

Each case is a folder ``tests/cases/NAME/`` with three files, all read with
``$readmemh``:

.. list-table::
   :header-rows: 1

   * - File
     - Lines
   * - ``samples.hex``
     - one stream beat per line, 9 hex digits: bit 32 is ``s_axis_tlast``
       and bits 31:0 are ``s_axis_tdata``; every burst packet in order
   * - ``config.hex``
     - 8 hex digits per line: ``CONFIG``, ``NCO_FREQ``, ``NCO_DRIFT``,
       ``BURST_INTERVAL``, then the number of packets in ``samples.hex``
   * - ``expected.hex``
     - 16 hex digits per line: every result beat in order, two per burst

Each file begins with a comment line that names its generator, which
``$readmemh`` skips. Run ``make cases`` (``python3 model/cases.py``) to write
them again. The files are committed, and the generator writes them exactly
the same from the same seed.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Signal
   * - ``basic``
     - one burst, L_max 8, one cell at 10 dB SNR with a small frequency
       offset and noise (cell 302 on root 2, SSB index 5, timing 412, 1.2 kHz)
   * - ``workload``
     - four bursts (detect and three track) with a phase step between
       bursts that lies between two drift bins, a timing drift of one sample
       per burst, a nonzero ``NCO_DRIFT`` and ``BURST_INTERVAL`` of 4,096
       (cell 597, SSB index 2, timing 500 to 503, 80 degrees per burst,
       10 dB, a Doppler rate that ``NCO_DRIFT`` follows)
   * - ``freq_offset``
     - one burst with a residual frequency offset of 3 kHz after the NCO
       (cell 89 on root 2, SSB index 7, -41 kHz on the signal, -44 kHz in
       ``NCO_FREQ``, 10 dB)
   * - ``lmax4``
     - L_max 4, SSB index 0 in half-frame 1 (cell 655, 10 dB)
   * - ``leader_change``
     - two bursts, a different cell leads in each (cell 121 in burst 0 with
       cell 634 at -10 dB beside it, cell 634 alone in burst 1, both on
       root 1 at timing 620, 10 dB)
   * - ``fullscale``
     - full-scale samples that saturate the NCO and the FFT (cell 904,
       30,000 rms before clipping to 16 bits, 20 kHz in ``NCO_FREQ`` and
       21 kHz on the signal, 15 dB)
   * - ``late_pss``
     - a PSS at sample 970 and a stronger one past the searched range (cell
       430 at 970, cell 231 at 1,250 and 1.6 dB stronger, 15 dB; the
       stronger cell starts after the PSS of the first ends, because an
       overlap there moves the coarse frequency of the first)
   * - ``early_pss``
     - a PSS body on window sample 0, the first timing searched, and
       ``N_ID^(1)`` 255, which runs on lane 3 of SSS pass 12 (cell 766 on
       root 1, SSB index 6, -19 kHz on the signal, -20 kHz in ``NCO_FREQ``,
       10 dB)
   * - ``odd_pss``
     - one burst with the PSS body on the odd window sample 517, whose
       peak falls on the later pair (cell 425 on root 2, ``N_ID^(1)`` 141
       on lane 15, SSB index 3, 1.5 kHz, 12 dB)
   * - ``odd_track``
     - two bursts with the timing moving from 700 to 701, so that the track
       burst pairs an odd body, whose peak falls on the earlier pair (cell
       187 on root 1, SSB index 6, -3 kHz, ``BURST_INTERVAL`` of 4,096,
       12 dB)
   * - ``residual_null``
     - two bursts, a residual frequency at the DMRS null in the detect burst
       and at -7 kHz in the track burst (cell 512, SSB index 1, timing 300,
       2.5 kHz and -0.143 Hz a sample, 12 dB)
   * - ``residual_low``
     - two bursts, a residual of -7 kHz in the detect burst and 7 kHz in the
       track burst (cell 36, SSB index 4, timing 820, -6 kHz and 0.182 Hz a
       sample, 12 dB)
   * - ``residual_high``
     - two bursts, a residual of 7 kHz in the detect burst and at the DMRS
       null in the track burst (cell 979, SSB index 7, timing 90, 9 kHz and
       -0.040 Hz a sample, 12 dB)

SNR is the mean power of a PBCH symbol over the noise power per sample at
3.84 Msps. Every case has noise, and its 16-slot candidate list is full.
``PSS_SHIFT`` is the largest shift that keeps the rms of the lag-one
product's I and Q components in the first window at 6 or more, as the
specification asks of software (21 in every case but ``late_pss`` with 22
and ``fullscale`` with 27).

The residual frequency of a burst is the frequency sent at its SSS symbol
less the NCO frequency and the coarse frequency ``phi_c`` (taken as signed,
times 1.92 MHz / 65,536). The specification gives the range that the SSS
search and the DMRS decision hold as about -7 to 7 kHz, with the null of a
plain three-symbol DMRS sum at 3.95 kHz. ``model/cases.py`` prints for every
burst the residual, ``phi_c``, the DMRS phase step and the pairing ``a`` of
the timing (0 for an even ``T``).

In a detect burst the coarse estimate sets the residual. At 12 dB its error
is several kilohertz and depends on the noise, so each residual case takes
a seed whose detect burst lands within 300 Hz of its target. A track burst
keeps the locked ``phi_c``, and the signal's frequency rate moves the
residual to the second target at the default ``BURST_INTERVAL`` of 76,800
with ``NCO_DRIFT`` at 0. The rate moves the frequency by at most 200 Hz
across one SSB. You can run a case with other seeds, which writes no file:

.. code-block:: text

   python3 model/cases.py --seeds 0:300 residual_null

Over seeds 0 to 299 the model finds the sent cell and SSB index in both
bursts at every seed whose detect burst lands within 300 Hz of the target
(13 seeds for ``residual_null``, 8 for ``residual_low``, 8 for
``residual_high``), and at 291, 283 and 284 of the 300 seeds in all.
An odd PSS start keeps about half the correlation magnitude, and
``odd_pss`` finds the sent cell and index at 188 of the 300 seeds.
``odd_track``, whose detect burst has an even timing, finds them in both
bursts at 290.

The model finds the transmitted cell, SSB index and timing in every burst
of every case. The half-frame is unresolved in every case but ``lmax4``,
which reports half-frame 1 as sent.

.. list-table::
   :header-rows: 1

   * - Case
     - Burst
     - Cell ID
     - SSB index
     - Timing
     - Drift bin
     - Residual
     - Step
   * - ``basic``
     - 0
     - 302
     - 5
     - 412
     - 0
     - -8,292 Hz
     - 3
   * - ``workload``
     - 0 to 3
     - 597
     - 2
     - 500, 501, 502, 503
     - 0, 1, 1, 1
     - -5,977 Hz
     - 5
   * - ``freq_offset``
     - 0
     - 89
     - 7
     - 236
     - 0
     - 2,121 Hz
     - 1
   * - ``lmax4``
     - 0
     - 655
     - 0
     - 150
     - 0
     - -3,027 Hz
     - 6
   * - ``leader_change``
     - 0, 1
     - 121, 634
     - 1, 6
     - 620
     - 0, 0
     - -3,133 Hz
     - 6
   * - ``fullscale``
     - 0
     - 904
     - 4
     - 330
     - 0
     - 2,172 Hz
     - 1
   * - ``late_pss``
     - 0
     - 430
     - 3
     - 970
     - 0
     - 6,431 Hz
     - 4
   * - ``early_pss``
     - 0
     - 766
     - 6
     - 0
     - 0
     - -7,086 Hz
     - 4
   * - ``odd_pss``
     - 0
     - 425
     - 3
     - 517
     - 0
     - 211 Hz
     - 0
   * - ``odd_track``
     - 0, 1
     - 187
     - 6
     - 700, 701
     - 0, 5
     - 223 Hz
     - 0
   * - ``residual_null``
     - 0, 1
     - 512
     - 1
     - 300
     - 0, 4
     - 4,001 Hz, -6,949 Hz
     - 2, 4
   * - ``residual_low``
     - 0, 1
     - 36
     - 4
     - 820
     - 0, 3
     - -7,016 Hz, 6,984 Hz
     - 4, 4
   * - ``residual_high``
     - 0, 1
     - 979
     - 7
     - 90
     - 0, 0
     - 7,036 Hz, 3,986 Hz
     - 4, 2

Note that a residual near 7 kHz and one near -7 kHz both take step 4, since
the symbols then turn by about 180 degrees. The residuals of ``basic`` and
``early_pss`` lie past the stated range, and the model still finds their
cells and indexes at 10 dB. ``fullscale`` is kept for its saturation, which
the bench checks bit for bit.

Odd timings are paired from the energies beside the peak, and the coarse
frequency of an odd detect burst is taken at the earlier of the two peaks.
In these cases root 2 peaks on the later pair of an odd body and takes
``a = +1`` (``odd_pss``, whose phase then comes from ``n - 1``), and roots 0
and 1 peak on the earlier pair and take ``a = -1`` (``workload`` bursts 1
and 3, ``odd_track`` burst 1).

Testbench
---------

The testbench ``iddingsite_ssb_tb`` (``tb/iddingsite_ssb_tb.sv``) holds the
engine as ``dut`` with its default parameters and drives only its ports.
``clk`` runs at the period given by ``+period_ns`` (8.51 ns unless told
otherwise), and ``pclk`` runs at 25 ns with no fixed phase to it. The bench
reads the case files by paths relative to the repository root, so you must
start it from there. Every run is chosen with
``+test=NAME``, and ``backpressure`` also takes ``+seed=N``. A run of cases
that need no special sequence takes a comma-separated list
(``+test=late_pss,odd_pss,odd_track``) and runs one search for each case in
turn, with a watchdog of its own. The sign-off allows twelve bench runs,
so the new cases share runs in this way.

You run all of them with

.. code-block:: text

   signoff run signoff/iddingsite_ssb.toml --only design,bench

which builds the bench with Verilator, adds the models of the SRAM macros
and kit cells, and runs each entry of ``plusargs`` in ``design.json``. The
command line of the build and of each run is written beside its log under
``build/signoff/iddingsite_ssb/bench/``, so you can repeat one run alone.

A search is run as the interface guide describes it. The bench writes the
case configuration and reads it back, writes ``START``, sends the packets
and takes every result packet. It then waits for ``irq`` and for
``STATUS.DONE``, checks ``STATUS`` and the ``RESULT`` words, and clears
``DONE``. Samples are sent as fast as ``s_axis_tready`` allows, except in
``workload`` and ``backpressure``. The bench does not wait for
``BURST_INTERVAL`` between packets in real time, because the engine counts
the burst gap on its own clock and holds the next packet off with
``s_axis_tready``.

Checks
~~~~~~

Every run makes these checks wherever they apply:

* Every result beat equals its line of ``expected.hex``, and
  ``m_axis_tlast`` is set on beat 1 only, while a beat that no search
  should send fails.
* ``RESULT0`` to ``RESULT3`` and ``STATUS`` bits 5:3 hold each packet after
  it has moved, and ``STATUS`` reads ``DONE`` with ``BUSY`` clear at the end.
* ``irq`` rises within 200 core cycles of the last beat of a search and never
  before, and drops after ``DONE`` is cleared or a new start is written.
  ``STATUS`` reads ``BUSY`` without ``DONE`` after every start.
* Every APB access phase takes exactly three ``pclk`` cycles and ends with
  the ``pslverr`` that the interface guide gives.
* ``s_axis_tready`` is low when no search runs, and ``s_axis_tready``,
  ``m_axis_tvalid`` and ``irq`` are low while ``rst_n`` is low.
* ``pready`` is low while ``presetn`` is low.
* After every result that reports a cell, ``DMRS_CYCLES`` reads at least
  27,648 cycles (the 27 transforms of the trial passes and the DMRS pass,
  each at least 1,024 cycles), less than the cycles from the last sample of
  the burst to its result, and zero above bit 23. The bench prints each
  value as ``FIGURE dmrs_cycles``.
* Assertions hold both streams to the AXI4-Stream rule (``tvalid`` stays
  high and the payload stays stable until the beat moves) and find no unknown
  value on ``s_axis_tready``, ``m_axis_tvalid``, ``irq`` and ``pready`` after
  reset, nor on the payloads while they are valid.

Each wait has a limit in core cycles, and each run has a watchdog. A run
prints its progress, ends with ``BENCH PASS``, or prints the first error and
``BENCH FAIL``. A wrong beat 0 is printed field by field, with the expected
beat beside it.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - The four-burst case at the real sample rate (one sample every 30 and
       31 cycles in turn). Reads ``SWEEP_CYCLES``, checks that the count
       fits between the end of burst 0 and its result packet, and prints
       ``FIGURE candidate_cycles`` (cycles divided by sweeps), and
       ``FIGURE dmrs_cycles`` after each of the four results.
     - cycle budget and goal ``bench_candidate_cycles`` (R1), RE packing
       (R2), L_max 8 flag (R4), timing drift (R5), drift bins (R6), NCO on
       elapsed time (S6), activity for power
   * - ``freq_offset,residual_null,residual_low,residual_high``
     - The four cases in turn, samples at full rate.
     - coarse frequency limit (R3), DMRS phase step over the residual range
       in detect and track bursts (S3)
   * - ``lmax4``
     - Its case, samples at full rate.
     - L_max 4 seeds and flag (R4, S4)
   * - ``leader_change``
     - Its case, two bursts, with ``STATUS`` and ``RESULT`` checked between
       the bursts.
     - DMRS words rewritten on a new leader (R7)
   * - ``fullscale``
     - Its case, samples at full rate.
     - saturation in the NCO and FFT (R15)
   * - ``late_pss,odd_pss,odd_track``
     - The three cases in turn, samples at full rate.
     - searched timing range and delay-line clear (R16), pairing of a PSS
       on an odd sample in detect and track bursts (S1)
   * - ``early_pss``
     - Its case. A packet whose ``s_axis_tlast`` comes on its last sample
       after a pause of 100 cycles is sent first, then the whole packet at
       once. The bench makes the short packet just long enough to leave
       the NCO in its third quadrant, so the reload at the restart moves the
       NCO phase by about half a turn. The search must give the result of
       ``early_pss``.
     - lane 3, lowest timing (R16), NCO reloaded at a restart in a
       single cycle (R9)
   * - ``reset_core``
     - With ``basic``, ``rst_n`` is asserted alone after 1,000 samples of
       the window, 1 ns before the ``pclk`` edge that decides an
       ``NCO_FREQ`` write made after 200 samples, while ``s_axis_tready``
       waits for the second sample, while the first result beat is held by
       ``m_axis_tready`` low, and in the sweep. At every ``clk`` edge of a
       reset, ``s_axis_tready``, ``m_axis_tvalid`` and ``irq`` must be low.
       The held packet must never be sent, and ``m_axis_tvalid`` must stay
       low for 200 cycles after the release. The
       write must end with ``pslverr`` and leave ``NCO_FREQ`` as it was,
       because ``BUSY`` read 1 in its wait cycle. While the core is held,
       ``STATUS`` shows ``CORE_RESET`` without ``BUSY`` or ``DONE``,
       ``START`` ends with ``pslverr`` and the configuration is kept. An
       access is made in the first ``pclk`` cycle after each release (a
       read, then a ``START``). A full search with the kept configuration
       must give the result of ``basic``. Then six searches of a window
       of zero samples each begin an access at the first ``pclk`` edge
       after ``irq`` rises, a ``STATUS`` read and an ``NCO_FREQ`` write in
       turn. The packet of each search is sent one core cycle later after
       the start than in the search before, so ``irq`` meets ``pclk`` at a
       different phase in each try, and the bench prints that phase. Because the search has ended once
       ``irq`` is high, every read must return ``DONE`` without ``BUSY``,
       and every write must end OKAY and read back its value. The tries are
       judged after the last one, so a failing run shows every phase.
     - core reset alone, ports low at once in a core reset and a packet in
       flight lost, write decision at a core reset, capture restart
       (R8, R9, S2, S5), status and write decision as ``irq`` rises
   * - ``reset_apb``
     - With ``basic``, ``presetn`` is asserted alone in the sweep. The
       search must stop without a result, a write in the first ``pclk``
       cycle after the release must be served, every other register must
       read its reset value, and a new search must give the result of
       ``basic``. Then ten searches of a window of zero samples each hold
       their ``found = 0`` packet with ``m_axis_tready`` low, assert
       ``presetn``, and release ``m_axis_tready`` 0 to 9 cycles after it.
       Both beats must move every time, with nothing after them.
     - APB reset alone, a held packet at an APB reset
   * - ``backpressure``
     - With ``basic``, ``s_axis_tvalid`` has random gaps, and every result
       beat is held off by ``m_axis_tready`` for one to eight cycles.
     - AXI4-Stream rules on both streams
   * - ``commands``
     - With ``basic``. Unlisted addresses, ``ABORT`` while idle and
       ``START`` with ``ABORT`` are tried first. During a search, ``START``
       and every configuration write must end with ``pslverr`` and change
       nothing. A new start after the finished search must drop ``irq``,
       and ``ABORT`` in its sweep must stop it without a result. The next
       search must give the result of ``basic``, and clearing ``DONE`` must
       drop ``irq``. Its ``SWEEP_CYCLES`` and ``DMRS_CYCLES`` are kept. A
       search of ``basic`` then holds its result packet with
       ``m_axis_tready`` low and is aborted, and a new search is configured
       and started while the packet waits. The new search gets no samples,
       so no sweep of its own can reach the counters first. The packet is
       released 4,500 cycles after the start. Both beats must move, the
       ``RESULT`` words and ``STATUS`` must show the packet, and
       ``SWEEP_CYCLES`` and ``DMRS_CYCLES`` must equal the kept figures.
       The new search is then aborted. Last, 14 searches of a window of
       zero samples each hold their ``found = 0`` packet, write ``ABORT``,
       and release ``m_axis_tready`` 0 to 13 cycles after the first wait
       cycle of the write. The sweep spans searches that end before the abort arrives,
       a release in the cycle that the abort arrives, and releases after
       it. Both beats must move every time, with nothing after them.
     - requests that meet (interface guide), abort and restart (S2), a
       held packet at an abort, work counters of a packet completed after a
       new start
   * - ``partial``
     - With ``basic``, a packet whose ``s_axis_tlast`` comes on sample 700
       is sent, then the window with 100 more samples behind it, then the
       whole packet. The first search must give the result of ``basic``. The
       second must drop the 100 samples left over and then give the same
       result.
     - dropped partial window, packet longer than the window (R9, S2)

Figures
~~~~~~~

On the RTL of commit 35b79bd the release run of r50 passed all twelve
bench runs in 67 s of simulation (beside the project's own checks, so
slower than alone). With the testbench of commit f3c0ef0 the function
checks above passed them in 50 s. In both runs the runs together reached 99.7% of the RTL's lines
(2,717 of 2,726) and 98.7% of its branches (1,273 of 1,290), against 90%
each. The ``workload`` run printed these figures:

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Figure
     - Value
     - Note
   * - ``candidate_cycles``
     - 2,039.1
     - 34,665 cycles in 17 sweeps, goal at most 2,050
   * - ``dmrs_cycles``
     - 38,093
     - the same in each of the four bursts

Every other run also read 38,093 cycles of DMRS work in every burst, except
``lmax4`` with 38,061. This is about 8,000 cycles above the specification's
estimate of 30,000 for the 27 transforms. At 38,093 cycles the DMRS work
of a burst takes 324 us, well inside the default burst interval of 20 ms.

The candidate figure was 2,007.8 in run r40 and is now 2,039.1, because
the merged RTL has 21 lanes in place of 24. A copy of commit 5b12ee0 with
``LANES`` set to 24, built outside the repository, printed 2,008.1 (34,137
cycles), so the pairing rule and the step search add 4 or 5 cycles to the
17 sweeps of the candidate window.

A ``START`` written in the first ``pclk`` cycle after a core reset meets
the end of the core-reset flag, so either outcome is correct. The bench
takes the ``pslverr`` of that write as it comes and checks that the effect
agrees with it: a refused start leaves the engine idle, and an accepted one
runs the search to its expected result.

When ``rst_n`` falls in the middle of a packet, the bench acts as a source
on the same reset. It drops ``s_axis_tvalid``, abandons the packet and sends
the next search a whole packet from its first sample. After ``presetn``
alone the stream is not reset, which is why ``reset_apb`` resets the APB side
only after the last sample of the packet has been taken.

Sign-off's crossing check does not follow a reset from a flop's reset pin
to its output, so it cannot show a write decision that the core reset
changes through the APB side's handshake flops. The step of ``reset_core``
at the ``NCO_FREQ`` write tests that path.

The stream assertion is armed through ``presetn`` too. A core reset alone
may drop the result stream, so the assertion is off while ``rst_n`` is
low.

Mutants
-------

The mutant check of ``signoff`` (``--only mutants``) runs every bench run
on each drawn mutant of the RTL. On the RTL of commit 35b79bd the release
run of r50 caught 27 of 30 mutants over all modules (90%, bar 85%) and 18
of 20 in control logic (90%, bar 70%), with 6 and 2 more proved
equivalent. With the testbench of commit f3c0ef0, whose ``reset_core``
holds a result beat at a core reset, the run

.. code-block:: text

   signoff run signoff/iddingsite_ssb.toml --only lock,design,bench,mutants,coverage -j 6

caught 28 of 30 (93.3%) and 18 of 20, with the same mutants proved
equivalent, in 515 s.

One of the six, ``u_wb0.rdata`` without its reset, is proved equivalent by
an induction proof with a fixed allowance of 32 s of CPU time, and its time
depends on the load of the machine: 8.5 s with the check on 6 cores, 28 s
on all 15, each beside an 8-thread global route. On the CI machine, with
the check on all its cores, the proof ran out and the mutant counted as a
survivor, 25 of 30, under the bar. ``make ci`` therefore runs the check on
6 cores (``CI_JOBS``).

A lane's first flag stuck at 1 clears its accumulator on every RE pair, so
its SSS sums hold only the last pair. It shows only when the cell of a case
has its ``N_ID^(1)`` on that lane (``N_ID^(1) mod 21``). With 21 lanes no
case led on lane 15, and the mutant of its flag survived the first run on
the merged RTL. Case ``odd_pss`` now sends cell 425 (``N_ID^(1)`` 141), and
the run ``late_pss,odd_pss,odd_track`` catches it. The cases lead on lanes
1, 2, 3, 7, 8, 10, 11, 12, 15, 16, 17, 19 and 20, so the flags of lanes 0,
4, 5, 6, 9, 13, 14 and 18 show only in the DMRS passes (lanes 0 to 7) or
not at all. In an earlier draw, the inverted sample strobe of the capture's
quadrant register was caught by ``early_pss`` alone, because it shows only
for a winning candidate at ``T = 0`` after a one-cycle restart that moves
the NCO quadrant.

The four survivors change no port in any sequence that the interface guide
allows, so no test can catch them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why the ports do not show it
   * - ``u_rank.sss_best`` never reset
     - After a reset the held value can only reach ``sss_lead``, which
       ``rank_clear`` empties before the first SSS write-back of every
       detect sweep. A burst without candidates sends ``found = 0``, whose
       packet carries no leader field.
   * - ``wait_count == 3'd1`` stuck at 1 for ``lead_drift`` in
       ``DMRS_PREP``
     - ``lead_drift`` then loads in both cycles of ``DMRS_PREP`` instead of
       the second. The ranking is drained there, so both loads take the
       same ``lead_d``, and the combiner reads ``lead_drift`` only while a
       DMRS frame is active.
   * - ``u_pss.track_energy`` bit 0 inverted while it is held in a track
       burst
     - Every correlation energy is even. Each sign reference ``D_u[i]`` has
       I and Q of +1 or -1, so every term of ``C_u`` has I and Q of equal
       parity, the sums keep it, and ``E = Re^2 + Im^2`` is even. A held
       maximum of ``E + 1`` then decides every comparison with a later even
       energy as ``E`` does. The model's correlations of the cases
       ``basic`` to ``fullscale`` hold no odd value among 22,528 energies.
   * - ``SCE`` of the WB1 capture gate stuck at 1
     - The capture register then loads the macro output in every cycle.
       The macro output changes only on a read, so the register differs
       only between a core reset and the first read after it, when it holds
       the last output instead of 0. The FFT and the lanes take WB1 data
       only in the cycle after a read, so the gate saves power only.

On the RTL of commit ada105c, ``u_core_rst.synced_n`` stuck at 1 towards
``u_capture_rst`` survived as well. The ``irq`` flop of ``ssb_apb`` now
takes its reset from that synchronizer alone, so with the mutant it starts
at an unknown value, and the bench run ``lmax4`` catches it with ``irq`` at
1 during the power-on reset.

``u_lanes_rst.staged_n`` stuck at 1 leaves the lane array without any
reset. It is caught by the step of ``reset_core`` that resets the core
while the first result beat is held: the search of that step never
offers its first beat, and the watchdog ends the run. The mutant check starts
every flop at 1, and the lane array keeps those values. With every flop
started at 0, as in the bench check, the same run passes with the mutant,
so this catch rests on the start values.

The bench runs start every flop at 0 and the mutant check at 1. With
random start values (``+verilator+rand+reset+2``) the fault-free RTL fails
``reset_core`` in the first ``clk`` cycle. Verilator applies an
asynchronous reset only at its falling edge, and a unit reset net that
starts at 0 never falls, so the unit keeps its random values while
``rst_n`` is low. The four-state netlist check below starts from unknown
values instead.

Netlist checks
--------------

Three scripts in ``tests/netlist/`` check a gate-level netlist of the
engine, either the placed netlist or the final one
(``build/iddingsite_ssb/results/ihp-sg13g2/iddingsite_ssb/base/6_final.v``).
You give the netlist path as the only argument and run them from any
folder. Each prints its progress, ends with a ``PASS`` or ``FAIL`` line and
exits with 0 or 1. The models of the cells and SRAM macros are read from the
PDK under ``$PDK_ROOT``. A missing tool or model, a netlist line that cannot
be parsed, a crash or a simulation that runs past its limit ends in
``FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - Command
     - Judges
     - Time (placed)
   * - ``python3 tests/netlist/scan_flush.py NETLIST``
     - the chains as connected, and a pattern shifted through them
     - 2.5 min
   * - ``python3 tests/netlist/xcheck.py NETLIST``
     - unknown control outputs after a reset from an unknown state
     - 30 s
   * - ``python3 tests/netlist/gate_enable.py NETLIST``
     - the test enable of every clock gate
     - 10 s

On the final netlist of run r27 all three passed: 4,037 gates with SCE on
``scan_en`` (the designed trunk copies the gates to its taps), no unknown
control output after 666 core and 227 ``pclk`` cycles, and eight chains of
1,392 to 1,408 flops, with the lockup latch in chain 7, that return their
patterns. On that of run r29 the gate and reset checks pass (5,346 gates)
and every chain returns its pattern, but the scan check fails on the
chains' lengths, 1,376 to 1,419 flops, a spread of 43 against 28. On that
of run r30, whose chains end at the run boundary nearest their share, all
three pass: 5,364 gates, and chains of 1,397 to 1,407 flops. On that of
run r31, whose repair split clock gates for the clock slew, they pass with
5,461 gates and the same chains, and on that of run r40, whose unit gates
are copied once for up to eight register gates, with 4,502 gates and the
same chains. On that of run r50 all three pass: 4,534 gates
with SCE on ``scan_en``, no unknown control output after reset, and chains
of 1,491 to 1,506 flops that return their patterns. They passed on the routed netlists of r21 and r25 as well, whose
trees were the stock one.

Each script writes to its own folder under
``build/netlist_checks/`` unless you name another
with ``--build``. The simulation logs and the exact command lines are kept
there.

Both simulations run Icarus with ``FUNCTIONAL`` defined and the kit models,
with one change. The cell models are copied into the build folder with a
0.1 ns delay on every flop output, because the clock tree has no delay in
simulation and a flop behind more clock buffers than its neighbour would
take the neighbour's new value and drop a bit. With four extra buffers in
the clock of one chain flop, the unchanged models drop bits of that chain.
The copy models an ideal clock tree, so hold time in shift is left to the
timing run in the ``shift`` mode.

Scan shift
~~~~~~~~~~

``scan_flush.py`` first traces each chain from ``scan_out[i]`` back through
buffers, inverters and SCD pins until it reaches a port. The trace passes
when:

* chain ``i`` starts at ``scan_in[i]``;
* every scan flop (``sg13g2_sdf*``) lies on exactly one chain;
* the SCE pin of every scan flop is driven by ``scan_en`` through an even
  number of inverters;
* a chain is clocked by ``clk`` only, by ``pclk`` only, or by ``clk`` and
  then ``pclk`` with one step between them;
* exactly one lockup latch (``sg13g2_dllrq_1``, named ``scan_lockup_<chain>``)
  sits at each step from ``clk`` to ``pclk``, and no latch anywhere else on
  a chain. Its GATE_N follows the clock of the flop ahead of it, in phase,
  and its RESET_B is tied high;
* no scan flop is clocked through an odd number of inverters;
* the longest and the shortest chain differ by at most 2% of the ideal
  length (the scan flops divided by eight, rounded up), which also holds the
  longest chain, and so the shift time, within 2% of the ideal.

The script prints the length, the clocks and the inverter count of every
chain, and the spread of the lengths.

The testbench ``tb_scan_flush`` then holds ``scan_mode`` and ``scan_en`` at 1
and both resets inactive, ties the stream and APB inputs to 0, and runs
``clk`` and ``pclk`` at 40 ns, with ``pclk`` rising 10 ns after ``clk``
(``+pclk_lag``). The lag stands for the later branch of a real tree. With
both clocks in phase and no cell delays, a chain that steps to ``pclk``
without its latch would still shift correctly in simulation. Each ``scan_in`` bit gets its own
pattern, in which the level changes after runs of 1 to 32 cycles whose
lengths come from a 16-bit LFSR seeded per chain. The runs have no period,
so a chain that is one flop short or long fails. They also keep the
activity low, because a random pattern takes about five times as long to
simulate. The bench shifts for twice the longest chain plus 64 cycles and
samples ``scan_out`` 10 ns before each rising edge. For a
chain of ``n`` flops, ``scan_out`` must be unknown in the first ``n``
samples, since every flop starts unknown, and must then equal the bit sent
``n`` cycles earlier (inverted for an odd inverter count). The bench stops
after 100 errors.

You see the check fail with ``--spoil swap``, which exchanges the SCD
connections of the middle flops of chains 2 and 5 in a copy of the netlist,
with ``--spoil tie``, which ties the SCD pin of the middle flop of chain
2 low, or with ``--spoil bypass``, which feeds the first ``pclk`` flop
straight from the last ``clk`` flop and leaves the latch out. The trace and
the simulation must both fail on each copy. ``--self-test`` runs the three
copies and passes only if that is so.

Reset from unknown
~~~~~~~~~~~~~~~~~~

``xcheck.py`` runs the testbench ``tb_xcheck`` on the netlist. Every flop and
every SRAM output starts unknown. ``clk`` runs at 8.51 ns and ``pclk`` at
25 ns with a 3 ns offset, ``scan_en`` and ``scan_mode`` are 0, and the
stream and APB inputs are 0. Both resets are held low for 64 ``clk``
cycles. ``rst_n`` is released first and ``presetn`` 2 ns after the next
rising edge of ``pclk``, and the engine then stays idle for 600 ``clk``
cycles.

From the fourth ``clk`` cycle of the reset to the end, ``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tlast`` and ``irq`` are sampled at every falling
edge of ``clk``, and ``pready`` and ``pslverr`` at every falling edge of
``pclk``. One unknown sample fails the check. The interface guide gives no
value to ``m_axis_tdata`` outside a beat, nor to ``prdata`` outside the last
cycle of a transfer, so these may be unknown while ``m_axis_tvalid`` or
``pready`` is low and fail the check only while it is high. The bench
counts the samples with unknown data and prints the unknown bits of
``m_axis_tdata``, ``prdata`` and ``scan_out`` at the end. ``scan_out``
shows the last flop of each chain in functional use and may be unknown
where that flop has no reset.

You see the check fail with ``--spoil m_axis_tvalid``, which ties the
``RESET_B`` pin of the flop behind ``m_axis_tvalid`` high in a copy of the
netlist. That flop is clocked through the ranking gate, which stays closed
while the engine is idle, so the output stays unknown. ``--self-test`` runs
the copy and passes only if it fails.

Clock gate test enable
~~~~~~~~~~~~~~~~~~~~~~

``gate_enable.py`` reads the netlist and follows the SCE pin of every
``sg13g2_slgcp`` gate back through buffers and inverters. Each must reach
the port ``scan_en`` through an even number of inverters. The check also
fails when the netlist holds no such gate or any ``sg13g2_lgcp`` gate, which
has no test enable. It prints the number of gates and the longest buffer
path from ``scan_en``.

You see the check fail with ``--spoil low``, which ties the SCE pin of one
gate to 0 in a copy, or with ``--spoil mode``, which moves it to
``scan_mode``. ``--self-test`` runs both copies and passes only if both
fail. The scan simulation also fails on the copy with SCE tied low, while
its trace passes, because the flops behind that gate stop during the shift.

What the netlist checks leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan simulation only shifts. It takes no capture cycle with ``scan_en``
low and does not check the reset bypass with a reset pulsed in test mode.
The reset check runs the engine idle and makes no APB transfer and no
search, so ``prdata`` and ``m_axis_tdata`` are never judged while valid
there. Neither simulation checks timing.

Load-state power
----------------

``scripts/power_states.py`` measures the three load states of the
specification on a gate-level netlist with the activity of the ``workload``
run. The power of the sweep itself, and the IR drop at that power, are
judged by ``signoff``, which this script does not repeat.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - idle power over full candidate sweep power
     - at most 15%
   * - PSS-only acquisition power over full candidate sweep power
     - at most 40%
   * - flops whose clock passes a clock gate
     - at least 90%

Both ratios use standard-cell power (internal, switching and leakage). The
eight SRAMs are reported apart and left out of the ratios. The script ends
with a ``PASS`` or ``FAIL`` line. A missed limit, a workload that fails on
the netlist, a missing input or a failing tool ends in ``FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``python3 scripts/power_states.py``
     - checks ``6_final.v`` and ``6_final.odb`` of the build, with the SPEF
       given in ``POWER_SPEF``
   * - ``... --netlist FILE --odb FILE --spef FILE``
     - checks other views. Without a SPEF the parasitics are estimated from
       placement, and the script says so
   * - ``... --spoil open``
     - checks a copy in which the six unit gates are held open
   * - ``... --spoil bypass``
     - checks a copy in which every clock gate is replaced by a buffer
   * - ``... --self-test``
     - runs both copies and passes only if each misses its own limit

The ``workload`` run prints a ``FIGURE`` line at each end of a window:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Window
     - Starts
     - Ends
   * - ``acquire``
     - when the first sample of burst 0 is taken
     - when its last sample is taken
   * - ``sweep``
     - when the last sample of burst 0 is taken
     - after the measured sweep cycles of the run
   * - ``idle``
     - eight core cycles after ``irq`` rises at the end of the search
     - at the end of the run

The bench offers every burst as soon as the result of the previous one has
left, so the engine never waits between bursts in this run. The idle window
therefore follows the last burst, with the engine back in ``IDLE`` and the
six unit gates closed as they are between bursts. It is only 125 core
cycles long and holds the APB reads and the ``DONE`` clear that end the
search, which is more APB traffic than software makes between bursts, so
the idle figure is pessimistic.

The clock pin of every flop is followed back through buffers, inverters and
clock gates to a port, and a flop is gated when its clock passes a gate.
The testbench is then built under Verilator with the netlist, with cell
models that Yosys writes from the typical Liberty (the clock gate model is
``tests/power/sg13g2_icg.v``, because Yosys cannot write a state table) and
the kit's SRAM models. Cells switch without delay, so glitches are not
counted. A first run finds the windows. A second run, with the harness
``tests/power/power_main.cpp``, writes a SAIF file of every net for each
window. OpenROAD (``scripts/power_states.tcl``) gives each net's activity
to its pins and reports the power of each window at the typical corner
(1.2 V, 25 C) with the ``func`` constraints.

Only the six unit gates can be held open in a spoiled copy. The gates that
synthesis adds below them stand for flop enables, so the workload fails
when they are held open. With the unit gates open the workload still
passes, and its detection sweep takes one core cycle more, so the unit
gates are not free of function.

The script prints, for each window, the internal, switching and leakage
power of the standard cells, their total, the part of it in the clock
network (the Clock group of ``report_power``: clock buffers, pads and
gates with their nets) and the SRAMs apart. On the final netlist, database
and the flow's SPEF of run r50 it printed:

.. code-block:: text

   state                   internal  switching   leakage     cells     clock    macros  mW
   PSS-only acquisition      14.459      7.825    0.0200    22.304    16.043     0.026
   full candidate sweep      36.746     20.105    0.0203    56.872    29.778     8.832
   idle                       4.002      3.513    0.0205     7.535     7.104     0.003
   idle / full candidate sweep: 13.2% (limit 15%) met
   PSS-only acquisition / full candidate sweep: 39.2% (limit 40%) met

and 11,889 of 11,985 flops (99.2%) behind a clock gate. The figures of
earlier runs are listed in the runs index. The ``open`` copy gave 32.0%
and 41.8% and failed, and the ``bypass`` copy gave a gated share of 0% and
failed.

Hand-off views
--------------

``make read-views`` reads the hand-off views back as the chip does: the
abstract LEF beside the kit's technology LEF, each corner's Liberty under
a top level that the script writes, every pin held to its planned edge and
layer, and the sample, result, interrupt and APB ports timed against the
specification's budgets. It ends with a ``PASS`` or ``FAIL`` line for each
corner and fails the target if either missed. It was seen to fail on a
tightened output budget (``READ_STREAM_OUT_NS=5.2``) and on a copy of the
LEF with ``clk`` moved off its edge. Hold at the ports, the scan ports, the
resets and the ``shift`` mode are not read back, and the SPEF, GDS and
netlist are only checked to exist.
