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
  output logic signed [15:0]       out_i,
  output logic signed [15:0]       out_q
);

  localparam int PRODUCT = WIDTH + 12;
  localparam int TOTAL   = WIDTH + 13;

  logic                      shift12;
  logic signed [PRODUCT-1:0] product_ic;
  logic signed [PRODUCT-1:0] product_qs;
  logic signed [PRODUCT-1:0] product_qc;
  logic signed [PRODUCT-1:0] product_is;
  logic signed [TOTAL-1:0]   sum_i;
  logic signed [TOTAL-1:0]   sum_q;
  logic signed [TOTAL-1:0]   half;
  logic signed [TOTAL-1:0]   up_i;
  logic signed [TOTAL-1:0]   up_q;
  logic signed [TOTAL-1:0]   down_i;
  logic signed [TOTAL-1:0]   down_q;
  logic signed [TOTAL-1:0]   biased_i;
  logic signed [TOTAL-1:0]   biased_q;
  logic signed [TOTAL-1:0]   rounded_i;
  logic signed [TOTAL-1:0]   rounded_q;

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift12    <= 1'b0;
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
    end else if (in_valid) begin
      shift12    <= in_shift12;
      product_ic <= in_i * cosine;
      product_qs <= in_q * sine;
      product_qc <= in_q * cosine;
      product_is <= in_i * sine;
    end
  end

  // Sum, round, saturate
  assign sum_i = TOTAL'(product_ic) + TOTAL'(product_qs);
  assign sum_q = TOTAL'(product_qc) - TOTAL'(product_is);

  // Round half away from zero; the biased sums are formed beside the plain sum, so the
  // sign only selects between them
  assign half = shift12 ? TOTAL'(2048) : TOTAL'(1024);

  assign up_i   = TOTAL'(product_ic) + TOTAL'(product_qs) + half;
  assign up_q   = TOTAL'(product_qc) - TOTAL'(product_is) + half;
  assign down_i = TOTAL'(product_ic) + TOTAL'(product_qs) + half - TOTAL'(1);
  assign down_q = TOTAL'(product_qc) - TOTAL'(product_is) + half - TOTAL'(1);

  assign biased_i  = sum_i[TOTAL-1] ? down_i : up_i;
  assign biased_q  = sum_q[TOTAL-1] ? down_q : up_q;
  assign rounded_i = shift12 ? biased_i >>> 12 : biased_i >>> 11;
  assign rounded_q = shift12 ? biased_q >>> 12 : biased_q >>> 11;

  always_comb begin
    if (rounded_i > TOTAL'(32767)) begin
      out_i = 16'sh7fff;
    end else if (rounded_i < -TOTAL'(32768)) begin
      out_i = 16'sh8000;
    end else begin
      out_i = rounded_i[15:0];
    end
  end

  always_comb begin
    if (rounded_q > TOTAL'(32767)) begin
      out_q = 16'sh7fff;
    end else if (rounded_q < -TOTAL'(32768)) begin
      out_q = 16'sh8000;
    end else begin
      out_q = rounded_q[15:0];
    end
  end

endmodule
