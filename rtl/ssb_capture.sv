// Sample capture and NCO

module ssb_capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        nco_init,
  input  logic [31:0] cfg_nco_freq,
  input  logic [31:0] cfg_nco_drift,
  input  logic [23:0] cfg_burst_interval,

  input  logic        capture_start,
  input  logic        gap_start,
  input  logic        abort,
  output logic        capture_done,
  output logic        capture_restart,
  output logic        gap_done,
  output logic        busy,

  output logic        sample_valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        sample_last,
  input  logic        sample_ready,

  output logic        sb_en,
  output logic        sb_bank,
  output logic [8:0]  sb_addr,
  output logic [63:0] sb_wdata
);

  typedef enum logic [2:0] {
    IDLE,
    FLUSH,
    RUN,
    RESTART,
    DRAIN,
    GAP
  } state_t;

  state_t state;

  logic        packet_open;
  logic [10:0] window_count;
  logic        accept;
  logic        take_sample;
  logic        early_last;

  logic [31:0] nco_phase;
  logic [47:0] nco_freq;
  logic [1:0]  phase_carry;
  logic        freq_carry;
  logic        nco_step;
  logic [31:0] start_phase;
  logic [47:0] start_freq;
  logic [47:0] drift_step;
  logic [17:0] phase_low_sum;
  logic [24:0] freq_low_sum;
  logic [23:0] gap_count;

  logic [7:0]         table_offset;
  logic [10:0]        near_value;
  logic [10:0]        far_value;
  logic [1:0]         x_quadrant;
  logic [10:0]        x_near;
  logic [10:0]        x_far;
  logic [10:0]        x_index;
  logic [4:0]         stage;
  logic               result_pending;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [11:0] c_reg;
  logic signed [11:0] s_reg;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [21:0] partial_a_low;
  logic signed [21:0] partial_a_high;
  logic signed [21:0] partial_b_low;
  logic signed [21:0] partial_b_high;
  logic [28:0]        word_a_low;
  logic [28:0]        word_b_low;
  logic [28:0]        word_a_high;
  logic [28:0]        word_b_high;
  logic [28:0]        first_sum;
  logic [28:0]        first_carry;
  logic [28:0]        save_sum;
  logic [28:0]        save_carry;
  logic [2:0]         block_carry;
  (* keep *) logic [8:0] block_0;
  (* keep *) logic [7:0] block_1 [2];
  (* keep *) logic [7:0] block_2 [2];
  (* keep *) logic [6:0] block_3 [2];
  logic signed [28:0] rotated_sum;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic [10:0]        y_index;
  logic               move_result;
  logic               derotator_idle_next;
  logic               window_flushed;

  logic [31:0] even_word;

  // Round by 11 bits, ties away from zero, and saturate to 16 bits
  function automatic logic signed [15:0] round_saturate(input logic signed [28:0] value);
    logic signed [29:0] biased;
    logic signed [18:0] shifted;
    biased  = {value[28], value} + 30'sd1024 - {29'd0, value[28]};
    shifted = biased[29:11];
    if (shifted > 19'sd32767) begin
      round_saturate = 16'sh7fff;
    end else if (shifted < -19'sd32768) begin
      round_saturate = 16'sh8000;
    end else begin
      round_saturate = shifted[15:0];
    end
  endfunction

  assign drift_step = {{16{cfg_nco_drift[31]}}, cfg_nco_drift};

  assign accept      = s_axis_tvalid & s_axis_tready;
  assign early_last  = s_axis_tlast & (window_count != 11'd2047);
  assign take_sample = accept & (state == RUN) & ~early_last;

  // Control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      packet_open     <= 1'b0;
      window_count    <= '0;
      gap_count       <= '0;
      capture_done    <= 1'b0;
      capture_restart <= 1'b0;
      gap_done        <= 1'b0;
    end else begin
      capture_done    <= 1'b0;
      capture_restart <= 1'b0;
      gap_done        <= 1'b0;

      if (abort) begin
        state       <= IDLE;
        packet_open <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (capture_start) begin
              window_count <= '0;
              if (packet_open) begin
                state <= FLUSH;
              end else begin
                state <= RUN;
              end
            end else if (gap_start) begin
              gap_count <= (cfg_burst_interval < 24'd2048) ? 24'd0 : cfg_burst_interval - 24'd2048;
              state     <= GAP;
            end
          end

          FLUSH: begin
            if (accept && s_axis_tlast) begin
              packet_open <= 1'b0;
              state       <= RUN;
            end
          end

          RUN: begin
            if (accept) begin
              if (early_last) begin
                state <= RESTART;
              end else if (window_count == 11'd2047) begin
                packet_open <= ~s_axis_tlast;
                state       <= DRAIN;
              end else begin
                window_count <= window_count + 11'd1;
              end
            end
          end

          // Wait until the partial window has left, so the correlator clears after its last sample
          RESTART: begin
            if (window_flushed) begin
              window_count    <= '0;
              capture_restart <= 1'b1;
              state           <= RUN;
            end
          end

          DRAIN: begin
            if (sample_valid && sample_ready && sample_last) begin
              capture_done <= 1'b1;
              state        <= IDLE;
            end
          end

          GAP: begin
            if (gap_count == 24'd0) begin
              gap_done <= 1'b1;
              state    <= IDLE;
            end else begin
              gap_count <= gap_count - 24'd1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // NCO phase and frequency
  // Both accumulators add their low half in a step and pass its carry to the high half in the next
  // cycle, and any cycle without a step settles the last carry. A gap steps every cycle, so a step
  // takes the pending frequency carry into the phase. The phase is read only after a cycle without
  // a step (samples are at least two cycles apart), when both carries are zero.
  assign nco_step      = take_sample | (state == GAP && gap_count != 24'd0);
  assign freq_low_sum  = {1'b0, nco_freq[23:0]} + {1'b0, drift_step[23:0]};
  assign phase_low_sum = {2'b00, nco_phase[15:0]} + {2'b00, nco_freq[31:16]} + {9'd0, freq_carry, 8'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase   <= '0;
      nco_freq    <= '0;
      phase_carry <= '0;
      freq_carry  <= 1'b0;
    end else if (nco_init) begin
      nco_phase   <= '0;
      nco_freq    <= {cfg_nco_freq, 16'd0};
      phase_carry <= '0;
      freq_carry  <= 1'b0;
    end else if (!abort && nco_step) begin
      nco_phase   <= {nco_phase[31:16] + nco_freq[47:32] + 16'(phase_carry), phase_low_sum[15:0]};
      nco_freq    <= {nco_freq[47:24] + drift_step[47:24] + 24'(freq_carry), freq_low_sum[23:0]};
      phase_carry <= phase_low_sum[17:16];
      freq_carry  <= freq_low_sum[24];
    end else if (!abort && state == RESTART) begin
      nco_phase   <= start_phase;
      nco_freq    <= start_freq;
      phase_carry <= '0;
      freq_carry  <= 1'b0;
    end else if (phase_carry != 2'd0 || freq_carry) begin
      nco_phase[31:16] <= nco_phase[31:16] + 16'(phase_carry);
      nco_freq[47:24]  <= nco_freq[47:24] + 24'(freq_carry);
      phase_carry      <= '0;
      freq_carry       <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_phase <= '0;
      start_freq  <= '0;
    end else if (!nco_init && !abort && state == IDLE && capture_start) begin
      start_phase <= nco_phase;
      start_freq  <= nco_freq;
    end
  end

  // Stream ready from a flop
  assign derotator_idle_next = (stage == 5'd0) && (!result_pending || move_result);
  assign window_flushed      = (stage == 5'd0) && !result_pending && !sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else if (abort) begin
      s_axis_tready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          s_axis_tready <= capture_start & (packet_open | derotator_idle_next);
        end
        FLUSH: begin
          s_axis_tready <= ~(accept & s_axis_tlast) | derotator_idle_next;
        end
        RUN: begin
          s_axis_tready <= ~accept & derotator_idle_next;
        end
        RESTART: begin
          s_axis_tready <= window_flushed;
        end
        default: begin
          s_axis_tready <= 1'b0;
        end
      endcase
    end
  end

  // Look up the quarter-wave table for the phase of the next sample, which is settled by then
  assign table_offset = nco_phase[29:22];

  ssb_sine_table u_near (
    .index ({1'b0, table_offset}),
    .value (near_value)
  );

  ssb_sine_table u_far (
    .index (9'd256 - {1'b0, table_offset}),
    .value (far_value)
  );

  // Load the sample and its table values, then swap I and Q for the second product pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a  <= '0;
      operand_b  <= '0;
      x_quadrant <= '0;
      x_near     <= '0;
      x_far      <= '0;
      x_index    <= '0;
    end else if (take_sample) begin
      operand_a  <= s_axis_tdata[15:0];
      operand_b  <= s_axis_tdata[31:16];
      x_quadrant <= nco_phase[31:30];
      x_near     <= near_value;
      x_far      <= far_value;
      x_index    <= window_count;
    end else if (stage[1]) begin
      operand_a <= operand_b;
      operand_b <= operand_a;
    end
  end

  // Step through table, products, sums and rounding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (abort) begin
      stage <= '0;
    end else if (take_sample) begin
      stage <= 5'd1;
    end else begin
      stage <= {stage[3:0], 1'b0};
    end
  end

  // Fold the quarter wave into the four quadrants
  always_comb begin
    case (x_quadrant)
      2'd0: begin
        sine   = {1'b0, x_near};
        cosine = {1'b0, x_far};
      end
      2'd1: begin
        sine   = {1'b0, x_far};
        cosine = -{1'b0, x_near};
      end
      2'd2: begin
        sine   = -{1'b0, x_near};
        cosine = -{1'b0, x_far};
      end
      default: begin
        sine   = -{1'b0, x_far};
        cosine = {1'b0, x_near};
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_reg <= '0;
      s_reg <= '0;
    end else if (stage[0]) begin
      c_reg <= cosine;
      s_reg <= sine;
    end else if (stage[1]) begin
      s_reg <= -s_reg;
    end
  end

  // Take xI*c and xQ*s first, then xQ*c and xI*(-s), so that both sums are additions
  // Each product is kept as two partial products on the low and the signed high six bits of the
  // table value, and the four are added in the next stage. This keeps the long carry chain of a
  // whole product out of the multiplier stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_a_low  <= '0;
      partial_a_high <= '0;
      partial_b_low  <= '0;
      partial_b_high <= '0;
    end else if (stage[1] || stage[2]) begin
      partial_a_low  <= operand_a * $signed({1'b0, c_reg[5:0]});
      partial_a_high <= operand_a * $signed(c_reg[11:6]);
      partial_b_low  <= operand_b * $signed({1'b0, s_reg[5:0]});
      partial_b_high <= operand_b * $signed(s_reg[11:6]);
    end
  end

  // Reduce the four partial products to a sum and a carry word
  assign word_a_low  = {{7{partial_a_low[21]}}, partial_a_low};
  assign word_b_low  = {{7{partial_b_low[21]}}, partial_b_low};
  assign word_a_high = {partial_a_high[21], partial_a_high, 6'd0};
  assign word_b_high = {partial_b_high[21], partial_b_high, 6'd0};
  assign first_sum   = word_a_low ^ word_b_low ^ word_a_high;
  assign first_carry = {28'((word_a_low & word_b_low) | (word_a_low & word_a_high) | (word_b_low & word_a_high)), 1'b0};
  assign save_sum    = first_sum ^ first_carry ^ word_b_high;
  assign save_carry  = {28'((first_sum & first_carry) | (first_sum & word_b_high) | (first_carry & word_b_high)), 1'b0};

  // Add the two words in carry-select blocks of 8, 7, 7 and 7 bits
  // The block sums are kept, because ABC otherwise folds them back into one ripple adder.
  assign block_0    = 9'(save_sum[7:0]) + 9'(save_carry[7:0]);
  assign block_1[0] = 8'(save_sum[14:8]) + 8'(save_carry[14:8]);
  assign block_1[1] = 8'(save_sum[14:8]) + 8'(save_carry[14:8]) + 8'd1;
  assign block_2[0] = 8'(save_sum[21:15]) + 8'(save_carry[21:15]);
  assign block_2[1] = 8'(save_sum[21:15]) + 8'(save_carry[21:15]) + 8'd1;
  assign block_3[0] = save_sum[28:22] + save_carry[28:22];
  assign block_3[1] = save_sum[28:22] + save_carry[28:22] + 7'd1;

  assign block_carry[0] = block_0[8];
  assign block_carry[1] = block_1[0][7] | (block_1[1][7] & block_carry[0]);
  assign block_carry[2] = block_2[0][7] | (block_2[1][7] & block_carry[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_sum <= '0;
    end else if (stage[2] || stage[3]) begin
      rotated_sum <= {block_3[block_carry[2]], block_2[block_carry[1]][6:0], block_1[block_carry[0]][6:0], block_0[7:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i            <= '0;
      y_q            <= '0;
      y_index        <= '0;
      result_pending <= 1'b0;
    end else if (abort) begin
      result_pending <= 1'b0;
    end else begin
      if (stage[3]) begin
        y_i     <= round_saturate(rotated_sum);
        y_index <= x_index;
      end

      if (stage[4]) begin
        y_q            <= round_saturate(rotated_sum);
        result_pending <= 1'b1;
      end else if (move_result) begin
        result_pending <= 1'b0;
      end
    end
  end

  // Hand the sample to the correlator
  assign move_result = result_pending & (~sample_valid | sample_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i     <= '0;
      sample_q     <= '0;
      sample_last  <= 1'b0;
    end else if (abort) begin
      sample_valid <= 1'b0;
    end else if (move_result) begin
      sample_valid <= 1'b1;
      sample_i     <= y_i;
      sample_q     <= y_q;
      sample_last  <= (y_index == 11'd2047);
    end else if (sample_ready) begin
      sample_valid <= 1'b0;
    end
  end

  // Write the symbol buffer after each odd sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_word <= '0;
      sb_en     <= 1'b0;
      sb_bank   <= 1'b0;
      sb_addr   <= '0;
      sb_wdata  <= '0;
    end else begin
      sb_en <= 1'b0;
      if (move_result && !abort) begin
        if (!y_index[0]) begin
          even_word <= {y_q, y_i};
        end else begin
          sb_en    <= 1'b1;
          sb_bank  <= y_index[7];
          sb_addr  <= {y_index[10:8], y_index[6:1]};
          sb_wdata <= {y_q, y_i, even_word};
        end
      end
    end
  end

  assign busy = (state != IDLE) | (stage != 5'd0) | result_pending | sample_valid | sb_en;

endmodule
