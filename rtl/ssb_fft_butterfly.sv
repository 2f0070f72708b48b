// FFT radix-2 butterfly

module ssb_fft_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_rotate,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic signed [15:0] out_a_i,
  output logic signed [15:0] out_a_q,
  output logic signed [15:0] out_b_i,
  output logic signed [15:0] out_b_q
);

  logic               product_valid;
  logic               sum_valid;
  logic               round_valid;
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;
  logic signed [15:0] half_i;
  logic signed [15:0] half_q;
  logic               shift12;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] operand_i;
  logic signed [16:0] operand_q;
  logic signed [11:0] operand_cos;
  logic signed [11:0] operand_sin;
  logic        [16:0] operand_i_inverse;
  logic        [16:0] operand_q_inverse;
  logic        [11:0] operand_cos_inverse;
  logic        [11:0] operand_sin_inverse;
  logic signed [16:0] sum_late_i;
  logic signed [16:0] sum_late_q;
  logic               butterfly_late;
  logic signed [15:0] half_late_i;
  logic signed [15:0] half_late_q;

  // Input registers; a rotation passes a alone through the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift12     <= 1'b0;
      operand_i   <= '0;
      operand_q   <= '0;
      operand_cos <= '0;
      operand_sin <= '0;
    end else if (in_valid) begin
      shift12     <= !in_rotate;
      operand_i   <= in_rotate ? 17'(a_i) : 17'(a_i) - 17'(b_i);
      operand_q   <= in_rotate ? 17'(a_q) : 17'(a_q) - 17'(b_q);
      operand_cos <= cosine;
      operand_sin <= sine;
    end
  end

  // Keep a second copy of the operands for the Q products, so that each copy drives half
  // of the partial product gates. The copy is stored inverted because synthesis merges
  // identical registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i_inverse   <= '1;
      operand_q_inverse   <= '1;
      operand_cos_inverse <= '1;
      operand_sin_inverse <= '1;
    end else if (in_valid) begin
      operand_i_inverse   <= ~(in_rotate ? 17'(a_i) : 17'(a_i) - 17'(b_i));
      operand_q_inverse   <= ~(in_rotate ? 17'(a_q) : 17'(a_q) - 17'(b_q));
      operand_cos_inverse <= ~cosine;
      operand_sin_inverse <= ~sine;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (in_valid && !in_rotate) begin
      sum_i <= 17'(a_i) + 17'(b_i);
      sum_q <= 17'(a_q) + 17'(b_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      round_valid   <= 1'b0;
    end else begin
      product_valid <= in_valid;
      sum_valid     <= product_valid;
      round_valid   <= sum_valid;
    end
  end

  // Shared multiplier
  ssb_fft_rotator #(
    .WIDTH (17)
  ) u_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (product_valid),
    .in_shift12  (shift12),
    .in_i        (operand_i),
    .in_q        (operand_q),
    .cosine      (operand_cos),
    .sine        (operand_sin),
    .copy_i      (~operand_i_inverse),
    .copy_q      (~operand_q_inverse),
    .copy_cosine (~operand_cos_inverse),
    .copy_sine   (~operand_sin_inverse),
    .out_i       (product_i),
    .out_q       (product_q)
  );

  // Sum alongside the products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_late <= 1'b0;
      sum_late_i     <= '0;
      sum_late_q     <= '0;
    end else if (product_valid) begin
      butterfly_late <= shift12;
      if (shift12) begin
        sum_late_i <= sum_i;
        sum_late_q <= sum_q;
      end
    end
  end

  // Halve the sum, ties away from zero; a + b + 1 cannot overflow 17 bits
  assign half_i = 16'((sum_late_i + (sum_late_i[16] ? 17'sd0 : 17'sd1)) >>> 1);
  assign half_q = 16'((sum_late_q + (sum_late_q[16] ? 17'sd0 : 17'sd1)) >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_late_i <= '0;
      half_late_q <= '0;
    end else if (sum_valid && butterfly_late) begin
      half_late_i <= half_i;
      half_late_q <= half_q;
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_a_i <= '0;
      out_a_q <= '0;
      out_b_i <= '0;
      out_b_q <= '0;
    end else if (round_valid) begin
      out_a_i <= half_late_i;
      out_a_q <= half_late_q;
      out_b_i <= product_i;
      out_b_q <= product_q;
    end
  end

endmodule
