// Vectoring CORDIC for the coarse frequency

module ssb_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        start,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [15:0] offset,
  output logic        busy,
  output logic        done,
  output logic [15:0] phase
);

  logic signed [17:0] x;
  logic signed [17:0] y;
  logic [15:0]        z;
  logic [3:0]         iteration;
  logic signed [17:0] start_x;
  logic signed [17:0] start_y;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic [15:0]        angle;
  logic [15:0]        z_next;

  assign start_x = {{4{in_i[11]}}, in_i, 2'b00};
  assign start_y = {{4{in_q[11]}}, in_q, 2'b00};

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // Angle table, round(atan(2^-i) * 65536 / (2 pi))
  always_comb begin
    case (iteration)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  // The phase is taken straight from the last iteration, valid while done is high
  assign z_next = (y >= 0) ? z + angle : z - angle;
  assign done   = busy & (iteration == 4'd13);
  assign phase  = z_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x         <= '0;
      y         <= '0;
      z         <= '0;
      iteration <= '0;
      busy      <= 1'b0;
    end else begin
      if (abort) begin
        busy <= 1'b0;
      end else if (start) begin
        iteration <= '0;
        busy      <= 1'b1;

        // Fold the left half plane over by half a turn, and start from the offset to remove it
        if (start_x < 0) begin
          x <= -start_x;
          y <= -start_y;
          z <= 16'd32768 - offset;
        end else begin
          x <= start_x;
          y <= start_y;
          z <= 16'd0 - offset;
        end
      end else if (busy) begin
        if (y >= 0) begin
          x <= x + y_shifted;
          y <= y - x_shifted;
        end else begin
          x <= x - y_shifted;
          y <= y + x_shifted;
        end
        z <= z_next;

        iteration <= iteration + 4'd1;

        if (iteration == 4'd13) begin
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
