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
     - self-test of the model, also collected by ``pytest``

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

SNR is the mean power of a PBCH symbol over the noise power per sample at
3.84 Msps. Every case has noise, and its 16-slot candidate list is full.
``PSS_SHIFT`` is chosen so that the rms lag-one product of the first window
is close to 6 after the shift (21 or 22, and 27 in ``fullscale``).

The model finds the transmitted cell in every burst of every case, and the
transmitted SSB index in all but ``fullscale``:

.. list-table::
   :header-rows: 1

   * - Case
     - Burst
     - Cell ID
     - SSB index
     - Half-frame
     - Timing
     - Drift bin
   * - ``basic``
     - 0
     - 302
     - 5
     - unresolved
     - 412
     - 0
   * - ``workload``
     - 0 to 3
     - 597
     - 2
     - unresolved
     - 500, 500, 502, 502
     - 0, 1, 1, 1
   * - ``freq_offset``
     - 0
     - 89
     - 7
     - unresolved
     - 236
     - 0
   * - ``lmax4``
     - 0
     - 655
     - 0
     - 1
     - 150
     - 0
   * - ``leader_change``
     - 0, 1
     - 121, 634
     - 1, 6
     - unresolved
     - 620
     - 0
   * - ``fullscale``
     - 0
     - 904
     - 0 (4 sent)
     - unresolved
     - 330
     - 0
   * - ``late_pss``
     - 0
     - 430
     - 3
     - unresolved
     - 970
     - 0

In ``fullscale`` the coarse frequency is 9 kHz off, and the DMRS sum of the
transmitted SSB index cancels (design review S3). The case is kept for its
saturation, which the bench checks bit for bit. The timing of a case is
even, because the correlator places ``T`` on even samples and a one-sample
error turns the DMRS REs by up to 170 degrees across the band (design
review S1). Only ``workload`` has odd timings, in bursts 1 and 3.
