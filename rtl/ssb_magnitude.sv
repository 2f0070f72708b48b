// Metric magnitude

module ssb_magnitude (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] value_i,
  input  logic [31:0] value_q,
  output logic [31:0] magnitude
);

  logic        load_1;
  logic [31:0] absolute_i;
  logic [31:0] absolute_q;
  logic        i_larger;
  logic [31:0] sum_i_larger;
  logic [31:0] sum_q_larger;

  // Take absolute values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_1     <= 1'b0;
      absolute_i <= '0;
      absolute_q <= '0;
    end else begin
      load_1 <= load;
      if (load) begin
        absolute_i <= value_i[31] ? -value_i : value_i;
        absolute_q <= value_q[31] ? -value_q : value_q;
      end
    end
  end

  // Add half the smaller to the larger. Both sums are formed while the
  // compare runs, so the compare only picks one of them.
  assign i_larger     = absolute_i >= absolute_q;
  assign sum_i_larger = absolute_i + (absolute_q >> 1);
  assign sum_q_larger = absolute_q + (absolute_i >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else if (load_1) begin
      magnitude <= i_larger ? sum_i_larger : sum_q_larger;
    end
  end

endmodule
