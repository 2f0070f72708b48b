// Drift-bin rotator

module ssb_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [24:0] in_i,
  input  logic signed [24:0] in_q,
  input  logic [15:0]        phase,
  output logic signed [26:0] out_i,
  output logic signed [26:0] out_q
);

  logic               load_1;
  logic               load_2;
  logic               load_3;
  logic signed [24:0] operand_i;
  logic signed [24:0] operand_q;
  logic [15:0]        operand_phase;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [11:0] cosine_q;
  logic signed [11:0] sine_q;
  logic signed [24:0] delayed_i;
  logic signed [24:0] delayed_q;
  logic signed [36:0] product_ic;
  logic signed [36:0] product_qs;
  logic signed [36:0] product_qc;
  logic signed [36:0] product_is;
  logic signed [37:0] sum_i;
  logic signed [37:0] sum_q;
  logic signed [37:0] round_i;
  logic signed [37:0] round_q;

  // Hold the operands between loads so that an idle rotator does not toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i     <= '0;
      operand_q     <= '0;
      operand_phase <= '0;
    end else if (load) begin
      operand_i     <= in_i;
      operand_q     <= in_q;
      operand_phase <= phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_1 <= 1'b0;
      load_2 <= 1'b0;
      load_3 <= 1'b0;
    end else begin
      load_1 <= load;
      load_2 <= load_1;
      load_3 <= load_2;
    end
  end

  // Look up the drift phase
  ssb_sincos u_sincos (
    .phase  (operand_phase),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_q  <= '0;
      sine_q    <= '0;
      delayed_i <= '0;
      delayed_q <= '0;
    end else if (load_1) begin
      cosine_q  <= cosine;
      sine_q    <= sine;
      delayed_i <= operand_i;
      delayed_q <= operand_q;
    end
  end

  // Multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
    end else if (load_2) begin
      product_ic <= delayed_i * cosine_q;
      product_qs <= delayed_q * sine_q;
      product_qc <= delayed_q * cosine_q;
      product_is <= delayed_i * sine_q;
    end
  end

  // Add and round by 11
  assign sum_i   = 38'(product_ic) + 38'(product_qs);
  assign sum_q   = 38'(product_qc) - 38'(product_is);
  assign round_i = sum_i + 38'sd1024 - 38'(sum_i < 0);
  assign round_q = sum_q + 38'sd1024 - 38'(sum_q < 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else if (load_3) begin
      out_i <= 27'(round_i >>> 11);
      out_q <= 27'(round_q >>> 11);
    end
  end

endmodule
