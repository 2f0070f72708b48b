Iddingsite-SSB verification
===========================

The Python reference model in ``model/`` computes every result of the engine
bit for bit. It also synthesizes the test signals, so each test case in
``tests/cases/`` holds the samples that the testbench sends and the result
beats that the engine must return. The self-checking testbench in ``tb/``
drives the ports only and compares every result beat.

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

Run ``make cases`` (``python3 model/cases.py``) to write them again. The
files are committed, and the generator writes them exactly the same from the
same seed.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Signal
   * - ``basic``
     - one burst, L_max 8, one cell at 10 dB SNR with a small frequency
       offset and noise
   * - ``workload``
     - four bursts (detect and three track) with a phase step between
       bursts that lies between two drift bins, a timing drift of one sample
       per burst, a nonzero ``NCO_DRIFT`` and ``BURST_INTERVAL`` of 4,096
   * - ``freq_offset``
     - one burst with a residual frequency offset of 3 kHz after the NCO
   * - ``lmax4``
     - L_max 4, SSB index 0 in half-frame 1
   * - ``leader_change``
     - two bursts, a different cell leads in each
   * - ``fullscale``
     - full-scale samples that saturate the NCO and the FFT
   * - ``late_pss``
     - a PSS at sample 970 and a stronger one past the searched range
