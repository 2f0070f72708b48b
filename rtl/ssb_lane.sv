// Hypothesis lane

module ssb_lane #(
  parameter int INDEX = 0,
  parameter bit DMRS  = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dmrs_mode,
  input  logic [9:0]         cell_id,
  input  logic               lmax8,
  input  logic [63:0]        re_data,
  input  logic               re_upper_zero,
  input  logic               active,
  input  logic               step,
  input  logic               first,
  input  logic               take,
  input  logic               seed,
  input  logic               advance,
  input  logic [1:0]         sss_chip,
  input  logic [3:0]         gold_x1,
  output logic signed [24:0] result_i,
  output logic signed [24:0] result_q
);

  logic signed [24:0] acc_i;
  logic signed [24:0] acc_q;
  logic signed [19:0] lower_i;
  logic signed [19:0] lower_q;
  logic signed [19:0] upper_i;
  logic signed [19:0] upper_q;
  logic [3:0]         chip;
  logic signed [19:0] term_i;
  logic signed [19:0] term_q;
  logic               accumulate;

  // Split the word into its two REs
  assign lower_i = 20'(signed'(re_data[15:0]));
  assign lower_q = 20'(signed'(re_data[31:16]));
  assign upper_i = re_upper_zero ? 20'sd0 : 20'(signed'(re_data[47:32]));
  assign upper_q = re_upper_zero ? 20'sd0 : 20'(signed'(re_data[63:48]));

  assign accumulate = step & active;

  if (DMRS) begin : g_dmrs
    localparam int SSB_INDEX  = INDEX % 8;
    localparam int HALF_FRAME = INDEX / 8;
    localparam logic [3:0] IBAR8_PLUS1 = 4'(SSB_INDEX + 1);
    localparam logic [3:0] IBAR4_PLUS1 = 4'((SSB_INDEX % 4) + 4 * HALF_FRAME + 1);

    logic [30:0] x2;
    logic [3:0]  ibar_plus1;
    logic [12:0] seed_product;
    logic [30:0] c_init;
    logic        sequence_step;

    // Seed from the cell ID and this lane's SSB index
    assign ibar_plus1   = lmax8 ? IBAR8_PLUS1 : IBAR4_PLUS1;
    assign seed_product = 13'(ibar_plus1) * (13'(cell_id[9:2]) + 13'd1);
    assign c_init       = {7'd0, seed_product, 1'b0, ibar_plus1, 4'd0, cell_id[1:0]};

    // Advance x2 by four chips
    function automatic logic [30:0] x2_advance(input logic [30:0] state);
      logic [34:0] extended;
      extended = {4'd0, state};
      for (int n = 31; n < 35; n++) begin
        extended[n] = extended[n-28] ^ extended[n-29] ^ extended[n-30] ^ extended[n-31];
      end
      return extended[34:4];
    endfunction

    assign sequence_step = advance | (accumulate & dmrs_mode);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x2 <= '0;
      end else if (seed) begin
        x2 <= c_init;
      end else if (sequence_step) begin
        x2 <= x2_advance(x2);
      end
    end

    // Pick SSS or DMRS chips
    assign chip = dmrs_mode ? (gold_x1 ^ x2[3:0]) : {1'b0, sss_chip[1], 1'b0, sss_chip[0]};

    // Correlate with the conjugate QPSK reference
    always_comb begin
      term_i = (chip[0] ? -lower_i : lower_i) + (chip[2] ? -upper_i : upper_i);
      term_q = (chip[0] ? -lower_q : lower_q) + (chip[2] ? -upper_q : upper_q);
      if (dmrs_mode) begin
        term_i = term_i + (chip[1] ? -lower_q : lower_q) + (chip[3] ? -upper_q : upper_q);
        term_q = term_q + (chip[1] ? lower_i : -lower_i) + (chip[3] ? upper_i : -upper_i);
      end
    end
  end else begin : g_sss
    assign chip   = {1'b0, sss_chip[1], 1'b0, sss_chip[0]};
    assign term_i = (chip[0] ? -lower_i : lower_i) + (chip[2] ? -upper_i : upper_i);
    assign term_q = (chip[0] ? -lower_q : lower_q) + (chip[2] ? -upper_q : upper_q);
  end

  // Accumulate two REs a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (accumulate) begin
      acc_i <= (first ? 25'sd0 : acc_i) + 25'(term_i);
      acc_q <= (first ? 25'sd0 : acc_q) + 25'(term_q);
    end
  end

  // Hand the finished pass to the result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
      result_q <= '0;
    end else if (take) begin
      result_i <= acc_i;
      result_q <= acc_q;
    end
  end

endmodule
