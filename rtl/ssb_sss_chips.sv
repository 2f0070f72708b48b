// SSS chip generator

module ssb_sss_chips #(
  parameter int LANES = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic [1:0]         root,
  input  logic               step,
  input  logic               last,
  output logic [8:0]         pass_base,
  output logic [2*LANES-1:0] chips
);

  // The x1 window covers lane offsets 0 to LANES+15. Lanes past a group
  // boundary (h = 112 or 224) read it 15 places further on, because
  // -112 = +15 mod 127.
  localparam int WIDTH    = LANES + 16;
  localparam int X0_WIDTH = 17;
  localparam int SPAN     = WIDTH + LANES + 16;
  localparam int X0_SPAN  = X0_WIDTH + 2;

  function automatic logic [126:0] m_sequence(input bit x0);
    logic [126:0] x;
    x = 127'd1;
    for (int n = 7; n < 127; n++) begin
      x[n] = x0 ? (x[n-3] ^ x[n-7]) : (x[n-6] ^ x[n-7]);
    end
    return x;
  endfunction

  function automatic logic [WIDTH-1:0] x1_start();
    logic [126:0] x;
    x = m_sequence(1'b0);
    for (int n = 0; n < WIDTH; n++) begin
      x1_start[n] = x[n % 127];
    end
  endfunction

  function automatic logic [9*X0_WIDTH-1:0] x0_table();
    logic [126:0] x;
    x = m_sequence(1'b1);
    for (int k = 0; k < 9; k++) begin
      for (int n = 0; n < X0_WIDTH; n++) begin
        x0_table[k*X0_WIDTH+n] = x[(5*k+n) % 127];
      end
    end
  endfunction

  localparam logic [WIDTH-1:0]      X1_START = x1_start();
  localparam logic [9*X0_WIDTH-1:0] X0_TABLE = x0_table();

  logic [WIDTH-1:0]    x1_window;
  logic [X0_WIDTH-1:0] x0_window;
  logic [SPAN-1:0]     x1_extended;
  logic [X0_SPAN-1:0]  x0_extended;
  logic [1:0]          group;
  logic [8:0]          next_base;
  logic [1:0]          next_group;
  logic [8:0]          wrap_lane;
  logic [3:0]          x0_index;
  logic [3:0]          next_x0_index;
  logic [X0_WIDTH-1:0] next_x0_window;
  logic [WIDTH-1:0]    next_x1_window;

  // Extend both windows along their recurrences
  function automatic logic [SPAN-1:0] x1_extend(input logic [WIDTH-1:0] window);
    logic [SPAN-1:0] extended;
    extended = SPAN'(window);
    for (int n = WIDTH; n < SPAN; n++) begin
      extended[n] = extended[n-6] ^ extended[n-7];
    end
    return extended;
  endfunction

  function automatic logic [X0_SPAN-1:0] x0_extend(input logic [X0_WIDTH-1:0] window);
    logic [X0_SPAN-1:0] extended;
    extended = X0_SPAN'(window);
    for (int n = X0_WIDTH; n < X0_SPAN; n++) begin
      extended[n] = extended[n-3] ^ extended[n-7];
    end
    return extended;
  endfunction

  assign x1_extended = x1_extend(x1_window);
  assign x0_extended = x0_extend(x0_window);

  // Find the next pass and its m0 group
  assign next_base     = pass_base + 9'(LANES);
  assign next_group    = (next_base >= 9'd224) ? 2'd2 : (next_base >= 9'd112) ? 2'd1 : 2'd0;
  assign x0_index      = {2'b00, root};
  assign next_x0_index = 4'(3 * next_group) + {2'b00, root};
  assign next_x0_window = X0_TABLE[next_x0_index*X0_WIDTH +: X0_WIDTH];

  // Jump to the next pass. After 64 steps of two the window has moved by 128,
  // one place past its start, so the jump adds LANES + 1 (or LANES + 16 when
  // the next pass starts in a new group) from the last step.
  assign next_x1_window = (next_group != group) ? x1_extended[LANES+16 +: WIDTH] : x1_extended[LANES+1 +: WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1_window <= '0;
      x0_window <= '0;
      pass_base <= '0;
      group     <= '0;
    end else if (load) begin
      x1_window <= X1_START;
      x0_window <= X0_TABLE[x0_index*X0_WIDTH +: X0_WIDTH];
      pass_base <= '0;
      group     <= '0;
    end else if (step && last) begin
      x1_window <= next_x1_window;
      x0_window <= next_x0_window;
      pass_base <= next_base;
      group     <= next_group;
    end else if (step) begin
      x1_window <= x1_extended[2 +: WIDTH];
      x0_window <= x0_extended[2 +: X0_WIDTH];
    end
  end

  // Select each lane's chips
  assign wrap_lane = 9'd112 * (9'(group) + 9'd1) - pass_base;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (9'(lane) >= wrap_lane) begin
        chips[2*lane]   = x0_window[15] ^ x1_window[lane+15];
        chips[2*lane+1] = x0_window[16] ^ x1_window[lane+16];
      end else begin
        chips[2*lane]   = x0_window[0] ^ x1_window[lane];
        chips[2*lane+1] = x0_window[1] ^ x1_window[lane+1];
      end
    end
  end

endmodule
