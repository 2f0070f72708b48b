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

  logic [1:0]              offset;
  logic signed [16:0]      pick_i;
  logic signed [16:0]      pick_q;
  logic                    negate_i;
  logic                    negate_q;
  logic signed [WIDTH-1:0] acc_i;
  logic signed [WIDTH-1:0] acc_q;

  if (DMRS) begin : g_dmrs
    logic [30:0] x2;
    logic [30:0] c_init;
    logic [3:0]  chip;
    logic [1:0]  rotation;
    logic [1:0]  rotation_upper;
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

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x2 <= '0;
      end else if (seed) begin
        x2 <= c_init;
      end else if (advance || (accumulate && dmrs_mode)) begin
        x2 <= x2_advance(x2);
      end
    end

    // Turn each chip pair into a power of j. The conjugate QPSK chip (a, b)
    // is (1 - j) * j^k with k = 0, 1, 2, 3 for (0,0), (0,1), (1,1), (1,0).
    // The factor 1 - j is applied at the hand-over. An SSS chip c is (c, c).
    assign chip           = dmrs_mode ? (gold_x1 ^ x2[3:0]) : {sss_chip[1], sss_chip[1], sss_chip[0], sss_chip[0]};
    assign rotation       = {chip[0], chip[0] ^ chip[1]};
    assign rotation_upper = {chip[2], chip[2] ^ chip[3]};
    assign offset         = rotation_upper - rotation;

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
    assign pick_i   = rotation[0] ? part_q : part_i;
    assign pick_q   = rotation[0] ? part_i : part_q;
    assign negate_i = chip[1];
    assign negate_q = chip[0];
  end else begin : g_sss
    assign offset   = {sss_chip[1] ^ sss_chip[0], 1'b0};
    assign pick_i   = sum_i[offset];
    assign pick_q   = sum_q[offset];
    assign negate_i = sss_chip[0];
    assign negate_q = sss_chip[0];
  end

  // Accumulate two REs a cycle. A negative term is the inverted sum plus a
  // carry in, so the adder stays a single carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (accumulate) begin
      acc_i <= (first ? WIDTH'(0) : acc_i) + WIDTH'(signed'(pick_i ^ {17{negate_i}})) + WIDTH'(negate_i);
      acc_q <= (first ? WIDTH'(0) : acc_q) + WIDTH'(signed'(pick_q ^ {17{negate_q}})) + WIDTH'(negate_q);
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
