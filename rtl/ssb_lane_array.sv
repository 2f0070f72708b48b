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
  localparam int DMRS_LANES  = 16;
  localparam int SSS_COUNT   = 336;
  localparam int ADVANCE     = 400;
  localparam int POINTER_WIDTH = $clog2(LANES);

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
      lmax8_q   <= 1'b0;
    end else if (lanes_start && state == IDLE) begin
      kind      <= lanes_kind;
      cell_id_q <= cell_id;
      lmax8_q   <= lmax8;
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
              acc_count <= (kind == 2'd0) ? sss_remaining : 6'(DMRS_LANES);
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
      lane_active[lane] = dmrs_mode ? (lane < DMRS_LANES) : (sss_base + 9'(lane) < 9'(SSS_COUNT));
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

  // Repeat the broadcast once per lane group
  logic signed [24:0] result_i [LANES];
  logic signed [24:0] result_q [LANES];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_SIZE;
    localparam int COUNT = (LANES - FIRST < GROUP_SIZE) ? LANES - FIRST : GROUP_SIZE;
    localparam bit HAS_DMRS = FIRST < DMRS_LANES;

    logic [63:0]        re_data;
    logic               upper_zero;
    logic [2*COUNT-1:0] chips;
    logic [3:0]         gold;
    logic [COUNT-1:0]   active;
    logic               step;
    logic               first;
    logic               take;
    logic               seed;
    logic               advance;

    // Load data only for a group with work in this pass
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        re_data    <= '0;
        upper_zero <= 1'b0;
        chips      <= '0;
      end else if (tag_b.step && lane_active[FIRST]) begin
        re_data    <= wb1_rdata;
        upper_zero <= tag_b.upper_zero;
        chips      <= sss_chips[2*FIRST +: 2*COUNT];
      end
    end

    if (HAS_DMRS) begin : g_gold
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          gold <= '0;
        end else if (tag_b.step && dmrs_mode) begin
          gold <= gold_x1[3:0];
        end
      end
    end else begin : g_no_gold
      assign gold = '0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active  <= '0;
        step    <= 1'b0;
        first   <= 1'b0;
        take    <= 1'b0;
        seed    <= 1'b0;
        advance <= 1'b0;
      end else begin
        active  <= lane_active[FIRST +: COUNT];
        step    <= tag_b.step;
        first   <= tag_b.first;
        take    <= tag_b.take;
        seed    <= tag_b.seed & HAS_DMRS;
        advance <= tag_b.advance & HAS_DMRS;
      end
    end

    for (genvar k = 0; k < COUNT; k++) begin : g_lane
      ssb_lane #(
        .INDEX (FIRST + k),
        .DMRS  (FIRST + k < DMRS_LANES)
      ) u_lane (
        .clk           (clk),
        .rst_n         (rst_n),
        .dmrs_mode     (dmrs_mode),
        .cell_id       (cell_id_q),
        .lmax8         (lmax8_q),
        .re_data       (re_data),
        .re_upper_zero (upper_zero),
        .active        (active[k]),
        .step          (step),
        .first         (first),
        .take          (take),
        .seed          (seed),
        .advance       (advance),
        .sss_chip      (chips[2*k +: 2]),
        .gold_x1       (gold),
        .result_i      (result_i[FIRST+k]),
        .result_q      (result_q[FIRST+k])
      );
    end
  end

  // Hand results to the combiner in index order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_base    <= '0;
      bank_count   <= '0;
      bank_pointer <= '0;
      bank_final   <= 1'b0;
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
      end else if (bank_count != 6'd0 && (!res_valid || res_ready)) begin
        bank_pointer <= bank_pointer + 6'd1;
        bank_count   <= bank_count - 6'd1;
      end

      if (!take_lanes && bank_count != 6'd0 && (!res_valid || res_ready)) begin
        res_valid <= 1'b1;
        res_index <= bank_base + 9'(bank_pointer);
        res_i     <= result_i[POINTER_WIDTH'(bank_pointer)];
        res_q     <= result_q[POINTER_WIDTH'(bank_pointer)];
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
