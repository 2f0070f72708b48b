// Sine and cosine table

module ssb_sincos (
  input  logic [15:0]        phase,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [8:0]  mirror;
  logic [10:0] near_value;
  logic [10:0] far_value;
  logic signed [11:0] near_signed;
  logic signed [11:0] far_signed;

  assign quadrant = phase[15:14];
  assign offset   = phase[13:6];
  assign mirror   = 9'd256 - {1'b0, offset};

  ssb_sine_table u_near (
    .index ({1'b0, offset}),
    .value (near_value)
  );

  ssb_sine_table u_far (
    .index (mirror),
    .value (far_value)
  );

  assign near_signed = {1'b0, near_value};
  assign far_signed  = {1'b0, far_value};

  // Fold the quarter wave into the four quadrants
  always_comb begin
    case (quadrant)
      2'd0: begin
        sine   = near_signed;
        cosine = far_signed;
      end
      2'd1: begin
        sine   = far_signed;
        cosine = -near_signed;
      end
      2'd2: begin
        sine   = -near_signed;
        cosine = -far_signed;
      end
      default: begin
        sine   = -far_signed;
        cosine = near_signed;
      end
    endcase
  end

endmodule
