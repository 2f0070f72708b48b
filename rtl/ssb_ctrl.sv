// Search control

module ssb_ctrl (
  input  logic          clk,
  input  logic          rst_n,

  // Commands and status
  input  logic          cmd_start,
  input  logic          cmd_abort,
  input  logic          cmd_done_clear,
  input  logic          apb_in_reset,
  input  logic [1:0]    cfg_bursts,
  input  logic          cfg_lmax8,
  input  logic [4:0]    cfg_pss_shift,
  output logic          core_busy,
  output logic          core_done,
  output logic          result_update,
  output logic [180:0]  result_data,

  // Unit gates and abort
  output logic          gate_capture,
  output logic          gate_pss,
  output logic          gate_fft,
  output logic          gate_lanes,
  output logic          gate_comb,
  output logic          gate_rank,
  output logic          abort,

  // Capture
  input  logic          s_axis_tvalid,
  output logic          nco_init,
  output logic          capture_start,
  output logic          gap_start,
  input  logic          capture_done,
  input  logic          gap_done,
  input  logic          capture_busy,

  // PSS correlator
  output logic          pss_start,
  output logic          track,
  output logic [1:0]    locked_root,
  output logic [10:0]   prev_timing,
  output logic [4:0]    pss_shift,
  input  logic          pss_done,
  input  logic          pss_busy,
  input  logic [4:0]    cand_count,
  output logic [3:0]    cand_slot,
  input  logic [10:0]   cand_timing,
  input  logic [1:0]    cand_root,
  input  logic [15:0]   cand_freq,
  input  logic [10:0]   track_timing,

  // FFT
  output logic          fft_start,
  output logic [10:0]   fft_timing,
  output logic [15:0]   fft_freq,
  output logic [15:0]   fft_offset,
  output logic [1:0]    fft_kind,
  output logic [1:0]    fft_nu,
  input  logic          fft_done,
  input  logic          fft_busy,
  input  logic          sb_read,

  // Lane array
  output logic          lanes_start,
  output logic [1:0]    lanes_kind,
  output logic [1:0]    lanes_root,
  output logic [9:0]    cell_id,
  output logic          lmax8,
  input  logic          lanes_done,
  input  logic          lanes_busy,

  // Combiner
  output logic          comb_add,
  output logic          comb_write,
  output logic [1:0]    burst,
  output logic [2:0]    lead_drift,
  output logic          res_dmrs,
  input  logic          comb_busy,
  input  logic          metric_write,

  // Ranking and result stream
  output logic          rank_clear,
  output logic          dmrs_clear,
  output logic          rank_enable,
  output logic [3:0]    rank_slot,
  input  logic [3:0]    lead_slot,
  input  logic [8:0]    lead_h,
  input  logic [2:0]    lead_d,
  input  logic [2:0]    dmrs_step,
  input  logic          rank_busy,
  output logic          send,
  output logic          send_found,
  output logic [1:0]    send_root,
  output logic [10:0]   send_timing,
  output logic [15:0]   send_freq,
  output logic [2:0]    send_step,
  output logic [1:0]    send_burst,
  output logic          send_final,
  input  logic          sent,
  input  logic [63:0]   m_axis_tdata,
  input  logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  input  logic          m_axis_tlast
);

  typedef enum logic [3:0] {
    IDLE,
    NCO_PREP,
    NCO_LOAD,
    WAIT_BURST,
    CAPTURE_PREP,
    CAPTURE,
    POST_CAPTURE,
    SWEEP_PREP,
    SWEEP,
    LOCK_READ,
    DMRS_PREP,
    SEND_WAIT,
    SEND
  } state_t;

  typedef enum logic [1:0] {
    SEG_DETECT,
    SEG_SEED,
    SEG_TRACK,
    SEG_DMRS
  } segment_t;

  localparam logic [10:0] OFFSET_SYMBOL1 = 11'd274;
  localparam logic [10:0] OFFSET_SYMBOL2 = 11'd548;
  localparam logic [10:0] OFFSET_SYMBOL3 = 11'd822;

  state_t      state;
  segment_t    segment;
  logic [2:0]  wait_count;
  logic [1:0]  bursts;
  logic        found;
  logic        abort_armed;
  logic        done;
  logic        gap_active;
  logic        capture_seen;
  logic        pss_seen;

  // Locked candidate and leader of the previous burst
  logic [3:0]  locked_slot;
  logic [10:0] locked_timing;
  logic [15:0] locked_freq;
  logic [8:0]  previous_h;
  logic [2:0]  previous_d;

  // Transform and lane jobs of one segment
  logic [4:0]  job_count;
  logic [4:0]  fft_job;
  logic [4:0]  lane_job;
  logic        fft_inflight;
  logic        fft_finished;
  logic        lanes_inflight;
  logic [1:0]  fft_root;
  logic [3:0]  fft_slot;
  logic [2:0]  drain_count;
  logic [1:0]  cand_settle;

  // DMRS phase step, the trial step in a trial pass and the chosen one after them
  logic        trial;
  logic [2:0]  phase_step;
  logic [2:0]  step_eighths;

  // Sweep and DMRS timing
  logic        work_counting;
  logic [23:0] work_count;
  logic [23:0] sweep_cycles;
  logic [4:0]  sweep_total;
  logic [23:0] dmrs_cycles;

  logic        abort_request;
  logic        final_burst;
  logic        cand_valid;
  logic        fft_ready;
  logic        lanes_ready;
  logic        drained;
  logic [10:0] job_offset;
  logic [9:0]  lead_cell;

  assign abort_request = (cmd_abort | apb_in_reset) & (state != IDLE);
  assign final_burst   = ~found | (burst == bursts);
  assign track         = burst != 2'd0;
  assign prev_timing   = locked_timing;
  assign lead_cell     = 10'(lead_h) + 10'(lead_h) + 10'(lead_h) + 10'(locked_root);
  assign comb_write    = ~trial;

  // Candidate fields follow cand_slot by one cycle, so wait for two
  assign cand_valid = (cand_slot == fft_job[3:0]) & (cand_settle == 2'd2);

  always_comb begin
    case (segment)
      SEG_DMRS: begin
        case (fft_job[1:0])
          2'd0:    job_offset = OFFSET_SYMBOL1;
          2'd1:    job_offset = OFFSET_SYMBOL2;
          default: job_offset = OFFSET_SYMBOL3;
        endcase
      end
      default: job_offset = OFFSET_SYMBOL2;
    endcase
  end

  // Turn DMRS symbols 1 and 3 back and forward by the phase step, in eighths of a turn
  always_comb begin
    case (fft_job[1:0])
      2'd0:    step_eighths = 3'd0 - phase_step;
      2'd2:    step_eighths = phase_step;
      default: step_eighths = 3'd0;
    endcase
  end

  // The next transform may start once the lanes hold WB1 for the previous one
  assign fft_ready = (fft_job < job_count) & (fft_job == lane_job) & ~fft_inflight & ~fft_busy
                   & ~fft_start & ((segment != SEG_DETECT) | cand_valid);

  // A new lane job waits for the combiner, so rank_slot never changes under a write-back
  assign lanes_ready = fft_finished & ~lanes_inflight & ~lanes_busy & ~lanes_start & ~comb_busy;

  assign drained = (lane_job == job_count) & ~fft_inflight & ~fft_busy & ~lanes_inflight
                 & ~lanes_busy & ~lanes_start & ~comb_busy & ~metric_write & ~rank_busy;

  // Candidate list read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_slot   <= 4'd0;
      cand_settle <= 2'd0;
    end else begin
      if (state == LOCK_READ) begin
        cand_slot <= lead_slot;
      end else begin
        cand_slot <= fft_job[3:0];
      end
      if (((state == LOCK_READ) ? lead_slot : fft_job[3:0]) != cand_slot) begin
        cand_settle <= 2'd0;
      end else if (cand_settle != 2'd2) begin
        cand_settle <= cand_settle + 2'd1;
      end
    end
  end

  // Search sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      segment        <= SEG_DETECT;
      wait_count     <= 3'd0;
      bursts         <= 2'd0;
      lmax8          <= 1'b0;
      pss_shift      <= 5'd1;
      burst          <= 2'd0;
      found          <= 1'b0;
      abort_armed    <= 1'b0;
      abort          <= 1'b0;
      gap_active     <= 1'b0;
      capture_seen   <= 1'b0;
      pss_seen       <= 1'b0;
      done           <= 1'b0;
      nco_init       <= 1'b0;
      capture_start  <= 1'b0;
      gap_start      <= 1'b0;
      pss_start      <= 1'b0;
      fft_start      <= 1'b0;
      lanes_start    <= 1'b0;
      rank_clear     <= 1'b0;
      dmrs_clear     <= 1'b0;
      send           <= 1'b0;
      locked_slot    <= 4'd0;
      locked_timing  <= 11'd0;
      locked_root    <= 2'd0;
      locked_freq    <= 16'd0;
      previous_h     <= 9'd0;
      previous_d     <= 3'd0;
      job_count      <= 5'd0;
      fft_job        <= 5'd0;
      lane_job       <= 5'd0;
      fft_inflight   <= 1'b0;
      fft_finished   <= 1'b0;
      lanes_inflight <= 1'b0;
      fft_root       <= 2'd0;
      fft_slot       <= 4'd0;
      drain_count    <= 3'd0;
      fft_timing     <= 11'd0;
      fft_freq       <= 16'd0;
      fft_offset     <= 16'd0;
      fft_kind       <= 2'd0;
      fft_nu         <= 2'd0;
      lanes_kind     <= 2'd0;
      lanes_root     <= 2'd0;
      cell_id        <= 10'd0;
      comb_add       <= 1'b0;
      trial          <= 1'b0;
      phase_step     <= 3'd0;
      lead_drift     <= 3'd0;
      res_dmrs       <= 1'b0;
      rank_enable    <= 1'b0;
      rank_slot      <= 4'd0;
      send_found     <= 1'b0;
      send_root      <= 2'd0;
      send_timing    <= 11'd0;
      send_freq      <= 16'd0;
      send_step      <= 3'd0;
      send_burst     <= 2'd0;
      send_final     <= 1'b0;
    end else begin
      nco_init      <= 1'b0;
      capture_start <= 1'b0;
      gap_start     <= 1'b0;
      pss_start     <= 1'b0;
      fft_start     <= 1'b0;
      lanes_start   <= 1'b0;
      rank_clear    <= 1'b0;
      dmrs_clear    <= 1'b0;
      send          <= 1'b0;

      // Hold the abort back one cycle while every unit gate opens
      abort_armed <= 1'b0;
      abort       <= abort_armed;

      if (wait_count != 3'd7) begin
        wait_count <= wait_count + 3'd1;
      end

      if (gap_done) begin
        gap_active <= 1'b0;
      end

      // Clear DONE on its write and on an APB reset
      if (cmd_done_clear | apb_in_reset) begin
        done <= 1'b0;
      end

      if (abort_request) begin
        state          <= IDLE;
        abort_armed    <= 1'b1;
        gap_active     <= 1'b0;
        fft_inflight   <= 1'b0;
        fft_finished   <= 1'b0;
        lanes_inflight <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (cmd_start & ~apb_in_reset & ~abort_armed & ~abort) begin
              state      <= NCO_PREP;
              wait_count <= 3'd0;
              bursts     <= cfg_bursts;
              lmax8      <= cfg_lmax8;
              pss_shift  <= (cfg_pss_shift == 5'd0) ? 5'd1 : cfg_pss_shift;
              burst      <= 2'd0;
              found      <= 1'b1;
              done       <= 1'b0;
            end
          end

          NCO_PREP: begin
            if (wait_count == 3'd1) begin
              state    <= NCO_LOAD;
              nco_init <= 1'b1;
            end
          end

          NCO_LOAD: begin
            state <= WAIT_BURST;
          end

          // Leave the capture and PSS clocks off until a sample is offered
          WAIT_BURST: begin
            if (s_axis_tvalid & ~gap_active & ~gap_start & ~capture_busy) begin
              state      <= CAPTURE_PREP;
              wait_count <= 3'd0;
            end
          end

          CAPTURE_PREP: begin
            if (wait_count == 3'd1) begin
              state         <= CAPTURE;
              capture_start <= 1'b1;
              pss_start     <= 1'b1;
              capture_seen  <= 1'b0;
              pss_seen      <= 1'b0;
            end
          end

          CAPTURE: begin
            if (capture_done) begin
              capture_seen <= 1'b1;
            end
            if (pss_done) begin
              pss_seen <= 1'b1;
            end
            if ((capture_seen | capture_done) & (pss_seen | pss_done)) begin
              state      <= POST_CAPTURE;
              wait_count <= 3'd0;
            end
          end

          POST_CAPTURE: begin
            if (wait_count == 3'd3) begin
              fft_job      <= 5'd0;
              lane_job     <= 5'd0;
              fft_finished <= 1'b0;
              drain_count  <= 3'd0;
              comb_add     <= 1'b0;
              trial        <= 1'b0;
              res_dmrs     <= 1'b0;
              rank_enable  <= 1'b1;
              if (burst == 2'd0 && cand_count == 5'd0) begin
                found      <= 1'b0;
                state      <= SEND_WAIT;
                wait_count <= 3'd0;
              end else begin
                state      <= SWEEP_PREP;
                rank_clear <= 1'b1;
                if (burst != bursts) begin
                  gap_start  <= 1'b1;
                  gap_active <= 1'b1;
                end
                if (burst == 2'd0) begin
                  segment   <= SEG_DETECT;
                  job_count <= cand_count;
                end else begin
                  segment       <= SEG_TRACK;
                  job_count     <= 5'd1;
                  comb_add      <= 1'b1;
                  locked_timing <= track_timing;
                end
              end
            end
          end

          SWEEP_PREP: begin
            state <= SWEEP;
          end

          SWEEP: begin
            // Start a transform
            if (fft_ready) begin
              fft_start    <= 1'b1;
              fft_inflight <= 1'b1;
              fft_job      <= fft_job + 5'd1;
              fft_kind     <= (segment == SEG_DMRS) ? fft_job[1:0] + 2'd1 : 2'd0;
              fft_nu       <= (segment == SEG_DMRS) ? cell_id[1:0] : 2'd0;
              fft_offset   <= (segment == SEG_DMRS) ? {step_eighths, 13'd0} : 16'd0;
              if (segment == SEG_DETECT) begin
                fft_timing <= cand_timing + job_offset;
                fft_freq   <= cand_freq;
                fft_root   <= cand_root;
                fft_slot   <= fft_job[3:0];
              end else begin
                fft_timing <= locked_timing + job_offset;
                fft_freq   <= locked_freq;
                fft_root   <= locked_root;
                fft_slot   <= (segment == SEG_DMRS) ? {1'b0, phase_step} : locked_slot;
              end
            end

            if (fft_done) begin
              fft_inflight <= 1'b0;
              fft_finished <= 1'b1;
            end

            // Hand the REs to the lanes
            if (lanes_ready) begin
              lanes_start    <= 1'b1;
              lanes_inflight <= 1'b1;
              fft_finished   <= 1'b0;
              lane_job       <= lane_job + 5'd1;
              lanes_kind     <= (segment == SEG_DMRS) ? lane_job[1:0] + 2'd1 : 2'd0;
              lanes_root     <= fft_root;
              rank_slot      <= fft_slot;
            end

            if (lanes_done) begin
              lanes_inflight <= 1'b0;
            end

            // Let the last write-backs reach the ranking before moving on
            if (drained) begin
              if (drain_count != 3'd4) begin
                drain_count <= drain_count + 3'd1;
              end
            end else begin
              drain_count <= 3'd0;
            end

            if (drained & (drain_count == 3'd4)) begin
              wait_count <= 3'd0;
              case (segment)
                SEG_DETECT: state <= LOCK_READ;
                SEG_DMRS:   state <= trial ? DMRS_PREP : SEND_WAIT;
                default:    state <= DMRS_PREP;
              endcase
            end
          end

          LOCK_READ: begin
            if (cand_slot == lead_slot && cand_settle == 2'd2) begin
              state         <= SWEEP_PREP;
              segment       <= SEG_SEED;
              locked_slot   <= lead_slot;
              locked_timing <= cand_timing;
              locked_root   <= cand_root;
              locked_freq   <= cand_freq;
              job_count     <= 5'd1;
              fft_job       <= 5'd0;
              lane_job      <= 5'd0;
              drain_count   <= 3'd0;
              rank_enable   <= 1'b0;
            end
          end

          // Run the eight trial passes, which write no metric, then the DMRS pass at the best step.
          // The ranking keeps the DMRS leader over all trial passes, with the step above j in its key,
          // so that its step is the best one and the lowest step wins a tie.
          // DMRS words are added only while the SSS leader stays where it was.
          DMRS_PREP: begin
            if (wait_count == 3'd1) begin
              state       <= SWEEP;
              segment     <= SEG_DMRS;
              cell_id     <= lead_cell;
              lead_drift  <= lead_d;
              res_dmrs    <= 1'b1;
              job_count   <= 5'd3;
              fft_job     <= 5'd0;
              lane_job    <= 5'd0;
              drain_count <= 3'd0;
              if (segment != SEG_DMRS) begin
                trial      <= 1'b1;
                phase_step <= 3'd0;
                dmrs_clear <= 1'b1;
                comb_add   <= 1'b0;
              end else if (phase_step != 3'd7) begin
                phase_step <= phase_step + 3'd1;
              end else begin
                trial      <= 1'b0;
                phase_step <= dmrs_step;
                dmrs_clear <= 1'b1;
                // Keep burst 0's DMRS words at burst 1 for the same hypothesis, since burst 0
                // turns every drift bin alike and its leading bin is 0 on a tie
                comb_add   <= (burst != 2'd0) & (lead_h == previous_h) & ((burst == 2'd1) | (lead_d == previous_d));
                previous_h <= lead_h;
                previous_d <= lead_d;
              end
            end
          end

          SEND_WAIT: begin
            if (wait_count != 3'd0 && !rank_busy && !comb_busy) begin
              state       <= SEND;
              send        <= 1'b1;
              send_found  <= found;
              send_root   <= found ? locked_root : 2'd0;
              send_timing <= found ? locked_timing : 11'd0;
              send_freq   <= found ? locked_freq : 16'd0;
              send_step   <= found ? phase_step : 3'd0;
              send_burst  <= burst;
              send_final  <= final_burst;
            end
          end

          SEND: begin
            if (sent) begin
              if (final_burst) begin
                state <= IDLE;
                done  <= 1'b1;
              end else begin
                state <= WAIT_BURST;
                burst <= burst + 2'd1;
              end
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Unit gates, one cycle behind the state so that every gate opens a cycle
  // before its first command and stays open for the cycle after the last
  logic window_capture;
  logic window_pss;
  logic window_sweep;
  logic window_send;
  logic opening_all;

  assign window_capture = (state == NCO_PREP) | (state == NCO_LOAD) | (state == CAPTURE_PREP)
                        | (state == CAPTURE) | (state == POST_CAPTURE) | gap_active;
  assign window_pss     = (state == CAPTURE_PREP) | (state == CAPTURE) | (state == POST_CAPTURE)
                        | (state == LOCK_READ)
                        | (((state == SWEEP_PREP) | (state == SWEEP)) & (segment == SEG_DETECT));
  assign window_sweep   = (state == POST_CAPTURE) | (state == SWEEP_PREP) | (state == SWEEP)
                        | (state == LOCK_READ) | (state == DMRS_PREP);
  assign window_send    = (state == SEND_WAIT) | (state == SEND);
  assign opening_all    = abort_armed | abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_capture <= 1'b0;
      gate_pss     <= 1'b0;
      gate_fft     <= 1'b0;
      gate_lanes   <= 1'b0;
      gate_comb    <= 1'b0;
      gate_rank    <= 1'b0;
    end else begin
      gate_capture <= window_capture | capture_busy | opening_all;
      gate_pss     <= window_pss | pss_busy | opening_all;
      gate_fft     <= window_sweep | fft_busy | lanes_busy | opening_all;
      gate_lanes   <= window_sweep | lanes_busy | opening_all;
      gate_comb    <= window_sweep | window_send | lanes_busy | comb_busy | opening_all;
      gate_rank    <= window_sweep | window_send | comb_busy | rank_busy | opening_all;
    end
  end

  // Cycle counts of the detect sweep and of each burst's DMRS work, both ends included
  // One counter serves both, because the DMRS work of a burst starts after its sweep count has
  // ended. It starts on the first read of the first trial pass and runs through the later passes,
  // and it stops once the packet is due, so it holds while the engine waits for a burst.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_counting <= 1'b0;
      work_count    <= 24'd0;
      sweep_cycles  <= 24'd0;
      sweep_total   <= 5'd0;
      dmrs_cycles   <= 24'd0;
    end else if (state == IDLE) begin
      work_counting <= 1'b0;
      if (cmd_start & ~apb_in_reset & ~abort_armed & ~abort) begin
        sweep_cycles <= 24'd0;
        sweep_total  <= 5'd0;
        dmrs_cycles  <= 24'd0;
      end
    end else begin
      if (state == SWEEP && sb_read && !work_counting && (segment == SEG_DETECT || segment == SEG_DMRS)) begin
        work_counting <= 1'b1;
        work_count    <= 24'd1;
      end else if (work_counting && work_count != 24'hFF_FFFF) begin
        work_count <= work_count + 24'd1;
      end

      if (work_counting && segment == SEG_SEED && metric_write) begin
        sweep_cycles <= work_count + 24'd1;
      end

      if (work_counting && segment == SEG_DMRS && !trial && metric_write) begin
        dmrs_cycles <= work_count + 24'd1;
      end

      if (state == SWEEP && segment == SEG_DETECT) begin
        sweep_total <= job_count + 5'd1;
      end

      if ((state == DMRS_PREP && segment != SEG_DMRS) || state == SEND_WAIT) begin
        work_counting <= 1'b0;
      end
    end
  end

  // Latch the counts with the packet
  // An aborted search's packet can still be waiting at the sink when the next START clears the
  // counters, so the result words take the counts as they stood when the packet was sent.
  logic [23:0] packet_sweep_cycles;
  logic [4:0]  packet_sweep_total;
  logic [23:0] packet_dmrs_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_sweep_cycles <= 24'd0;
      packet_sweep_total  <= 5'd0;
      packet_dmrs_cycles  <= 24'd0;
    end else if (send) begin
      packet_sweep_cycles <= sweep_cycles;
      packet_sweep_total  <= sweep_total;
      packet_dmrs_cycles  <= dmrs_cycles;
    end
  end

  // Status towards the APB side
  logic [53:0] beat0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      beat0     <= 54'd0;
    end else begin
      core_busy <= state != IDLE;
      if (m_axis_tvalid & m_axis_tready & ~m_axis_tlast) begin
        beat0 <= m_axis_tdata[53:0];
      end
    end
  end

  assign core_done     = done;
  assign result_update = m_axis_tvalid & m_axis_tready & m_axis_tlast;
  assign result_data   = {packet_dmrs_cycles, packet_sweep_total, packet_sweep_cycles, m_axis_tdata, 10'd0, beat0};

endmodule
