// Hypothesis lane array

module ssb_lane_array #(
  parameter int LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        lanes_start,
  input  logic [1:0]  lanes_kind,
  input  logic [1:0]  root,
  input  logic [9:0]  cell_id,
  input  logic        lmax8,
  output logic        wb1_en,
  output logic [7:0]  wb1_addr,
  input  logic [63:0] wb1_rdata,
  output logic        wb1_hold,
  output logic        res_valid,
  output logic [8:0]  res_index,
  output logic [24:0] res_i,
  output logic [24:0] res_q,
  input  logic        res_ready,
  output logic        lanes_done,
  output logic        busy
);

  localparam int GROUP_SIZE  = 4;
  localparam int GROUPS      = (LANES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int DMRS_LANES  = 8;
  localparam int DMRS_COUNT  = 16;
  localparam int SSS_COUNT   = 336;
  localparam int ADVANCE     = 400;

  typedef enum logic [2:0] {
    IDLE,
    SEED,
    ADVANCING,
    READING,
    FINAL_TAKE,
    DRAINING
  } state_t;

  // Slot tags, one per issued cycle
  typedef struct packed {
    logic step;
    logic first;
    logic last;
    logic upper_zero;
    logic take;
    logic seed;
    logic advance;
    logic final_read;
  } tag_t;

  state_t      state;
  logic [1:0]  kind;
  logic [9:0]  cell_id_q;
  logic        lmax8_q;
  logic        dmrs_mode;
  logic [8:0]  advance_count;
  logic [5:0]  word;
  logic [5:0]  last_word;
  logic [8:0]  pass_start;
  logic [8:0]  acc_base;
  logic [5:0]  acc_count;
  logic [8:0]  pending_base;
  logic [5:0]  pending_count;
  logic        pending_final;
  tag_t        slot;
  tag_t        tag_issue;
  tag_t        tag_wait;
  tag_t        tag_b;
  logic        take_lanes;
  logic        take_in_flight;
  logic [8:0]  bank_base;
  logic [5:0]  bank_count;
  logic [5:0]  bank_pointer;
  logic        bank_final;
  logic        bank_empty;
  logic        res_final;
  logic        pass_may_start;
  logic [5:0]  sss_remaining;

  // Latch the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind      <= '0;
      cell_id_q <= '0;
    end else if (lanes_start && state == IDLE) begin
      kind      <= lanes_kind;
      cell_id_q <= cell_id;
    end
  end

  // Keep L_max from the command that seeds the DMRS sequences, because it
  // sets the order of the DMRS results after symbol 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lmax8_q <= 1'b0;
    end else if (lanes_start && state == IDLE && lanes_kind == 2'd1) begin
      lmax8_q <= lmax8;
    end
  end

  assign dmrs_mode = (kind != 2'd0);

  // Decide this cycle's slot
  assign bank_empty     = (bank_count == 6'd0) && !take_in_flight;
  assign pass_may_start = (pass_start == 9'd0) || bank_empty;
  assign sss_remaining  = (9'(SSS_COUNT) - pass_start >= 9'(LANES)) ? 6'(LANES) : 6'(9'(SSS_COUNT) - pass_start);

  always_comb begin
    slot = '0;
    case (state)
      SEED: begin
        slot.seed = 1'b1;
      end
      ADVANCING: begin
        slot.advance = 1'b1;
      end
      READING: begin
        if (word != 6'd0 || kind != 2'd0 || pass_may_start) begin
          slot.step       = 1'b1;
          slot.first      = (word == 6'd0) && (kind <= 2'd1);
          slot.take       = (word == 6'd0) && (kind == 2'd0) && (pass_start != 9'd0);
          slot.last       = (word == last_word);
          slot.upper_zero = (word == last_word) && (kind == 2'd0);
          slot.final_read = (word == last_word) && ((kind != 2'd0) || (pass_start + 9'(LANES) >= 9'(SSS_COUNT)));
        end
      end
      FINAL_TAKE: begin
        slot.take = bank_empty;
      end
      default: begin
      end
    endcase
  end

  // Step the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      advance_count <= '0;
      word          <= '0;
      last_word     <= '0;
      pass_start    <= '0;
      acc_base      <= '0;
      acc_count     <= '0;
      pending_base  <= '0;
      pending_count <= '0;
      pending_final <= 1'b0;
      wb1_en        <= 1'b0;
      wb1_addr      <= '0;
      wb1_hold      <= 1'b0;
    end else if (abort) begin
      state         <= IDLE;
      pending_final <= 1'b0;
      wb1_en        <= 1'b0;
      wb1_hold      <= 1'b0;
    end else begin
      wb1_en <= slot.step;
      if (slot.step) begin
        wb1_addr <= {2'b10, word};
      end

      if (slot.take) begin
        pending_base  <= acc_base;
        pending_count <= acc_count;
        pending_final <= (state == FINAL_TAKE);
      end

      if (tag_b.final_read) begin
        wb1_hold <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (lanes_start) begin
            wb1_hold      <= 1'b1;
            word          <= '0;
            pass_start    <= '0;
            advance_count <= '0;
            last_word     <= (lanes_kind == 2'd0) ? 6'd63 : (lanes_kind == 2'd2) ? 6'd11 : 6'd29;
            state         <= (lanes_kind == 2'd1) ? SEED : READING;
          end
        end
        SEED: begin
          state <= ADVANCING;
        end
        ADVANCING: begin
          advance_count <= advance_count + 9'd1;
          if (advance_count == 9'(ADVANCE - 1)) begin
            state <= READING;
          end
        end
        READING: begin
          if (slot.step) begin
            if (word == 6'd0) begin
              acc_base  <= (kind == 2'd0) ? pass_start : 9'd0;
              acc_count <= (kind == 2'd0) ? sss_remaining : 6'(DMRS_COUNT);
            end
            if (word == last_word) begin
              word       <= '0;
              pass_start <= pass_start + 9'(LANES);
              if (slot.final_read) begin
                state <= (kind == 2'd0 || kind == 2'd3) ? FINAL_TAKE : DRAINING;
              end
            end else begin
              word <= word + 6'd1;
            end
          end
        end
        FINAL_TAKE: begin
          if (slot.take) begin
            state <= DRAINING;
          end
        end
        DRAINING: begin
          if (lanes_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Delay the tags to the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_issue  <= '0;
      tag_wait   <= '0;
      tag_b      <= '0;
      take_lanes <= 1'b0;
    end else if (abort) begin
      tag_issue  <= '0;
      tag_wait   <= '0;
      tag_b      <= '0;
      take_lanes <= 1'b0;
    end else begin
      tag_issue  <= slot;
      tag_wait   <= tag_issue;
      tag_b      <= tag_wait;
      take_lanes <= tag_b.take;
    end
  end

  assign take_in_flight = tag_issue.take | tag_wait.take | tag_b.take | take_lanes;

  // SSS chips at the broadcast stage
  logic [8:0]         sss_base;
  logic [2*LANES-1:0] sss_chips;
  logic [LANES-1:0]   lane_active;

  ssb_sss_chips #(
    .LANES (LANES)
  ) u_sss_chips (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (lanes_start && state == IDLE && lanes_kind == 2'd0),
    .root      (root),
    .step      (tag_b.step && !dmrs_mode),
    .last      (tag_b.last),
    .pass_base (sss_base),
    .chips     (sss_chips)
  );

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_active[lane] = dmrs_mode ? (lane < DMRS_LANES) : (sss_base < 9'(SSS_COUNT - lane));
    end
  end

  // Shared DMRS x1 sequence
  logic [30:0] gold_x1;

  function automatic logic [30:0] x1_advance(input logic [30:0] current);
    logic [34:0] extended;
    extended = {4'd0, current};
    for (int n = 31; n < 35; n++) begin
      extended[n] = extended[n-28] ^ extended[n-31];
    end
    return extended[34:4];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gold_x1 <= '0;
    end else if (tag_b.seed) begin
      gold_x1 <= 31'd1;
    end else if (tag_b.advance || (tag_b.step && dmrs_mode)) begin
      gold_x1 <= x1_advance(gold_x1);
    end
  end

  // Multiples of N_ID div 4 + 1 for the DMRS seeds
  logic [8:1][12:0] seed_multiple;

  assign seed_multiple[1] = 13'(cell_id_q[9:2]) + 13'd1;
  assign seed_multiple[2] = seed_multiple[1] << 1;
  assign seed_multiple[4] = seed_multiple[1] << 2;
  assign seed_multiple[8] = seed_multiple[1] << 3;
  assign seed_multiple[3] = seed_multiple[2] + seed_multiple[1];
  assign seed_multiple[5] = seed_multiple[4] + seed_multiple[1];
  assign seed_multiple[6] = seed_multiple[3] << 1;
  assign seed_multiple[7] = seed_multiple[8] - seed_multiple[1];

  // Split the word into its two REs
  logic signed [15:0] lower_i;
  logic signed [15:0] lower_q;
  logic signed [15:0] upper_i;
  logic signed [15:0] upper_q;

  assign lower_i = wb1_rdata[15:0];
  assign lower_q = wb1_rdata[31:16];
  assign upper_i = wb1_rdata[47:32];
  assign upper_q = wb1_rdata[63:48];

  // Form lower + j^m upper for m = 0 to 3. Every lane picks one of these and
  // turns it, so its own adder takes a single term.
  logic [3:0][16:0] both_i;
  logic [3:0][16:0] both_q;
  logic [3:0][16:0] sum_i;
  logic [3:0][16:0] sum_q;

  assign both_i[0] = 17'(lower_i) + 17'(upper_i);
  assign both_q[0] = 17'(lower_q) + 17'(upper_q);
  assign both_i[1] = 17'(lower_i) - 17'(upper_q);
  assign both_q[1] = 17'(lower_q) + 17'(upper_i);
  assign both_i[2] = 17'(lower_i) - 17'(upper_i);
  assign both_q[2] = 17'(lower_q) - 17'(upper_q);
  assign both_i[3] = 17'(lower_i) + 17'(upper_q);
  assign both_q[3] = 17'(lower_q) - 17'(upper_i);

  // Drop the upper RE after the adders, so that the wide select fans out
  // while the carries ripple
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sum_i[m] = tag_b.upper_zero ? 17'(lower_i) : both_i[m];
      sum_q[m] = tag_b.upper_zero ? 17'(lower_q) : both_q[m];
    end
  end

  // Hand-over state
  logic               pop;
  logic               bank_dmrs;
  logic               ring4;
  logic               ring8;
  logic signed [23:0] chain_i [LANES+1];
  logic signed [23:0] chain_q [LANES+1];

  assign pop = !take_lanes && bank_count != 6'd0 && (!res_valid || res_ready);
  assign chain_i[LANES] = '0;
  assign chain_q[LANES] = '0;

  // Hypotheses with the same ibar have the same chips, so lane d holds the
  // DMRS result for ibar = d and each result is handed over twice. With
  // L_max = 8 the ibar order is 0 to 7 twice, which lanes 0 to 7 give as a
  // ring. With L_max = 4 it is 0 to 3 twice, then 4 to 7 twice, so lanes 0
  // to 3 form a ring for results 0 to 3 and 8 to 11. The ring selects are
  // kept in flops, formed from the next bank state, so that their fanout into
  // the result chain starts at a register.
  logic [5:0] next_count;
  logic       next_dmrs;
  logic       next_lmax8;

  assign next_count = abort ? 6'd0 : take_lanes ? pending_count : pop ? bank_count - 6'd1 : bank_count;
  assign next_dmrs  = (!abort && take_lanes) ? dmrs_mode : bank_dmrs;
  assign next_lmax8 = (lanes_start && state == IDLE && lanes_kind == 2'd1) ? lmax8 : lmax8_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring4 <= 1'b0;
      ring8 <= 1'b0;
    end else begin
      ring8 <= next_dmrs && next_lmax8;
      ring4 <= next_dmrs && !next_lmax8 && (next_count > 6'd12 || (next_count > 6'd4 && next_count <= 6'd8));
    end
  end

  // Repeat the broadcast once per lane group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_SIZE;
    localparam int COUNT = (LANES - FIRST < GROUP_SIZE) ? LANES - FIRST : GROUP_SIZE;
    localparam bit HAS_DMRS = FIRST < DMRS_LANES;

    logic [1:0][16:0]   even_i;
    logic [1:0][16:0]   even_q;
    logic [1:0][16:0]   odd_i;
    logic [1:0][16:0]   odd_q;
    logic [COUNT-1:0]   accumulate;
    logic [COUNT-1:0]   first;
    logic               load;
    logic               take;
    logic               shift;
    logic               seed;
    logic               advance;

    assign load = tag_b.step && lane_active[FIRST];

    // Load data only for a group with work in this pass
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        even_i <= '0;
        even_q <= '0;
      end else if (load) begin
        even_i <= {sum_i[2], sum_i[0]};
        even_q <= {sum_q[2], sum_q[0]};
      end
    end

    if (HAS_DMRS) begin : g_dmrs
      // Only DMRS chips need the quarter turns
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          odd_i <= '0;
          odd_q <= '0;
        end else if (load && dmrs_mode) begin
          odd_i <= {sum_i[3], sum_i[1]};
          odd_q <= {sum_q[3], sum_q[1]};
        end
      end
    end else begin : g_sss
      assign odd_i = '0;
      assign odd_q = '0;
    end

    // Give every lane its own first, qualified like accumulate. Identical
    // copies would be merged by synthesis into a single flop with the load of
    // every accumulator.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulate <= '0;
        first      <= '0;
        take       <= 1'b0;
        seed       <= 1'b0;
        advance    <= 1'b0;
      end else begin
        accumulate <= tag_b.step ? lane_active[FIRST +: COUNT] : '0;
        first      <= tag_b.first ? lane_active[FIRST +: COUNT] : '0;
        take       <= tag_b.take;
        seed       <= tag_b.seed & HAS_DMRS;
        advance    <= tag_b.advance & HAS_DMRS;
      end
    end

    // Move results down only where a later one is still due
    if (HAS_DMRS) begin : g_dmrs_shift
      assign shift = pop && (bank_dmrs ? !(ring4 && FIRST >= DMRS_LANES / 2) : bank_count > 6'(FIRST + 1));
    end else begin : g_sss_shift
      assign shift = pop && !bank_dmrs && bank_count > 6'(FIRST + 1);
    end

    for (genvar k = 0; k < COUNT; k++) begin : g_lane
      localparam int LANE  = FIRST + k;
      localparam int WIDTH = (LANE < DMRS_LANES) ? 24 : 23;

      logic signed [WIDTH-1:0] shift_in_i;
      logic signed [WIDTH-1:0] shift_in_q;
      logic signed [WIDTH-1:0] result_i;
      logic signed [WIDTH-1:0] result_q;

      if (LANE == DMRS_LANES / 2 - 1) begin : g_ring4
        assign shift_in_i = ring4 ? chain_i[0] : chain_i[LANE+1];
        assign shift_in_q = ring4 ? chain_q[0] : chain_q[LANE+1];
      end else if (LANE == DMRS_LANES - 1) begin : g_ring8
        assign shift_in_i = ring8 ? chain_i[0] : chain_i[LANE+1];
        assign shift_in_q = ring8 ? chain_q[0] : chain_q[LANE+1];
      end else begin : g_next
        assign shift_in_i = WIDTH'(chain_i[LANE+1]);
        assign shift_in_q = WIDTH'(chain_q[LANE+1]);
      end

      ssb_lane #(
        .INDEX (LANE),
        .DMRS  (LANE < DMRS_LANES),
        .WIDTH (WIDTH)
      ) u_lane (
        .clk           (clk),
        .rst_n         (rst_n),
        .dmrs_mode     (dmrs_mode),
        .cell_id_low   (cell_id_q[1:0]),
        .seed_multiple (seed_multiple),
        .sum_i         ({odd_i[1], even_i[1], odd_i[0], even_i[0]}),
        .sum_q         ({odd_q[1], even_q[1], odd_q[0], even_q[0]}),
        .load          (load),
        .accumulate    (accumulate[k]),
        .first         (first[k]),
        .take          (take),
        .shift         (shift),
        .seed          (seed),
        .advance       (advance),
        .sss_chip      (sss_chips[2*LANE +: 2]),
        .gold_x1       (gold_x1[3:0]),
        .shift_in_i    (shift_in_i),
        .shift_in_q    (shift_in_q),
        .result_i      (result_i),
        .result_q      (result_q)
      );

      assign chain_i[LANE] = 24'(result_i);
      assign chain_q[LANE] = 24'(result_q);
    end
  end

  // Restore the DMRS factor 1 - j that the lanes leave out. The mode selects
  // after the adders to keep its fanout off the carry chains.
  logic signed [24:0] head_i;
  logic signed [24:0] head_q;

  assign head_i = bank_dmrs ? 25'(chain_i[0]) + 25'(chain_q[0]) : 25'(chain_i[0]);
  assign head_q = bank_dmrs ? 25'(chain_q[0]) - 25'(chain_i[0]) : 25'(chain_q[0]);

  // Hand results to the combiner in index order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_base    <= '0;
      bank_count   <= '0;
      bank_pointer <= '0;
      bank_final   <= 1'b0;
      bank_dmrs    <= 1'b0;
      res_valid    <= 1'b0;
      res_index    <= '0;
      res_i        <= '0;
      res_q        <= '0;
      res_final    <= 1'b0;
      lanes_done   <= 1'b0;
    end else if (abort) begin
      bank_count <= '0;
      res_valid  <= 1'b0;
      res_final  <= 1'b0;
      lanes_done <= 1'b0;
    end else begin
      lanes_done <= 1'b0;

      if (take_lanes) begin
        bank_base    <= pending_base;
        bank_count   <= pending_count;
        bank_pointer <= '0;
        bank_final   <= pending_final;
        bank_dmrs    <= dmrs_mode;
      end else if (pop) begin
        bank_pointer <= bank_pointer + 6'd1;
        bank_count   <= bank_count - 6'd1;
      end

      if (pop) begin
        res_valid <= 1'b1;
        res_index <= bank_base + 9'(bank_pointer);
        res_i     <= head_i;
        res_q     <= head_q;
        res_final <= bank_final && (bank_count == 6'd1);
      end else if (res_ready) begin
        res_valid <= 1'b0;
        res_final <= 1'b0;
      end

      if (res_valid && res_ready && res_final) begin
        lanes_done <= 1'b1;
      end

      if (tag_b.final_read && (kind == 2'd1 || kind == 2'd2)) begin
        lanes_done <= 1'b1;
      end
    end
  end

  assign busy = (state != IDLE);

endmodule
