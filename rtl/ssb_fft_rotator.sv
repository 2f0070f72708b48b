// FFT complex rotator

module ssb_fft_rotator #(
  parameter int WIDTH = 17
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic                     in_shift12,
  input  logic signed [WIDTH-1:0]  in_i,
  input  logic signed [WIDTH-1:0]  in_q,
  input  logic signed [11:0]       cosine,
  input  logic signed [11:0]       sine,
  input  logic signed [WIDTH-1:0]  copy_i,
  input  logic signed [WIDTH-1:0]  copy_q,
  input  logic signed [11:0]       copy_cosine,
  input  logic signed [11:0]       copy_sine,
  output logic signed [15:0]       out_i,
  output logic signed [15:0]       out_q
);

  localparam int PARTIAL       = WIDTH + 6;
  localparam int PARTIAL_SPLIT = 11;
  localparam int TOTAL         = WIDTH + 13;
  localparam int SPLIT         = 15;

  logic                      partial_valid;
  logic                      partial_shift12;
  logic signed [PARTIAL-1:0] ic_high;
  logic signed [PARTIAL-1:0] ic_low;
  logic signed [PARTIAL-1:0] qs_high;
  logic signed [PARTIAL-1:0] qs_low;
  logic signed [PARTIAL-1:0] qc_high;
  logic signed [PARTIAL-1:0] qc_low;
  logic signed [PARTIAL-1:0] is_high;
  logic signed [PARTIAL-1:0] is_low;
  logic                      shift12;
  logic signed [TOTAL-1:0]   sum_i;
  logic signed [TOTAL-1:0]   sum_q;

  // Add two carry-save rows, low and high halves side by side
  function automatic logic [TOTAL-1:0] carry_select(input logic [TOTAL-1:0] a, input logic [TOTAL-1:0] b);
    logic [SPLIT:0]             low;
    logic [TOTAL-SPLIT-1:0]     high;
    logic [TOTAL-SPLIT-1:0]     high_carry;
    low        = {1'b0, a[SPLIT-1:0]} + {1'b0, b[SPLIT-1:0]};
    high       = a[TOTAL-1:SPLIT] + b[TOTAL-1:SPLIT];
    high_carry = a[TOTAL-1:SPLIT] + b[TOTAL-1:SPLIT] + (TOTAL-SPLIT)'(1);
    // Select with gates rather than a mux, so that synthesis does not fold the two
    // high adders into one with a late carry in
    carry_select = {(high & {(TOTAL-SPLIT){~low[SPLIT]}}) | (high_carry & {(TOTAL-SPLIT){low[SPLIT]}}),
                    low[SPLIT-1:0]};
  endfunction

  // Sum four rows with two levels of 3:2 compressors; extra sets the two free carry bits
  function automatic logic [TOTAL-1:0] sum_rows(input logic [TOTAL-1:0] a, input logic [TOTAL-1:0] b,
                                                input logic [TOTAL-1:0] c, input logic [TOTAL-1:0] d,
                                                input logic extra);
    logic [TOTAL-1:0] sum1;
    logic [TOTAL-2:0] majority1;
    logic [TOTAL-1:0] carry1;
    logic [TOTAL-1:0] sum2;
    logic [TOTAL-2:0] majority2;
    logic [TOTAL-1:0] carry2;
    sum1      = a ^ b ^ c;
    majority1 = (a[TOTAL-2:0] & b[TOTAL-2:0]) | (a[TOTAL-2:0] & c[TOTAL-2:0]) | (b[TOTAL-2:0] & c[TOTAL-2:0]);
    carry1    = {majority1, extra};
    sum2      = sum1 ^ carry1 ^ d;
    majority2 = (sum1[TOTAL-2:0] & carry1[TOTAL-2:0]) | (sum1[TOTAL-2:0] & d[TOTAL-2:0]) |
                (carry1[TOTAL-2:0] & d[TOTAL-2:0]);
    carry2    = {majority2, extra};
    sum_rows = carry_select(sum2, carry2);
  endfunction

  // Multiply by six coefficient bits, signed when high is set, as six rows in a 3:2
  // compressor tree and a split final adder. Written out because synthesis maps the
  // final adder of a plain product as one ripple chain.
  function automatic logic [PARTIAL-1:0] product(input logic [WIDTH-1:0] x, input logic [5:0] coefficient,
                                                 input logic high);
    logic [PARTIAL-1:0]         extended;
    logic [PARTIAL-1:0]         row [6];
    logic [PARTIAL-1:0]         sum [4];
    logic [PARTIAL-1:0]         carry [4];
    logic [PARTIAL_SPLIT:0]     low;
    logic [PARTIAL-PARTIAL_SPLIT-1:0] upper;
    logic [PARTIAL-PARTIAL_SPLIT-1:0] upper_carry;
    extended = PARTIAL'($signed(x));

    // Gate the shifted operand by each coefficient bit
    for (int k = 0; k < 6; k++) begin
      row[k] = (extended << k) & {PARTIAL{coefficient[k]}};
    end

    // Subtract the sign row as its inverse plus one in a free bit
    if (high) begin
      row[5]    = ~row[5];
      row[1][0] = 1'b1;
    end

    // Reduce six rows to two
    sum[0]   = row[0] ^ row[1] ^ row[2];
    carry[0] = {(row[0][PARTIAL-2:0] & row[1][PARTIAL-2:0]) | (row[0][PARTIAL-2:0] & row[2][PARTIAL-2:0]) |
                (row[1][PARTIAL-2:0] & row[2][PARTIAL-2:0]), 1'b0};
    sum[1]   = row[3] ^ row[4] ^ row[5];
    carry[1] = {(row[3][PARTIAL-2:0] & row[4][PARTIAL-2:0]) | (row[3][PARTIAL-2:0] & row[5][PARTIAL-2:0]) |
                (row[4][PARTIAL-2:0] & row[5][PARTIAL-2:0]), 1'b0};
    sum[2]   = sum[0] ^ carry[0] ^ sum[1];
    carry[2] = {(sum[0][PARTIAL-2:0] & carry[0][PARTIAL-2:0]) | (sum[0][PARTIAL-2:0] & sum[1][PARTIAL-2:0]) |
                (carry[0][PARTIAL-2:0] & sum[1][PARTIAL-2:0]), 1'b0};
    sum[3]   = sum[2] ^ carry[2] ^ carry[1];
    carry[3] = {(sum[2][PARTIAL-2:0] & carry[2][PARTIAL-2:0]) | (sum[2][PARTIAL-2:0] & carry[1][PARTIAL-2:0]) |
                (carry[2][PARTIAL-2:0] & carry[1][PARTIAL-2:0]), 1'b0};

    // Add the last two rows with a carry select
    low         = {1'b0, sum[3][PARTIAL_SPLIT-1:0]} + {1'b0, carry[3][PARTIAL_SPLIT-1:0]};
    upper       = sum[3][PARTIAL-1:PARTIAL_SPLIT] + carry[3][PARTIAL-1:PARTIAL_SPLIT];
    upper_carry = sum[3][PARTIAL-1:PARTIAL_SPLIT] + carry[3][PARTIAL-1:PARTIAL_SPLIT] +
                  (PARTIAL-PARTIAL_SPLIT)'(1);
    product = {(upper & {(PARTIAL-PARTIAL_SPLIT){~low[PARTIAL_SPLIT]}}) |
               (upper_carry & {(PARTIAL-PARTIAL_SPLIT){low[PARTIAL_SPLIT]}}),
               low[PARTIAL_SPLIT-1:0]};
  endfunction

  // Round half away from zero by k = 11 or 12 bits, then saturate
  function automatic logic signed [15:0] round_saturate(input logic [TOTAL-1:0] sum, input logic shift);
    logic signed [TOTAL-1:0] whole;
    logic                    up;
    logic                    negative;
    negative = sum[TOTAL-1];
    if (shift) begin
      whole = $signed(sum) >>> 12;
      up    = sum[11] && (!negative || |sum[10:0]);
    end else begin
      whole = $signed(sum) >>> 11;
      up    = sum[10] && (!negative || |sum[9:0]);
    end
    if (whole > TOTAL'(32767) || (whole == TOTAL'(32767) && up)) begin
      round_saturate = 16'sh7fff;
    end else if (whole < -TOTAL'(32768)) begin
      round_saturate = 16'sh8000;
    end else begin
      round_saturate = whole[15:0] + 16'(up);
    end
  endfunction

  // Partial products, coefficients split into a signed high and an unsigned low six bits;
  // the Q sum products take the second copy of the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_shift12 <= 1'b0;
      ic_high         <= '0;
      ic_low          <= '0;
      qs_high         <= '0;
      qs_low          <= '0;
      qc_high         <= '0;
      qc_low          <= '0;
      is_high         <= '0;
      is_low          <= '0;
    end else if (in_valid) begin
      partial_shift12 <= in_shift12;
      ic_high         <= product(in_i, cosine[11:6], 1'b1);
      ic_low          <= product(in_i, cosine[5:0], 1'b0);
      qs_high         <= product(in_q, sine[11:6], 1'b1);
      qs_low          <= product(in_q, sine[5:0], 1'b0);
      qc_high         <= product(copy_q, copy_cosine[11:6], 1'b1);
      qc_low          <= product(copy_q, copy_cosine[5:0], 1'b0);
      is_high         <= product(copy_i, copy_sine[11:6], 1'b1);
      is_low          <= product(copy_i, copy_sine[5:0], 1'b0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
    end
  end

  // Full sums; the Q sum subtracts with inverted rows, and the two ones go in the free carry bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift12 <= 1'b0;
      sum_i   <= '0;
      sum_q   <= '0;
    end else if (partial_valid) begin
      shift12 <= partial_shift12;
      sum_i   <= sum_rows(TOTAL'(ic_high) << 6, TOTAL'(ic_low), TOTAL'(qs_high) << 6, TOTAL'(qs_low), 1'b0);
      sum_q   <= sum_rows(TOTAL'(qc_high) << 6, TOTAL'(qc_low), ~(TOTAL'(is_high) << 6), ~TOTAL'(is_low), 1'b1);
    end
  end

  assign out_i = round_saturate(sum_i, shift12);
  assign out_q = round_saturate(sum_q, shift12);

endmodule
