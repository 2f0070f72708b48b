// Hypothesis lane

module ssb_lane #(
  parameter int INDEX = 0,
  parameter bit DMRS  = 1'b1,
  // An SSS sum is at most 127 x 32768 in magnitude, a DMRS sum without its
  // factor 1 - j at most 72 x 65536
  parameter int WIDTH = DMRS ? 24 : 23
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    dmrs_mode,
  input  logic [1:0]              cell_id_low,
  input  logic [8:1][12:0]        seed_multiple,
  input  logic [3:0][16:0]        sum_i,
  input  logic [3:0][16:0]        sum_q,
  input  logic                    load,
  input  logic                    accumulate,
  input  logic                    first,
  input  logic                    take,
  input  logic                    shift,
  input  logic                    seed,
  input  logic                    advance,
  input  logic [1:0]              sss_chip,
  input  logic [3:0]              gold_x1,
  input  logic signed [WIDTH-1:0] shift_in_i,
  input  logic signed [WIDTH-1:0] shift_in_q,
  output logic signed [WIDTH-1:0] result_i,
  output logic signed [WIDTH-1:0] result_q
);

  logic signed [16:0]      pick_i;
  logic signed [16:0]      pick_q;
  logic                    negate_i;
  logic                    negate_q;
  logic signed [WIDTH-1:0] acc_i;
  logic signed [WIDTH-1:0] acc_q;

  if (DMRS) begin : g_dmrs
    logic [30:0] x2;
    logic [30:0] x2_stepped;
    logic        x2_step;
    logic [30:0] c_init;
    logic [3:0]  x2_chip;
    logic [3:0]  chip;
    logic [1:0]  rotation;
    logic [1:0]  rotation_upper;
    logic [1:0]  offset;
    logic [1:0]  turn;
    logic [3:0]  choose;
    logic [16:0] part_i;
    logic [16:0] part_q;

    // Seed from the cell ID with ibar = INDEX
    assign c_init = {7'd0, seed_multiple[INDEX+1], 1'b0, 4'(INDEX + 1), 4'd0, cell_id_low};

    // Advance x2 by four chips
    function automatic logic [30:0] x2_advance(input logic [30:0] state);
      logic [34:0] extended;
      extended = {4'd0, state};
      for (int n = 31; n < 35; n++) begin
        extended[n] = extended[n-28] ^ extended[n-29] ^ extended[n-30] ^ extended[n-31];
      end
      return extended[34:4];
    endfunction

    assign x2_stepped = x2_advance(x2);
    assign x2_step    = advance || (accumulate && dmrs_mode);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x2 <= '0;
      end else if (seed) begin
        x2 <= c_init;
      end else if (x2_step) begin
        x2 <= x2_stepped;
      end
    end

    // The select is formed while the word is on the broadcast, a cycle ahead
    // of its accumulation, so it takes the chips that x2 will hold then.
    assign x2_chip = seed ? c_init[3:0] : x2_step ? x2_stepped[3:0] : x2[3:0];

    // Turn each chip pair into a power of j. The conjugate QPSK chip (a, b)
    // is (1 - j) * j^k with k = 0, 1, 2, 3 for (0,0), (0,1), (1,1), (1,0).
    // The factor 1 - j is applied at the hand-over. An SSS chip c is (c, c).
    assign chip           = dmrs_mode ? (gold_x1 ^ x2_chip) : {sss_chip[1], sss_chip[1], sss_chip[0], sss_chip[0]};
    assign rotation       = {chip[0], chip[0] ^ chip[1]};
    assign rotation_upper = {chip[2], chip[2] ^ chip[3]};

    // Register the offset and the lower RE's turn
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offset <= '0;
        turn   <= '0;
      end else if (load) begin
        offset <= rotation_upper - rotation;
        turn   <= rotation;
      end
    end

    // Pick the sum for the offset. An AND-OR of one-hot selects maps smaller
    // than an indexed mux here.
    assign choose = 4'd1 << offset;

    always_comb begin
      part_i = '0;
      part_q = '0;
      for (int m = 0; m < 4; m++) begin
        part_i = part_i | (sum_i[m] & {17{choose[m]}});
        part_q = part_q | (sum_q[m] & {17{choose[m]}});
      end
    end

    // Turn it by the lower RE's power of j
    assign pick_i   = turn[0] ? part_q : part_i;
    assign pick_q   = turn[0] ? part_i : part_q;
    assign negate_i = turn[1] ^ turn[0];
    assign negate_q = turn[1];
  end else begin : g_sss
    logic upper_negated;
    logic negate;

    // Register whether the upper RE is negated, and the sign
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        upper_negated <= 1'b0;
        negate        <= 1'b0;
      end else if (load) begin
        upper_negated <= sss_chip[1] ^ sss_chip[0];
        negate        <= sss_chip[0];
      end
    end

    assign pick_i   = upper_negated ? sum_i[2] : sum_i[0];
    assign pick_q   = upper_negated ? sum_q[2] : sum_q[0];
    assign negate_i = negate;
    assign negate_q = negate;
  end

  // Add a 17-bit signed term. A negative term is the inverted sum plus a
  // carry in, so the low part stays a single carry chain. The upper bits can
  // only move by -1, 0 or +1, so both outcomes are formed from the
  // accumulator beside the chain and the carry out picks one.
  function automatic logic [WIDTH-1:0] add_term(input logic [WIDTH-1:0] base, input logic [16:0] sum, input logic negate);
    logic [16:0]       term;
    logic [17:0]       low;
    logic [WIDTH-18:0] upper;
    logic [WIDTH-18:0] upper_carry;
    logic [WIDTH-18:0] upper_no_carry;

    term           = sum ^ {17{negate}};
    low            = {1'b0, base[16:0]} + {1'b0, term} + 18'(negate);
    upper          = base[WIDTH-1:17];
    upper_carry    = term[16] ? upper : upper + 1'b1;
    upper_no_carry = term[16] ? upper - 1'b1 : upper;
    return {low[17] ? upper_carry : upper_no_carry, low[16:0]};
  endfunction

  // Accumulate two REs a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (accumulate) begin
      acc_i <= add_term(first ? '0 : acc_i, pick_i, negate_i);
      acc_q <= add_term(first ? '0 : acc_q, pick_q, negate_q);
    end
  end

  // Take the finished pass, then pass results down the chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
      result_q <= '0;
    end else if (take) begin
      result_i <= acc_i;
      result_q <= acc_q;
    end else if (shift) begin
      result_i <= shift_in_i;
      result_q <= shift_in_q;
    end
  end

endmodule
