Iddingsite-SSB units and their interfaces
=========================================

This guide is for designers who change the RTL. It gives the module of each
unit, the signals between the units and the rules that the control unit
follows. The arithmetic is defined in the specification.

Every unit except the APB slave runs on ``clk`` or on a gated copy of it,
and resets with the synchronized core reset ``core_rst_n`` (active low,
asynchronous assertion). A "pulse" is high for exactly one cycle. Widths are
in brackets.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance in ``iddingsite_ssb``
     - Module
     - Clock
   * - ``u_core_rst``, ``u_apb_rst``
     - ``ssb_reset_sync``
     - ``clk``, ``pclk``
   * - ``u_apb``
     - ``ssb_apb``
     - ``pclk``, and ``clk`` for its core side
   * - ``u_ctrl``
     - ``ssb_ctrl``
     - ``clk``, always on
   * - ``u_gate_capture``, ``u_gate_pss``, ``u_gate_fft``, ``u_gate_lanes``,
       ``u_gate_comb``, ``u_gate_rank``
     - ``ssb_clock_gate``
     - unit gates
   * - ``u_capture``
     - ``ssb_capture``
     - gated
   * - ``u_pss``
     - ``ssb_pss``
     - gated
   * - ``u_fft``
     - ``ssb_fft``
     - gated
   * - ``u_lanes``
     - ``ssb_lane_array`` (``ssb_lane`` inside, ``LANES`` copies)
     - gated
   * - ``u_comb``
     - ``ssb_combiner``
     - gated
   * - ``u_rank``
     - ``ssb_rank``
     - gated
   * - ``u_sb0``, ``u_sb1``, ``u_mb0`` to ``u_mb3``
     - ``ssb_sram_512x64``
     - gated by their user's clock
   * - ``u_wb0``, ``u_wb1``
     - ``ssb_sram_256x64``
     - FFT clock

Each SRAM wrapper holds its macro as instance ``u_macro``, so the macros
are ``u_sb0/u_macro`` and so on.

Wrappers
--------

``ssb_sram_512x64`` and ``ssb_sram_256x64``
   Ports ``clk``, ``rst_n``, ``scan_en``, ``en``, ``we``, ``addr`` [9 or 8],
   ``wdata`` [64], ``wmask`` [64] (1 writes the bit), ``rdata`` [64]. A
   request is presented in cycle ``c`` (``en`` high, ``we`` high for a
   write). The macro clock is gated by its own ``ssb_clock_gate`` and runs
   only in cycles with a request. A read's data is captured by a flop at the
   macro pins and appears on ``rdata`` in cycle ``c + 2``, where it stays
   until the next read returns. BIST inputs are tied off and ``A_DLY`` is
   tied high.

``ssb_clock_gate``
   Ports ``clk``, ``enable``, ``test_enable``, ``gclk``. One
   ``sg13g2_slgcp_1``. ``enable`` must come from a flop or settle within
   the low phase. Every instance has ``test_enable`` on ``scan_en``.

``ssb_sync``
   Parameters ``WIDTH``, ``RESET_VALUE``. Ports ``clk``, ``rst_n``, ``d``,
   ``q``. Two flops per bit. Used only for single bits or for levels that
   change one bit at a time.

``ssb_reset_sync``
   Ports ``clk``, ``rst_in_n``, ``scan_mode``, ``rst_out_n``. An ``ssb_sync``
   with ``d`` tied high and ``rst_n`` on the raw reset, so the output
   asserts at once and releases after two edges. ``scan_mode`` selects the
   raw reset.

``ssb_sincos``
   Ports ``phase`` [16], ``cosine`` [12], ``sine`` [12]. Combinational
   table.

APB slave (``ssb_apb``)
-----------------------

APB ports as at the top, plus ``pclk``, ``apb_rst_n`` (synchronized
``presetn``), ``rst_n`` (raw core reset, for its own core-reset flag
synchronizer) and ``scan_mode``. Core side, on ``clk`` with ``core_rst_n``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``cmd_start``, ``cmd_abort``, ``cmd_done_clear``
     - out
     - pulses
   * - ``apb_in_reset``
     - out
     - level, the APB side is in reset; the core treats it as an abort
   * - ``cfg_bursts`` [2], ``cfg_lmax8``, ``cfg_pss_shift`` [5],
       ``cfg_nco_freq`` [32], ``cfg_nco_drift`` [32],
       ``cfg_burst_interval`` [24]
     - out
     - held data, which no write changes while a search runs (``presetn``
       clears it)
   * - ``core_busy``, ``core_done``
     - in
     - levels
   * - ``result_update``
     - in
     - pulse, ``result_data`` is valid and stays until the next pulse
   * - ``result_data`` [181]
     - in
     - beat 1 in 127:64, beat 0 in 63:0, ``SWEEP_CYCLES`` in 156:128,
       ``DMRS_CYCLES`` in 180:157
   * - ``irq``
     - port
     - ``core_done`` once the ``pclk`` side shows ``DONE`` set and ``BUSY``
       clear

A ``pclk`` flop holds ``DONE`` set and ``BUSY`` clear as the APB side sees
them, and crosses back into ``clk`` through an ``ssb_sync``. ``irq`` is a
``clk`` flop, the AND of that flag and ``core_done``. It rises about three
``pclk`` and three ``clk`` cycles after ``core_done`` and falls one cycle
after it.

Control (``ssb_ctrl``)
----------------------

``ssb_ctrl`` runs the search sequence. It copies ``CONFIG`` at start,
drives every command below, holds the locked candidate (slot, timing, root,
frequency), the burst count, the previous leader and the DMRS phase step,
and raises the unit gate enables. Before the DMRS pass of a burst it runs
the eight trial passes, each a DMRS pass with ``comb_write`` low, the trial
step in ``rank_slot`` and the step's offsets on the FFT, and then runs the
DMRS pass at the step that the ranking reports in ``dmrs_step``. A unit gate is enabled one cycle before a command to that
unit and stays enabled while the unit's ``busy`` is high. ``abort``
(from ``cmd_abort`` or ``apb_in_reset``) goes to every unit and returns it to
idle in one cycle, except that the ranking completes a packet that it
already offers. The sweep and DMRS counts in ``result_data`` are latched on
``send``, because such a packet can still be waiting when a new start clears
the counters.

Capture (``ssb_capture``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``s_axis_*``
     - port
     - sample stream
   * - ``nco_init``
     - in
     - pulse at search start, with ``cfg_nco_freq``
   * - ``cfg_nco_freq`` [32], ``cfg_nco_drift`` [32], ``cfg_burst_interval`` [24]
     - in
     - held configuration. ``cfg_nco_freq`` is copied on ``nco_init``, and
       the other two are read at every NCO step and gap start.
   * - ``capture_start``
     - in
     - pulse, capture one window
   * - ``gap_start``
     - in
     - pulse, advance the NCO over the burst gap
   * - ``abort``
     - in
     - pulse
   * - ``capture_done``, ``capture_restart``, ``gap_done``
     - out
     - pulses; ``capture_restart`` when a partial window is dropped
   * - ``busy``
     - out
     - level
   * - ``sample_valid``, ``sample_i`` [16], ``sample_q`` [16],
       ``sample_last``
     - out
     - derotated samples to the PSS correlator, ``sample_last`` on sample
       2,047
   * - ``sample_ready``
     - in
     - the PSS correlator takes the sample
   * - ``sb_en``, ``sb_bank``, ``sb_addr`` [9], ``sb_wdata`` [64]
     - out
     - symbol buffer write of one full word after each odd sample

Between ``capture_start`` and ``capture_done``, ``s_axis_tready`` is high
when the capture can take a sample. Samples after ``capture_done`` up to
their ``tlast`` are dropped at the next ``capture_start``.

PSS correlator (``ssb_pss``)
----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``pss_start``
     - in
     - pulse, clear the delay line; with ``track`` low also clear the list
   * - ``track``, ``locked_root`` [2], ``prev_timing`` [11], ``pss_shift`` [5]
     - in
     - held from ``pss_start``
   * - ``abort``, ``restart``
     - in
     - pulses; ``restart`` (from ``capture_restart``) clears as ``pss_start``
   * - ``sample_*``
     - in
     - from the capture
   * - ``pss_done``
     - out
     - pulse after the last sample has been correlated
   * - ``busy``
     - out
     - level
   * - ``cand_count`` [5]
     - out
     - valid slots, 0 to 16 (slots fill from 0 in a detect burst)
   * - ``cand_slot`` [4]
     - in
     - slot to read
   * - ``cand_timing`` [11], ``cand_root`` [2], ``cand_freq`` [16]
     - out
     - the slot's fields, one cycle after ``cand_slot``; the timing is
       ``T`` after the pairing and can be odd
   * - ``track_timing`` [11]
     - out
     - new timing after a track burst

FFT (``ssb_fft``)
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``fft_start``
     - in
     - pulse; accepted only while ``busy`` is low
   * - ``fft_timing`` [11], ``fft_freq`` [16], ``fft_offset`` [16],
       ``fft_kind`` [2], ``fft_nu`` [2]
     - in
     - window start, ``phi_c``, phase offset of the input rotator (0 for
       SSS), 0 for SSS or 1 to 3 for DMRS symbol, cell ID mod 4; held by
       the FFT at ``fft_start``
   * - ``wb1_hold``
     - in
     - level; the lanes use WB1, so stage 1 must not start
   * - ``sb_free``
     - out
     - pulse after the last symbol-buffer read of a transform
   * - ``fft_done``
     - out
     - pulse when the REs are in WB1 words 128 and up
   * - ``busy``
     - out
     - level, from ``fft_start`` to ``fft_done``
   * - ``sb0_*``, ``sb1_*``
     - out/in
     - symbol buffer reads (``en``, ``addr`` [9], ``rdata`` [64])
   * - ``wb0_*``, ``wb1_*``
     - out/in
     - full wrapper ports

The FFT is the only user of WB0. The top gives WB1 to the lane array while
``wb1_hold`` is high, and to the FFT otherwise.

Lane array (``ssb_lane_array``)
-------------------------------

Parameter ``LANES`` (16 to 32).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``lanes_start``
     - in
     - pulse
   * - ``lanes_kind`` [2], ``root`` [2], ``cell_id`` [10], ``lmax8``
     - in
     - 0: all SSS passes; 1 to 3: the DMRS pass of that symbol
       (1 clears the accumulators and advances the sequences first)
   * - ``wb1_en``, ``wb1_addr`` [8], ``wb1_rdata`` [64]
     - out/in
     - WB1 reads of the RE words
   * - ``wb1_hold``
     - out
     - level, from ``lanes_start`` until the last RE word of the last pass
       has been read
   * - ``res_valid``, ``res_index`` [9], ``res_i`` [25], ``res_q`` [25]
     - out
     - results, SSS ``h`` in order 0 to 335, or DMRS ``j`` 0 to 15 after
       symbol 3
   * - ``res_ready``
     - in
     - the combiner takes the result
   * - ``lanes_done``
     - out
     - pulse when the last result of the command has been taken (for
       symbols 1 and 2, when the pass has been read)
   * - ``busy``
     - out
     - level

Accumulation of the next pass overlaps the hand-over of the previous pass's
results.

Combiner (``ssb_combiner``)
---------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``comb_add``, ``comb_write``, ``burst`` [2], ``lead_drift`` [3]
     - in
     - held: add (1) or clear (0); write the banks (0 in a DMRS trial
       pass, whose write-backs reach only the ranking); ``k``; ``d*`` for
       DMRS results
   * - ``res_*``
     - in/out
     - results from the lane array; ``res_index`` 0 to 335 are SSS, DMRS
       results come with ``res_dmrs`` high
   * - ``res_dmrs``
     - in
     - the results are DMRS ``j``
   * - ``mb0_*`` to ``mb3_*``
     - out/in
     - full wrapper ports
   * - ``mw_a_valid``, ``mw_a_index`` [12], ``mw_a_i`` [32], ``mw_a_q`` [32]
     - out
     - a write-back by MB0 or MB1; ``index`` is ``m`` for SSS and
       ``2016 + j`` for DMRS
   * - ``mw_b_*``
     - out
     - the same for MB2 and MB3
   * - ``busy``
     - out
     - level, a result is held or a write is in flight

Ranking (``ssb_rank``)
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``rank_clear``, ``dmrs_clear``
     - in
     - pulses before a sweep (detect or track) and before the DMRS results
   * - ``rank_enable``, ``rank_slot`` [4], ``lmax8``
     - in
     - compare SSS writes (low in the seed sweep); current candidate slot,
       or the phase step in a DMRS pass
   * - ``mw_a_*``, ``mw_b_*``
     - in
     - write-backs
   * - ``lead_slot`` [4], ``lead_h`` [9], ``lead_d`` [3], ``lead_mag`` [32]
     - out
     - SSS leader
   * - ``dmrs_j`` [4], ``dmrs_mag`` [32], ``dmrs_step`` [3]
     - out
     - DMRS leader and the phase step of its pass; the leader is kept over
       the trial passes, and a later step never wins a tie
   * - ``send``, ``send_fields``
     - in
     - pulse with the packet fields that control owns (``found``, root,
       timing, frequency, burst, final, phase step)
   * - ``abort``
     - in
     - pulse, clears the write-backs in flight. A packet already offered is
       completed, and a ``send`` in the same cycle is not taken.
   * - ``m_axis_*``, ``irq_set``
     - port/out
     - the result stream; ``sent`` pulses when beat 1 has moved
   * - ``busy``
     - out
     - level

``DONE`` is a flop in ``ssb_ctrl`` (``core_done``), and ``irq`` a flop in
``ssb_apb``.
