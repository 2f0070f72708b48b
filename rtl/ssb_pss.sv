// PSS correlator and candidate list

module ssb_pss
  import ssb_pss_ref_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pss_start,
  input  logic        track,
  input  logic [1:0]  locked_root,
  input  logic [10:0] prev_timing,
  input  logic [4:0]  pss_shift,
  input  logic        abort,
  input  logic        restart,

  input  logic        sample_valid,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        sample_last,
  output logic        sample_ready,

  output logic        pss_done,
  output logic        busy,

  output logic [4:0]  cand_count,
  input  logic [3:0]  cand_slot,
  output logic [10:0] cand_timing,
  output logic [1:0]  cand_root,
  output logic [15:0] cand_freq,
  output logic [10:0] track_timing
);

  localparam int unsigned SLOTS       = 16;
  localparam logic [9:0]  DETECT_LOW  = 10'd126;
  localparam logic [9:0]  DETECT_HIGH = 10'd613;
  localparam logic [10:0] LAST_TIMING = 11'd970;

  logic clear;
  logic running;

  // Pair input and lag-one product
  logic               have_even;
  logic signed [15:0] even_i;
  logic signed [15:0] even_q;
  logic signed [16:0] pair_i;
  logic signed [16:0] pair_q;
  logic signed [16:0] prev_i;
  logic signed [16:0] prev_q;
  logic               pair_last;
  logic [7:0]         calc;
  logic               take_even;
  logic               take_odd;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [33:0] product;
  logic signed [33:0] partial;
  logic signed [34:0] round_in;
  logic signed [35:0] biased;
  logic signed [35:0] shifted;
  logic [4:0]         shift;
  logic signed [3:0]  quant_i;
  logic signed [3:0]  quant_q;
  logic signed [3:0]  clamped;
  logic               q_pending;
  logic signed [3:0]  q_new_i;
  logic signed [3:0]  q_new_q;
  logic               q_new_last;

  // Delay line and pass sequencer
  logic signed [3:0]  line_i [0:126];
  logic signed [3:0]  line_q [0:126];
  logic [10:0]        q_count;
  logic               line_done;
  logic [9:0]         range_low;
  logic [9:0]         range_high;
  logic               seq_active;
  logic [1:0]         seq_root;
  logic [3:0]         seq_group;
  logic [9:0]         seq_n;
  logic               seq_final;
  logic               shift_now;
  logic [9:0]         shift_n;
  logic               shift_in_range;

  // Group sums and accumulation
  logic               group_valid;
  logic               group_first;
  logic               group_last;
  logic [1:0]         group_root;
  logic [9:0]         group_n;
  logic signed [7:0]  group_i;
  logic signed [7:0]  group_q;
  logic signed [7:0]  lanes_i;
  logic signed [7:0]  lanes_q;
  logic signed [11:0] acc_i;
  logic signed [11:0] acc_q;
  logic               corr_valid;
  logic [1:0]         corr_root;
  logic [9:0]         corr_n;

  // Energy
  logic [2:0]         energy_step;
  logic signed [11:0] energy_c_i;
  logic signed [11:0] energy_c_q;
  logic [1:0]         energy_root;
  logic [9:0]         energy_n;
  logic signed [11:0] square_in;
  logic signed [23:0] square_full;
  logic [21:0]        square;
  logic [21:0]        square_i;
  logic [21:0]        square_q;
  logic               energy_valid;
  logic [22:0]        energy;

  // Peaks and track window
  logic [22:0]        energy_prev [0:2];
  logic [22:0]        energy_cur [0:2];
  logic [11:0]        peak_c_i [0:2];
  logic [11:0]        peak_c_q [0:2];
  logic               is_peak;
  logic               track_valid;
  logic [22:0]        track_energy;
  logic [10:0]        timing_now;

  // Candidate list
  logic               offer_valid;
  logic [10:0]        offer_timing;
  logic [1:0]         offer_root;
  logic [22:0]        offer_energy;
  logic [11:0]        offer_c_i;
  logic [11:0]        offer_c_q;
  logic               offer_take;
  logic [3:0]         offer_slot;
  logic [10:0]        slot_timing [0:SLOTS-1];
  logic [1:0]         slot_root [0:SLOTS-1];
  logic [22:0]        slot_energy [0:SLOTS-1];
  logic [15:0]        slot_freq [0:SLOTS-1];
  logic [3:0]         cordic_slot;
  logic [1:0]         cordic_root;
  logic [15:0]        phase_bias;
  logic               cordic_busy;
  logic               cordic_done;
  logic [15:0]        cordic_phase;
  logic               scan_active;
  logic [3:0]         scan_pair;
  logic               scan_pair_valid;
  logic               scan_first;
  logic               scan_last;
  logic [22:0]        pair_energy;
  logic [3:0]         pair_slot;
  logic [22:0]        weakest_energy;
  logic [3:0]         weakest_slot;
  logic [22:0]        scan_energy;
  logic [3:0]         scan_slot;
  logic               list_idle;
  logic               pipe_idle;

  assign clear = pss_start | restart;

  // Run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      pss_done <= 1'b0;
    end else begin
      pss_done <= 1'b0;
      if (abort) begin
        running <= 1'b0;
      end else if (clear) begin
        running <= 1'b1;
      end else if (running && line_done && pipe_idle) begin
        running  <= 1'b0;
        pss_done <= 1'b1;
      end
    end
  end

  assign busy = running;

  // Set the correlated range of n for the burst
  always_ff @(posedge clk or negedge rst_n) begin
    logic [10:0] low_timing;
    logic [10:0] high_timing;
    if (!rst_n) begin
      range_low  <= DETECT_LOW;
      range_high <= DETECT_HIGH;
    end else if (clear) begin
      if (!track) begin
        range_low  <= DETECT_LOW;
        range_high <= DETECT_HIGH;
      end else begin
        low_timing  = (prev_timing < 11'd8) ? 11'd0 : prev_timing - 11'd8;
        high_timing = (prev_timing > LAST_TIMING - 11'd8) ? LAST_TIMING : prev_timing + 11'd8;
        range_low   <= 10'd127 + 10'((low_timing + 11'd1) >> 1);
        range_high  <= 10'd127 + 10'(high_timing >> 1);
      end
    end
  end

  // Take samples in pairs
  assign sample_ready = running & (~have_even | (calc == 8'd0));
  assign take_even    = sample_valid & sample_ready & ~have_even;
  assign take_odd     = sample_valid & sample_ready & have_even;
  assign sum_i        = {even_i[15], even_i} + {sample_i[15], sample_i};
  assign sum_q        = {even_q[15], even_q} + {sample_q[15], sample_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_even <= 1'b0;
      even_i    <= '0;
      even_q    <= '0;
      pair_i    <= '0;
      pair_q    <= '0;
      pair_last <= 1'b0;
    end else if (abort || clear) begin
      have_even <= 1'b0;
    end else if (take_even) begin
      have_even <= 1'b1;
      even_i    <= sample_i;
      even_q    <= sample_q;
    end else if (take_odd) begin
      have_even <= 1'b0;
      pair_i    <= sum_i;
      pair_q    <= sum_q;
      pair_last <= sample_last;
    end
  end

  // Step through the four products, the two roundings and the hand-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calc <= '0;
    end else if (abort || clear) begin
      calc <= '0;
    end else if (take_odd) begin
      calc <= 8'd1;
    end else if (calc[7]) begin
      if (!q_pending || shift_now) begin
        calc <= '0;
      end
    end else begin
      calc <= {calc[6:0], 1'b0};
    end
  end

  // Load the operands a step ahead, for products dI*pI, dQ*pQ, dQ*pI and dI*pQ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else if (take_odd) begin
      operand_a <= sum_i;
      operand_b <= prev_i;
    end else if (calc[0]) begin
      operand_a <= pair_q;
      operand_b <= prev_q;
    end else if (calc[1]) begin
      operand_a <= pair_q;
      operand_b <= prev_i;
    end else if (calc[2]) begin
      operand_a <= pair_i;
      operand_b <= prev_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product  <= '0;
      partial  <= '0;
      round_in <= '0;
      prev_i   <= '0;
      prev_q   <= '0;
    end else if (clear) begin
      prev_i <= '0;
      prev_q <= '0;
    end else begin
      if (calc[0] || calc[1] || calc[2] || calc[3]) begin
        product <= operand_a * operand_b;
      end

      if (calc[1] || calc[3]) begin
        partial <= product;
      end

      if (calc[2]) begin
        round_in <= {partial[33], partial} + {product[33], product};
      end else if (calc[4]) begin
        round_in <= {partial[33], partial} - {product[33], product};
      end

      if (calc[4]) begin
        prev_i <= pair_i;
        prev_q <= pair_q;
      end
    end
  end

  // Round by PSS_SHIFT and clamp to +-7
  assign shift   = (pss_shift == 5'd0) ? 5'd1 : pss_shift;
  assign shifted = biased >>> shift;

  always_comb begin
    if (shifted > 36'sd7) begin
      clamped = 4'sd7;
    end else if (shifted < -36'sd7) begin
      clamped = -4'sd7;
    end else begin
      clamped = shifted[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      biased  <= '0;
      quant_i <= '0;
      quant_q <= '0;
    end else begin
      if (calc[3] || calc[5]) begin
        biased <= {round_in[34], round_in} + (36'sd1 <<< (shift - 5'd1)) - {35'd0, round_in[34]};
      end

      if (calc[4]) begin
        quant_i <= clamped;
      end

      if (calc[6]) begin
        quant_q <= clamped;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_pending  <= 1'b0;
      q_new_i    <= '0;
      q_new_q    <= '0;
      q_new_last <= 1'b0;
    end else if (abort || clear) begin
      q_pending <= 1'b0;
    end else if (calc[7] && (!q_pending || shift_now)) begin
      q_pending  <= 1'b1;
      q_new_i    <= quant_i;
      q_new_q    <= quant_q;
      q_new_last <= pair_last;
    end else if (shift_now) begin
      q_pending <= 1'b0;
    end
  end

  // Shift the line as the last group of the previous n is read
  assign seq_final      = seq_active & (seq_group == 4'd15) & (track | (seq_root == 2'd2));
  assign shift_now      = running & q_pending & (~seq_active | seq_final);
  assign shift_n        = q_count[9:0];
  assign shift_in_range = (shift_n >= range_low) & (shift_n <= range_high);

  // The line is neither reset nor cleared at start. Only n >= 126 is correlated, and by
  // then every entry holds a q of the current window, so the old contents never show.
  always_ff @(posedge clk) begin
    if (shift_now) begin
      for (int i = 0; i < 126; i++) begin
        line_i[i] <= line_i[i + 1];
        line_q[i] <= line_q[i + 1];
      end
      line_i[126] <= q_new_i;
      line_q[126] <= q_new_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_count    <= '0;
      line_done  <= 1'b0;
      seq_active <= 1'b0;
      seq_root   <= '0;
      seq_group  <= '0;
      seq_n      <= '0;
    end else if (abort || clear) begin
      q_count    <= '0;
      line_done  <= 1'b0;
      seq_active <= 1'b0;
    end else if (shift_now) begin
      q_count    <= q_count + 11'd1;
      line_done  <= q_new_last;
      seq_active <= shift_in_range;
      seq_root   <= track ? locked_root : 2'd0;
      seq_group  <= '0;
      seq_n      <= shift_n;
    end else if (seq_active) begin
      seq_group <= seq_group + 4'd1;
      if (seq_group == 4'd15) begin
        if (seq_final) begin
          seq_active <= 1'b0;
        end else begin
          seq_root <= seq_root + 2'd1;
        end
      end
    end
  end

  // Multiply eight entries by their conjugate reference signs and add them
  always_comb begin
    logic [6:0]        entry;
    logic signed [7:0] value_i;
    logic signed [7:0] value_q;
    logic              ref_i;
    logic              ref_q;
    logic [127:0]      table_i;
    logic [127:0]      table_q;

    case (seq_root)
      2'd1: begin
        table_i = {1'b0, PSS_REF_I1};
        table_q = {1'b0, PSS_REF_Q1};
      end
      2'd2: begin
        table_i = {1'b0, PSS_REF_I2};
        table_q = {1'b0, PSS_REF_Q2};
      end
      default: begin
        table_i = {1'b0, PSS_REF_I0};
        table_q = {1'b0, PSS_REF_Q0};
      end
    endcase

    lanes_i = '0;
    lanes_q = '0;
    for (int lane = 0; lane < 8; lane++) begin
      entry = {seq_group, 3'(lane)};
      value_i = (entry == 7'd127) ? 8'sd0 : 8'(line_i[entry]);
      value_q = (entry == 7'd127) ? 8'sd0 : 8'(line_q[entry]);
      ref_i = table_i[entry];
      ref_q = table_q[entry];
      lanes_i = lanes_i + (ref_i ? -value_i : value_i) + (ref_q ? -value_q : value_q);
      lanes_q = lanes_q + (ref_i ? -value_q : value_q) + (ref_q ? value_i : -value_i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last  <= 1'b0;
      group_root  <= '0;
      group_n     <= '0;
      group_i     <= '0;
      group_q     <= '0;
    end else if (abort || clear) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= seq_active;
      group_first <= (seq_group == 4'd0);
      group_last  <= (seq_group == 4'd15);
      group_root  <= seq_root;
      group_n     <= seq_n;
      group_i     <= lanes_i;
      group_q     <= lanes_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i      <= '0;
      acc_q      <= '0;
      corr_valid <= 1'b0;
      corr_root  <= '0;
      corr_n     <= '0;
    end else if (abort || clear) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= group_valid & group_last;
      if (group_valid) begin
        acc_i     <= (group_first ? 12'sd0 : acc_i) + 12'(group_i);
        acc_q     <= (group_first ? 12'sd0 : acc_q) + 12'(group_q);
        corr_root <= group_root;
        corr_n    <= group_n;
      end
    end
  end

  // Square I and Q on one multiplier
  assign square_in = energy_step[0] ? energy_c_i : energy_c_q;
  assign square_full = square_in * square_in;
  assign square      = square_full[21:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_step  <= '0;
      energy_c_i   <= '0;
      energy_c_q   <= '0;
      energy_root  <= '0;
      energy_n     <= '0;
      square_i     <= '0;
      square_q     <= '0;
      energy_valid <= 1'b0;
      energy       <= '0;
    end else if (abort || clear) begin
      energy_step  <= '0;
      energy_valid <= 1'b0;
    end else begin
      energy_step  <= {energy_step[1:0], corr_valid};
      energy_valid <= energy_step[2];
      if (corr_valid) begin
        energy_c_i  <= acc_i;
        energy_c_q  <= acc_q;
        energy_root <= corr_root;
        energy_n    <= corr_n;
      end

      if (energy_step[0]) begin
        square_i <= square;
      end

      if (energy_step[1]) begin
        square_q <= square;
      end

      if (energy_step[2]) begin
        energy <= {1'b0, square_i} + {1'b0, square_q};
      end
    end
  end

  // Decide peaks in detect bursts and follow the timing in track bursts
  assign timing_now = {energy_n, 1'b0} - 11'd254;
  assign is_peak    = (energy_n >= DETECT_LOW + 10'd2) & (energy_n <= DETECT_HIGH)
                    & (energy_cur[energy_root] > energy_prev[energy_root])
                    & (energy_cur[energy_root] >= energy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int root = 0; root < 3; root++) begin
        energy_prev[root] <= '0;
        energy_cur[root]  <= '0;
        peak_c_i[root]    <= '0;
        peak_c_q[root]    <= '0;
      end
      offer_valid  <= 1'b0;
      offer_timing <= '0;
      offer_root   <= '0;
      offer_energy <= '0;
      offer_c_i    <= '0;
      offer_c_q    <= '0;
      track_valid  <= 1'b0;
      track_energy <= '0;
      track_timing <= '0;
    end else if (abort || clear) begin
      offer_valid <= 1'b0;
      track_valid <= 1'b0;
      if (clear) begin
        track_timing <= prev_timing;
      end
    end else begin
      offer_valid <= 1'b0;
      if (energy_valid && !track) begin
        energy_prev[energy_root] <= energy_cur[energy_root];
        energy_cur[energy_root]  <= energy;
        peak_c_i[energy_root]    <= energy_c_i;
        peak_c_q[energy_root]    <= energy_c_q;
        offer_valid              <= is_peak;
        offer_timing             <= timing_now - 11'd2;
        offer_root               <= energy_root;
        offer_energy             <= energy_cur[energy_root];
        offer_c_i                <= peak_c_i[energy_root];
        offer_c_q                <= peak_c_q[energy_root];
      end

      // Keep the first maximum, so the lowest timing wins a tie
      if (energy_valid && track && (!track_valid || energy > track_energy)) begin
        track_valid  <= 1'b1;
        track_energy <= energy;
        track_timing <= timing_now;
      end
    end
  end

  // Offer the peak to the list
  assign offer_take = offer_valid & ((cand_count != 5'd16) | (offer_energy > weakest_energy));
  assign offer_slot = (cand_count != 5'd16) ? cand_count[3:0] : weakest_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_count  <= '0;
      cordic_slot <= '0;
      cordic_root <= '0;
    end else if (clear && !track) begin
      cand_count <= '0;
    end else if (offer_take && !abort) begin
      cordic_slot <= offer_slot;
      cordic_root <= offer_root;
      if (cand_count != 5'd16) begin
        cand_count <= cand_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_take) begin
      slot_timing[offer_slot] <= offer_timing;
      slot_root[offer_slot]   <= offer_root;
      slot_energy[offer_slot] <= offer_energy;
    end

    if (cordic_done) begin
      slot_freq[cordic_slot] <= cordic_phase - phase_bias;
    end
  end

  // Remove the phase that the sign reference of the root adds to C
  always_comb begin
    case (cordic_root)
      2'd1:    phase_bias = PSS_PHASE_BIAS1;
      2'd2:    phase_bias = PSS_PHASE_BIAS2;
      default: phase_bias = PSS_PHASE_BIAS0;
    endcase
  end

  ssb_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .abort (abort | clear),
    .start (offer_take),
    .in_i  (offer_c_i),
    .in_q  (offer_c_q),
    .busy  (cordic_busy),
    .done  (cordic_done),
    .phase (cordic_phase)
  );

  // Find the weakest slot again, two slots a cycle, after every write to a full list
  always_ff @(posedge clk or negedge rst_n) begin
    logic [22:0] even_energy;
    logic [22:0] odd_energy;
    if (!rst_n) begin
      scan_active     <= 1'b0;
      scan_pair       <= '0;
      scan_pair_valid <= 1'b0;
      scan_first      <= 1'b0;
      scan_last       <= 1'b0;
      pair_energy     <= '0;
      pair_slot       <= '0;
      scan_energy     <= '0;
      scan_slot       <= '0;
      weakest_energy  <= '0;
      weakest_slot    <= '0;
    end else if (abort || clear) begin
      scan_active     <= 1'b0;
      scan_pair_valid <= 1'b0;
    end else begin
      if (offer_take && (cand_count >= 5'd15)) begin
        scan_active <= 1'b1;
        scan_pair   <= '0;
      end else if (scan_active) begin
        scan_pair <= scan_pair + 4'd1;
        if (scan_pair == 4'd7) begin
          scan_active <= 1'b0;
        end
      end

      even_energy = slot_energy[{scan_pair[2:0], 1'b0}];
      odd_energy  = slot_energy[{scan_pair[2:0], 1'b1}];
      scan_pair_valid <= scan_active;
      scan_first      <= (scan_pair == 4'd0);
      scan_last       <= (scan_pair == 4'd7);
      if (odd_energy < even_energy) begin
        pair_energy <= odd_energy;
        pair_slot   <= {scan_pair[2:0], 1'b1};
      end else begin
        pair_energy <= even_energy;
        pair_slot   <= {scan_pair[2:0], 1'b0};
      end

      if (scan_pair_valid) begin
        if (scan_first || pair_energy < scan_energy) begin
          scan_energy <= pair_energy;
          scan_slot   <= pair_slot;
          if (scan_last) begin
            weakest_energy <= pair_energy;
            weakest_slot   <= pair_slot;
          end
        end else if (scan_last) begin
          weakest_energy <= scan_energy;
          weakest_slot   <= scan_slot;
        end
      end
    end
  end

  // Read a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_timing <= '0;
      cand_root   <= '0;
      cand_freq   <= '0;
    end else begin
      cand_timing <= slot_timing[cand_slot];
      cand_root   <= slot_root[cand_slot];
      cand_freq   <= slot_freq[cand_slot];
    end
  end

  assign list_idle = ~offer_valid & ~cordic_busy & ~cordic_done & ~scan_active & ~scan_pair_valid;
  assign pipe_idle = ~q_pending & (calc == 8'd0) & ~seq_active & ~group_valid & ~corr_valid
                   & (energy_step == 3'd0) & ~energy_valid & list_idle;

endmodule
