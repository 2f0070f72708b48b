// Vectoring CORDIC for the coarse frequency

module ssb_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        start,
  input  logic        load,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,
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
  logic               turn_down;
  logic [17:0]        x_addend;
  logic [17:0]        y_addend;
  logic [17:0]        x_next;
  logic [17:0]        y_next;

  (* keep *) logic [9:0] x_low;
  (* keep *) logic [8:0] x_high [2];
  (* keep *) logic [9:0] y_low;
  (* keep *) logic [8:0] y_high [2];

  // The input is at most 7,874 in magnitude, so x and y stay below 2^17 through the gain of 1.65
  assign start_x = {{2{in_i[13]}}, in_i, 2'b00};
  assign start_y = {{2{in_q[13]}}, in_q, 2'b00};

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

  // Rotate towards y = 0, adding the shifted term as its inverse plus a carry-in to subtract
  // Each sum is split into carry-select halves of nine bits. The halves are kept, because ABC
  // otherwise folds them back into one ripple adder behind the shifter.
  assign turn_down = ~y[17];
  assign x_addend  = y_shifted ^ {18{~turn_down}};
  assign y_addend  = x_shifted ^ {18{turn_down}};

  assign x_low     = 10'(({1'b0, x[8:0], 1'b1} + {1'b0, x_addend[8:0], ~turn_down}) >> 1);
  assign x_high[0] = x[17:9] + x_addend[17:9];
  assign x_high[1] = x[17:9] + x_addend[17:9] + 9'd1;
  assign x_next    = {x_high[x_low[9]], x_low[8:0]};

  assign y_low     = 10'(({1'b0, y[8:0], 1'b1} + {1'b0, y_addend[8:0], turn_down}) >> 1);
  assign y_high[0] = y[17:9] + y_addend[17:9];
  assign y_high[1] = y[17:9] + y_addend[17:9] + 9'd1;
  assign y_next    = {y_high[y_low[9]], y_low[8:0]};

  // The phase is taken straight from the last iteration, valid while done is high
  assign z_next = (y >= 0) ? z + angle : z - angle;
  assign done   = busy & (iteration == 4'd13);
  assign phase  = z_next;

  // Load the input on every load cycle while idle, so that start, which comes late, only sets busy.
  // A start is never given while busy, and an input loaded without a start is never used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
    end else if (busy) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end else if (load) begin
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
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iteration <= '0;
      busy      <= 1'b0;
    end else if (abort) begin
      busy <= 1'b0;
    end else if (start) begin
      iteration <= '0;
      busy      <= 1'b1;
    end else if (busy) begin
      iteration <= iteration + 4'd1;
      if (iteration == 4'd13) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
