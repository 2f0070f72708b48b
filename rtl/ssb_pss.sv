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

  // Reference signs indexed by root and entry, entry 127 unused
  localparam logic [511:0] REF_I = {128'd0, 1'b0, PSS_REF_I2, 1'b0, PSS_REF_I1, 1'b0, PSS_REF_I0};
  localparam logic [511:0] REF_Q = {128'd0, 1'b0, PSS_REF_Q2, 1'b0, PSS_REF_Q1, 1'b0, PSS_REF_Q0};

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
  logic [13:0]        calc;
  logic               take_even;
  logic               take_odd;
  logic               calc_operand;
  logic               calc_pair_i;
  logic               calc_prev_i;
  logic               calc_high;
  logic               calc_low;
  logic signed [16:0] prev_part;
  logic signed [16:0] operand_a;
  logic signed [9:0]  operand_b;
  logic               product_high;
  logic               product_first;
  logic               product_minus;
  logic signed [34:0] term_low;
  logic signed [34:0] term_high;
  logic [34:0]        addend;
  logic [34:0]        flip_low;
  logic [34:0]        flip_high;
  logic [34:0]        save_sum;
  logic [34:0]        save_carry;
  logic               carry_in;
  logic [18:0]        round_low;
  logic [16:0]        round_high;
  logic               round_carry;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [21:0] partial_low;
  logic signed [21:0] partial_high;
  logic signed [34:0] round_in;
  logic [34:0]        round_bias;
  logic [35:0]        biased;
  logic [35:0]        above_window;
  logic [35:0]        below_shift;
  logic [5:0]         window;
  logic               window_fits;
  logic               tie_up;
  logic signed [6:0]  window_rounded;
  logic [4:0]         shift;
  logic signed [5:0]  quant_i;
  logic signed [5:0]  quant_q;
  logic signed [5:0]  clamped;
  logic               q_pending;
  logic signed [5:0]  q_new_i;
  logic signed [5:0]  q_new_q;
  logic               q_new_last;

  // Delay ring and pass sequencer
  logic signed [5:0]  ring_i [0:126];
  logic signed [5:0]  ring_q [0:126];
  logic               ring_step;
  logic [10:0]        q_count;
  logic               line_done;
  logic [9:0]         range_low;
  logic [9:0]         range_high;
  logic               seq_active;
  logic               seq_in_range;
  logic               seq_step_end;
  logic [1:0]         seq_root;
  logic [3:0]         seq_group;
  logic [9:0]         seq_n;
  logic               seq_final;
  logic               look_valid;
  logic               look_first;
  logic               look_last;
  logic [1:0]         look_root;
  logic [9:0]         look_n;
  logic               shift_now;
  logic [9:0]         shift_n;
  logic               shift_in_range;

  // Group sums and accumulation
  logic               group_valid;
  logic               group_first;
  logic               group_last;
  logic [1:0]         group_root;
  logic [9:0]         group_n;
  logic signed [9:0]  group_i;
  logic signed [9:0]  group_q;
  logic signed [9:0]  lanes_i;
  logic signed [9:0]  lanes_q;
  logic [47:0]        tap_i;
  logic [47:0]        tap_q;
  logic [7:0]         ref_i;
  logic [7:0]         ref_q;
  logic [7:0]         lane_on;
  logic [5:0]         term_i [0:15];
  logic [5:0]         term_q [0:15];
  logic [47:0]        look_tap_i;
  logic [47:0]        look_tap_q;
  logic [7:0]         look_ref_i;
  logic [7:0]         look_ref_q;
  logic [15:0]        one_i;
  logic [15:0]        one_q;
  logic [8:0]         quad_i [0:3];
  logic [8:0]         quad_q [0:3];
  logic signed [13:0] acc_i [0:2];
  logic signed [13:0] acc_q [0:2];
  logic signed [13:0] hold_i [1:2];
  logic signed [13:0] hold_q [1:2];
  logic               later_valid;
  logic [1:0]         later_root;
  logic [3:0]         later_count;
  logic               later_go;
  logic               corr_valid;
  logic [1:0]         corr_root;
  logic [9:0]         corr_n;

  // Energy
  logic [2:0]         energy_step;
  logic signed [13:0] energy_c_i;
  logic signed [13:0] energy_c_q;
  logic [1:0]         energy_root;
  logic [9:0]         energy_n;
  logic [12:0]        square_magnitude;
  logic [25:0]        square_rows [0:12];
  logic [25:0]        energy_sum;
  logic               energy_valid;
  logic [25:0]        energy;

  // Peaks, pairing and track window
  logic [2:0]         rising;
  logic               not_above;
  logic               above_scan;
  logic               later_ge;
  logic               later_quarter;
  logic               earlier_quarter;
  logic               early_allowed;
  logic               late_allowed;
  logic               early;
  logic               late;
  logic [10:0]        pair_timing;
  logic [25:0]        energy_cur [0:2];
  logic [25:0]        energy_prev [0:2];
  logic [13:0]        peak_c_i [0:2];
  logic [13:0]        peak_c_q [0:2];
  logic [13:0]        prev_c_i [0:2];
  logic [13:0]        prev_c_q [0:2];
  logic               is_peak;
  logic               track_pick;
  logic               track_valid;
  logic               track_pending;
  logic [25:0]        track_energy;

  // Candidate list
  logic               offer_valid;
  logic [25:0]        offer_energy;
  logic               offer_take;
  logic [3:0]         offer_slot;
  logic [10:0]        slot_timing [0:SLOTS-1];
  logic [1:0]         slot_root [0:SLOTS-1];
  logic [25:0]        slot_energy [0:SLOTS-1];
  logic [15:0]        slot_freq [0:SLOTS-1];
  logic [3:0]         cordic_slot;
  logic [15:0]        phase_bias;
  logic               cordic_busy;
  logic               cordic_done;
  logic [15:0]        cordic_phase;
  logic               scan_active;
  logic [7:0]         scan_pair;
  logic               select_valid;
  logic               select_first;
  logic [2:0]         select_index;
  logic [25:0]        select_even;
  logic [25:0]        select_odd;
  logic               scan_pair_valid;
  logic               scan_first;
  logic [25:0]        pair_energy;
  logic [3:0]         pair_slot;
  logic [25:0]        scan_energy;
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
  // A track burst correlates one n past each end of its window, because the pairing of the
  // chosen n needs the energies on both sides.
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
        range_low   <= 10'd126 + 10'((low_timing + 11'd1) >> 1);
        range_high  <= 10'd128 + 10'(high_timing >> 1);
      end
    end
  end

  // Take samples in pairs
  assign sample_ready = running & (~have_even | (calc == 14'd0));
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

  // Step through the eight half products, a carry settling step after each component, the two
  // roundings and the hand-over
  // Decode the adder controls a step ahead, since they fan out over the whole accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calc          <= '0;
      product_high  <= 1'b0;
      product_first <= 1'b0;
      product_minus <= 1'b0;
    end else if (abort || clear) begin
      calc          <= '0;
      product_high  <= 1'b0;
      product_first <= 1'b0;
      product_minus <= 1'b0;
    end else if (take_odd) begin
      calc <= 14'd1;
    end else if (calc[13]) begin
      if (!q_pending || shift_now) begin
        calc <= '0;
      end
    end else begin
      calc          <= {calc[12:0], 1'b0};
      product_high  <= calc[2] | calc[4] | calc[7] | calc[9];
      product_first <= calc[1] | calc[6];
      product_minus <= calc[8] | calc[9];
    end
  end

  // Split the previous pair into a low part of nine bits and a signed high part, so that each
  // operand is ten bits wide. Half product k of dI*pI, dQ*pQ, dQ*pI and dI*pQ uses pair
  // component (k = 0, 1, 6, 7 ? I : Q) and previous component (k = 0, 1, 4, 5 ? I : Q).
  // Half products 0 to 3 are loaded at calc 0 to 3 and 4 to 7 at calc 5 to 8. The zero operand
  // loaded at calc 4 and 9 gives the accumulator a step that only settles its carry.
  assign calc_operand = |calc[9:0];
  assign calc_pair_i  = calc[0] | calc[1] | calc[7] | calc[8];
  assign calc_prev_i  = calc[0] | calc[1] | calc[5] | calc[6];
  assign calc_high    = calc[1] | calc[3] | calc[6] | calc[8];
  assign calc_low     = calc[0] | calc[2] | calc[5] | calc[7];
  assign prev_part    = calc_prev_i ? prev_i : prev_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else if (calc_operand) begin
      operand_a <= calc_pair_i ? pair_i : pair_q;
      operand_b <= calc_high ? {{2{prev_part[16]}}, prev_part[16:9]} : calc_low ? {1'b0, prev_part[8:0]} : 10'd0;
    end
  end

  // Add the half products of each lag-one component, high halves at calc 3, 5, 8 and 10, the first
  // of a component at calc 2 and 7, and negated ones at calc 9 and 10
  // The multiplier is kept as two 17 x 5 bit products on the low and the signed high five bits
  // of the operand, so that neither product has the long carry chain of the whole one. They are
  // added in the accumulator, which is carry-save ahead of its own adder.
  assign term_low  = product_high ? {{4{partial_low[21]}}, partial_low, 9'd0} : {{13{partial_low[21]}}, partial_low};
  assign term_high = product_high ? {partial_high[20:0], 14'd0} : {{8{partial_high[21]}}, partial_high, 5'd0};

  // Start each component from the rounding bias, so that no adder is needed after the last product.
  // A subtraction adds both terms inverted, and its two carry-ins take the free low bit of the carry
  // vector and the carry-in of the low adder.
  assign addend     = product_first ? round_bias : round_in;
  assign flip_low   = term_low ^ {35{product_minus}};
  assign flip_high  = term_high ^ {35{product_minus}};
  assign save_sum   = addend ^ flip_low ^ flip_high;
  assign save_carry = {34'((addend & flip_low) | (addend & flip_high) | (flip_low & flip_high)), product_minus};

  // Add the low 18 bits and pass their carry to the high bits in the next step. The settling step
  // after each component leaves the carry at zero, and the first step of a component drops it to
  // avoid a stale carry after an abort.
  assign carry_in   = ~product_first & round_carry;
  assign round_low  = 19'(({1'b0, save_sum[17:0], 1'b1} + {1'b0, save_carry[17:0], product_minus}) >> 1);
  assign round_high = 17'(({save_sum[34:18], 1'b1} + {save_carry[34:18], carry_in}) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low  <= '0;
      partial_high <= '0;
      round_in     <= '0;
      round_carry  <= 1'b0;
      prev_i       <= '0;
      prev_q       <= '0;
    end else if (clear) begin
      prev_i <= '0;
      prev_q <= '0;
    end else begin
      if (|calc[10:1]) begin
        partial_low  <= operand_a * $signed({1'b0, operand_b[4:0]});
        partial_high <= operand_a * $signed(operand_b[9:5]);
      end

      if (|calc[11:2]) begin
        round_in    <= {round_high, round_low[17:0]};
        round_carry <= round_low[18];
      end

      if (calc[9]) begin
        prev_i <= pair_i;
        prev_q <= pair_q;
      end
    end
  end

  // Round by PSS_SHIFT and clamp to +-31
  // The sum p arrives with the bias 2^(shift-1) - 1 already added. The further 1 for p >= 0 only
  // reaches the window on a tie, where the low bits are all ones and the sign of p is the sign of
  // the biased sum, so it is added to the 6-bit window instead of the whole sum.
  assign shift  = (pss_shift == 5'd0) ? 5'd1 : pss_shift;
  assign biased = {round_in[34], round_in};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_bias <= '0;
    end else if (clear) begin
      round_bias <= 35'(~({36{1'b1}} << (shift - 5'd1)));
    end
  end

  // Take the six bits at the shift, and saturate unless every bit above them is a sign bit
  assign window         = 6'(biased >> shift);
  assign above_window   = {36{1'b1}} << (6'(shift) + 6'd5);
  assign below_shift    = ~({36{1'b1}} << shift);
  assign window_fits    = ~|((biased ^ {36{biased[35]}}) & above_window);
  assign tie_up         = ~biased[35] & ((biased & below_shift) == below_shift);
  assign window_rounded = {window[5], window} + {6'd0, tie_up};

  always_comb begin
    if (!window_fits) begin
      clamped = biased[35] ? -6'sd31 : 6'sd31;
    end else if (window_rounded == 7'sd32) begin
      clamped = 6'sd31;
    end else if (window_rounded == -7'sd32) begin
      clamped = -6'sd31;
    end else begin
      clamped = window_rounded[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quant_i <= '0;
      quant_q <= '0;
    end else begin
      if (calc[7]) begin
        quant_i <= clamped;
      end

      if (calc[12]) begin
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
    end else if (calc[13] && (!q_pending || shift_now)) begin
      q_pending  <= 1'b1;
      q_new_i    <= quant_i;
      q_new_q    <= quant_q;
      q_new_last <= pair_last;
    end else if (shift_now) begin
      q_pending <= 1'b0;
    end
  end

  // Insert the next q once the ring has turned through the previous n
  assign seq_step_end   = track | (seq_root == 2'd2) | ~seq_in_range;
  assign seq_final      = seq_active & (seq_group == 4'd15) & seq_step_end;
  assign shift_now      = running & q_pending & (~seq_active | seq_final);
  assign shift_n        = q_count[9:0];
  assign shift_in_range = (shift_n >= range_low) & (shift_n <= range_high);
  assign ring_step      = seq_active & seq_step_end & (seq_group != 4'd15);

  // The ring turns by eight entries a step. With 127 entries, sixteen steps move every entry down by
  // one, so the sixteenth step is the shift and writes the new q over the oldest entry.
  // The ring is not cleared at start. Only n >= 126 is correlated, and by then every entry holds a q
  // of the current window, so the old contents never show. It is reset all the same, because a flop
  // without reset needs a tie cell of its own on the reset pin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 127; k++) begin
        ring_i[k] <= '0;
        ring_q[k] <= '0;
      end
    end else if (ring_step || shift_now) begin
      for (int k = 0; k < 127; k++) begin
        ring_i[k] <= ring_i[(k + 8) % 127];
        ring_q[k] <= ring_q[(k + 8) % 127];
      end
      if (shift_now) begin
        ring_i[126] <= q_new_i;
        ring_q[126] <= q_new_q;
      end
    end
  end

  // Visit every root at each ring step in a detect burst, and only the locked root in a track burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_count      <= '0;
      line_done    <= 1'b0;
      seq_active   <= 1'b0;
      seq_in_range <= 1'b0;
      seq_root     <= '0;
      seq_group    <= '0;
      seq_n        <= '0;
    end else if (abort || clear) begin
      q_count    <= '0;
      line_done  <= 1'b0;
      seq_active <= 1'b0;
    end else if (shift_now) begin
      q_count      <= q_count + 11'd1;
      line_done    <= q_new_last;
      seq_active   <= 1'b1;
      seq_in_range <= shift_in_range;
      seq_root     <= track ? locked_root : 2'd0;
      seq_group    <= '0;
      seq_n        <= shift_n;
    end else if (seq_active) begin
      if (seq_final) begin
        seq_active <= 1'b0;
      end else if (seq_step_end) begin
        seq_group <= seq_group + 4'd1;
        seq_root  <= track ? locked_root : 2'd0;
      end else begin
        seq_root <= seq_root + 2'd1;
      end
    end
  end

  // Read the eight taps at fixed entries
  for (genvar lane = 0; lane < 8; lane++) begin : g_tap
    assign tap_i[6 * lane +: 6] = ring_i[lane];
    assign tap_q[6 * lane +: 6] = ring_q[lane];
  end

  // Look up the reference signs of the eight taps
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      ref_i[lane] = REF_I[{seq_root, seq_group, 3'(lane)}];
      ref_q[lane] = REF_Q[{seq_root, seq_group, 3'(lane)}];
    end
  end

  // Skip the read past entry 126, which wraps onto the oldest entry
  assign lane_on = {seq_group != 4'd15, 7'h7f};

  // Hold the taps and the reference signs for a cycle, so that the lookup and the adder tree fall in
  // separate cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      look_first <= 1'b0;
      look_last  <= 1'b0;
      look_root  <= '0;
      look_n     <= '0;
      look_tap_i <= '0;
      look_tap_q <= '0;
      look_ref_i <= '0;
      look_ref_q <= '0;
    end else if (abort || clear) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= seq_active & seq_in_range;
      if (seq_active && seq_in_range) begin
        look_first <= (seq_group == 4'd0);
        look_last  <= seq_final;
        look_root  <= track ? 2'd0 : seq_root;
        look_n     <= seq_n;
        look_tap_i <= tap_i & {{6{lane_on[7]}}, 42'h3ffffffffff};
        look_tap_q <= tap_q & {{6{lane_on[7]}}, 42'h3ffffffffff};
        look_ref_i <= ref_i & lane_on;
        look_ref_q <= ref_q & lane_on;
      end
    end
  end

  // Multiply the taps by the conjugate reference signs
  // Re = sum(di*qi + dq*qq) and Im = sum(di*qq - dq*qi) with d = +-1. A negated tap is its inverse
  // plus one, and a 6-bit signed tap is (tap ^ 32) - 32, so every term enters the sum as six unsigned
  // bits and a single bit, and the -32 of each tap as a constant (-512).
  // Lane 7 is off by its zero taps and signs, whose terms then add up to exactly the constant's share.
  for (genvar lane = 0; lane < 8; lane++) begin : g_term
    assign term_i[2 * lane]     = look_tap_i[6 * lane +: 6] ^ {~look_ref_i[lane], {5{look_ref_i[lane]}}};
    assign term_i[2 * lane + 1] = look_tap_q[6 * lane +: 6] ^ {~look_ref_q[lane], {5{look_ref_q[lane]}}};
    assign term_q[2 * lane]     = look_tap_q[6 * lane +: 6] ^ {~look_ref_i[lane], {5{look_ref_i[lane]}}};
    assign term_q[2 * lane + 1] = look_tap_i[6 * lane +: 6] ^ {look_ref_q[lane], {5{~look_ref_q[lane]}}};
    assign one_i[2 * lane +: 2] = {look_ref_q[lane], look_ref_i[lane]};
    assign one_q[2 * lane +: 2] = {~look_ref_q[lane], look_ref_i[lane]};
  end

  // Add the terms in fours, then the four sums
  // Keep the sums in fours, because over one sum of all sixteen the generic ABC pass of synthesis
  // took 18 minutes on the whole block, where it otherwise takes seconds.
  for (genvar k = 0; k < 4; k++) begin : g_quad
    assign quad_i[k] = 9'(term_i[4 * k]) + 9'(term_i[4 * k + 1]) + 9'(term_i[4 * k + 2]) + 9'(term_i[4 * k + 3])
                     + 9'(one_i[4 * k]) + 9'(one_i[4 * k + 1]) + 9'(one_i[4 * k + 2]) + 9'(one_i[4 * k + 3]);
    assign quad_q[k] = 9'(term_q[4 * k]) + 9'(term_q[4 * k + 1]) + 9'(term_q[4 * k + 2]) + 9'(term_q[4 * k + 3])
                     + 9'(one_q[4 * k]) + 9'(one_q[4 * k + 1]) + 9'(one_q[4 * k + 2]) + 9'(one_q[4 * k + 3]);
  end

  assign lanes_i = 10'(quad_i[0]) + 10'(quad_i[1]) + 10'(quad_i[2]) + 10'(quad_i[3]) + 10'd512;
  assign lanes_q = 10'(quad_q[0]) + 10'(quad_q[1]) + 10'(quad_q[2]) + 10'(quad_q[3]) + 10'd512;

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
      group_valid <= look_valid;
      if (look_valid) begin
        group_first <= look_first;
        group_last  <= look_last;
        group_root  <= look_root;
        group_n     <= look_n;
        group_i     <= lanes_i;
        group_q     <= lanes_q;
      end
    end
  end

  // Accumulate one root a cycle, a track burst's locked root in the place of root 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int root = 0; root < 3; root++) begin
        acc_i[root] <= '0;
        acc_q[root] <= '0;
      end
      corr_valid <= 1'b0;
      corr_root  <= '0;
      corr_n     <= '0;
    end else if (abort || clear) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= group_valid & group_last;
      if (group_valid) begin
        corr_root <= track ? locked_root : 2'd0;
        corr_n    <= group_n;
        acc_i[group_root] <= (group_first ? 14'sd0 : acc_i[group_root]) + {{4{group_i[9]}}, group_i};
        acc_q[group_root] <= (group_first ? 14'sd0 : acc_q[group_root]) + {{4{group_q[9]}}, group_q};
      end
    end
  end

  // Hand roots 1 and 2 to the energy stage 16 and 32 cycles after root 0, so that the candidate list
  // sees their peaks as far apart as it did with one root per pass. The next pass overwrites the
  // accumulators within three cycles, so their sums are held here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      later_valid <= 1'b0;
      later_root  <= '0;
      later_count <= '0;
      for (int root = 1; root < 3; root++) begin
        hold_i[root] <= '0;
        hold_q[root] <= '0;
      end
    end else if (abort || clear) begin
      later_valid <= 1'b0;
    end else if (corr_valid && !track) begin
      later_valid <= 1'b1;
      later_root  <= 2'd1;
      later_count <= '0;
      for (int root = 1; root < 3; root++) begin
        hold_i[root] <= acc_i[root];
        hold_q[root] <= acc_q[root];
      end
    end else if (later_valid) begin
      later_count <= later_count + 4'd1;
      if (later_count == 4'd15) begin
        later_root <= later_root + 2'd1;
        if (later_root == 2'd2) begin
          later_valid <= 1'b0;
        end
      end
    end
  end

  assign later_go = later_valid & (later_count == 4'd15);

  // Square I and Q on one multiplier, from a magnitude taken a cycle ahead
  function automatic logic [12:0] magnitude(input logic signed [13:0] value);
    magnitude = value[13] ? 13'(-value) : 13'(value);
  endfunction

  // Add each cross product once, doubled, which needs about half the partial products of a multiplier
  always_comb begin
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      square_rows[bit_index] = square_magnitude[bit_index]
                             ? ((26'(square_magnitude) >> (bit_index + 1)) << (2 * bit_index + 2)) | (26'd1 << (2 * bit_index))
                             : 26'd0;
    end
  end

  // Add the rows and the square of I as one sum, so that synthesis builds a single adder tree
  // |C| is at most 127 x 62 = 7,874, so E stays below 2^26.
  assign energy_sum = 26'(square_rows[0] + square_rows[1] + square_rows[2] + square_rows[3] + square_rows[4]
                        + square_rows[5] + square_rows[6] + square_rows[7] + square_rows[8] + square_rows[9]
                        + square_rows[10] + square_rows[11] + square_rows[12] + (energy_step[1] ? energy : 26'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_step      <= '0;
      energy_c_i       <= '0;
      energy_c_q       <= '0;
      energy_root      <= '0;
      energy_n         <= '0;
      energy_valid     <= 1'b0;
      energy           <= '0;
      square_magnitude <= '0;
    end else if (abort || clear) begin
      energy_step  <= '0;
      energy_valid <= 1'b0;
    end else begin
      energy_step  <= {energy_step[1:0], corr_valid | later_go};
      energy_valid <= energy_step[2];
      if (corr_valid) begin
        energy_c_i       <= acc_i[0];
        energy_c_q       <= acc_q[0];
        energy_root      <= corr_root;
        energy_n         <= corr_n;
        square_magnitude <= magnitude(acc_i[0]);
      end else if (later_go) begin
        energy_c_i       <= hold_i[later_root];
        energy_c_q       <= hold_q[later_root];
        energy_root      <= later_root;
        square_magnitude <= magnitude(hold_i[later_root]);
      end else if (energy_step[0]) begin
        square_magnitude <= magnitude(energy_c_q);
      end

      // Add the square of Q to that of I, ready a cycle before energy_valid
      if (energy_step[0] || energy_step[1]) begin
        energy <= energy_sum;
      end
    end
  end

  // Decide peaks in detect bursts and follow the timing in track bursts
  assign is_peak = (energy_n >= DETECT_LOW + 10'd2) & (energy_n <= DETECT_HIGH) & rising[0] & not_above;

  // Compare the two previous energies of the root a cycle before energy_valid, when the energy is
  // final. Neither they nor the scan result can change in that cycle, because offers are 16 cycles
  // apart and a scan ends within eleven cycles of one.
  // Entry 0 of the peak registers always holds the root in hand. A detect burst hands the roots
  // over in the order 0, 1, 2 for every n, so each energy moves the entries down by one and enters
  // at the end, and a track burst keeps its one root in entry 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      not_above       <= 1'b0;
      above_scan      <= 1'b0;
      later_ge        <= 1'b0;
      later_quarter   <= 1'b0;
      earlier_quarter <= 1'b0;
    end else if (energy_step[2]) begin
      not_above       <= (energy_cur[0] >= energy);
      above_scan      <= (energy_cur[0] > scan_energy);
      later_ge        <= (energy >= energy_prev[0]);
      later_quarter   <= ({energy, 2'b00} >= 28'(energy_cur[0]));
      earlier_quarter <= ({energy_prev[0], 2'b00} >= 28'(energy_cur[0]));
    end
  end

  // Pair the previous n of the root with the neighbour that holds at least a quarter of its energy,
  // the later one on a tie, unless that moves the body out of the searched range
  assign early_allowed = (energy_n != DETECT_HIGH);
  assign late_allowed  = (energy_n != DETECT_LOW + 10'd2);
  assign early         = later_ge & later_quarter & early_allowed;
  assign late          = ~later_ge & earlier_quarter & late_allowed;
  assign pair_timing   = {energy_n - 10'd128 - 10'(late), early | late};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rising <= '0;
      for (int root = 0; root < 3; root++) begin
        energy_cur[root]  <= '0;
        energy_prev[root] <= '0;
        peak_c_i[root]    <= '0;
        peak_c_q[root]    <= '0;
        prev_c_i[root]    <= '0;
        prev_c_q[root]    <= '0;
      end
      track_valid   <= 1'b0;
      track_pending <= 1'b0;
      track_energy  <= '0;
      track_timing  <= '0;
    end else if (abort || clear) begin
      track_valid   <= 1'b0;
      track_pending <= 1'b0;
      if (clear) begin
        track_timing <= prev_timing;
      end
    end else if (energy_valid) begin
      if (track) begin
        energy_prev[0] <= energy_cur[0];
        energy_cur[0]  <= energy;
      end else begin
        for (int root = 0; root < 2; root++) begin
          rising[root]      <= rising[root + 1];
          energy_cur[root]  <= energy_cur[root + 1];
          energy_prev[root] <= energy_prev[root + 1];
          peak_c_i[root]    <= peak_c_i[root + 1];
          peak_c_q[root]    <= peak_c_q[root + 1];
          prev_c_i[root]    <= prev_c_i[root + 1];
          prev_c_q[root]    <= prev_c_q[root + 1];
        end
        rising[2]      <= ~not_above;
        energy_cur[2]  <= energy;
        energy_prev[2] <= energy_cur[0];
        peak_c_i[2]    <= energy_c_i;
        peak_c_q[2]    <= energy_c_q;
        prev_c_i[2]    <= peak_c_i[0];
        prev_c_q[2]    <= peak_c_q[0];
      end

      // Keep the first maximum, so the lowest timing wins a tie, and time it when the next n is in
      if (track_pending) begin
        track_timing <= pair_timing;
      end
      track_pending <= track_pick;
      if (track_pick) begin
        track_valid  <= 1'b1;
        track_energy <= energy;
      end
    end
  end

  // The two end values of a track burst's range only serve the pairing
  assign track_pick = track & (energy_n != range_low) & (energy_n != range_high) & (~track_valid | (energy > track_energy));

  // Offer the peak to the list
  // Offer the previous n of the root straight from the peak registers, before they move on
  assign offer_valid  = energy_valid & ~track & ~abort & ~clear & is_peak;
  assign offer_energy = energy_cur[0];

  // The scan result is the weakest slot once the scan is over, and no peak is offered during a scan
  assign offer_take = offer_valid & ((cand_count != 5'd16) | above_scan);
  assign offer_slot = (cand_count != 5'd16) ? cand_count[3:0] : scan_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_count  <= '0;
      cordic_slot <= '0;
    end else if (clear && !track) begin
      cand_count <= '0;
    end else if (offer_take && !abort) begin
      cordic_slot <= offer_slot;
      if (cand_count != 5'd16) begin
        cand_count <= cand_count + 5'd1;
      end
    end
  end

  // Reset the slots only to tie their reset pins to rst_n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_timing[slot] <= '0;
        slot_root[slot]   <= '0;
        slot_energy[slot] <= '0;
        slot_freq[slot]   <= '0;
      end
    end else begin
      if (offer_take) begin
        slot_timing[offer_slot] <= pair_timing;
        slot_root[offer_slot]   <= energy_root;
        slot_energy[offer_slot] <= offer_energy;
      end

      if (cordic_done) begin
        slot_freq[cordic_slot] <= cordic_phase;
      end
    end
  end

  // Remove the phase that the sign reference of the root adds to C
  // A body on an odd sample takes C from the earlier of its two peaks, whose pairs start in the
  // body's cyclic prefix, so one bias holds for either pairing.
  always_comb begin
    case (energy_root)
      2'd1:    phase_bias = (early | late) ? PSS_PHASE_BIAS_EARLY1 : PSS_PHASE_BIAS1;
      2'd2:    phase_bias = (early | late) ? PSS_PHASE_BIAS_EARLY2 : PSS_PHASE_BIAS2;
      default: phase_bias = (early | late) ? PSS_PHASE_BIAS_EARLY0 : PSS_PHASE_BIAS0;
    endcase
  end

  ssb_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .abort (abort | clear),
    .start (offer_take),
    .load  (energy_valid),
    .in_i  (late ? prev_c_i[0] : peak_c_i[0]),
    .in_q  (late ? prev_c_q[0] : peak_c_q[0]),
    .offset(phase_bias),
    .busy  (cordic_busy),
    .done  (cordic_done),
    .phase (cordic_phase)
  );

  // Find the weakest slot again, two slots a cycle, after every write to a full list
  // The pair is selected by a one-hot count and registered before the comparison, which keeps the
  // select fanout out of it.
  always_ff @(posedge clk or negedge rst_n) begin
    logic [25:0] even_energy;
    logic [25:0] odd_energy;
    if (!rst_n) begin
      scan_active     <= 1'b0;
      scan_pair       <= '0;
      select_valid    <= 1'b0;
      select_first    <= 1'b0;
      select_index    <= '0;
      select_even     <= '0;
      select_odd      <= '0;
      scan_pair_valid <= 1'b0;
      scan_first      <= 1'b0;
      pair_energy     <= '0;
      pair_slot       <= '0;
      scan_energy     <= '0;
      scan_slot       <= '0;
    end else if (abort || clear) begin
      scan_active     <= 1'b0;
      select_valid    <= 1'b0;
      scan_pair_valid <= 1'b0;
    end else begin
      if (offer_take && (cand_count >= 5'd15)) begin
        scan_active <= 1'b1;
        scan_pair   <= 8'd1;
      end else if (scan_active) begin
        scan_pair <= {scan_pair[6:0], 1'b0};
        if (scan_pair[7]) begin
          scan_active <= 1'b0;
        end
      end

      // Select the pair
      even_energy = '0;
      odd_energy  = '0;
      for (int pair = 0; pair < 8; pair++) begin
        even_energy |= {26{scan_pair[pair]}} & slot_energy[2 * pair];
        odd_energy  |= {26{scan_pair[pair]}} & slot_energy[2 * pair + 1];
      end

      select_valid <= scan_active;
      if (scan_active) begin
        select_first <= scan_pair[0];
        select_index <= {|scan_pair[7:4], scan_pair[7] | scan_pair[6] | scan_pair[3] | scan_pair[2],
                         scan_pair[7] | scan_pair[5] | scan_pair[3] | scan_pair[1]};
        select_even  <= even_energy;
        select_odd   <= odd_energy;
      end

      // Keep the weaker slot of the pair
      scan_pair_valid <= select_valid;
      if (select_valid) begin
        scan_first <= select_first;
        if (select_odd < select_even) begin
          pair_energy <= select_odd;
          pair_slot   <= {select_index, 1'b1};
        end else begin
          pair_energy <= select_even;
          pair_slot   <= {select_index, 1'b0};
        end
      end

      // Keep the weakest slot so far
      if (scan_pair_valid) begin
        if (scan_first || pair_energy < scan_energy) begin
          scan_energy <= pair_energy;
          scan_slot   <= pair_slot;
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

  assign list_idle = ~cordic_busy & ~scan_active & ~select_valid & ~scan_pair_valid;
  assign pipe_idle = ~q_pending & (calc == 14'd0) & ~seq_active & ~look_valid & ~group_valid & ~corr_valid
                   & ~later_valid & (energy_step == 3'd0) & ~energy_valid & list_idle;

endmodule
