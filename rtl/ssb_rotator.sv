// Drift-bin rotator

module ssb_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [24:0] in_i,
  input  logic signed [24:0] in_q,
  input  logic [2:0]         phase,
  output logic signed [26:0] out_i,
  output logic signed [26:0] out_q
);

  // |c| + |s| is at most 2,800, so every sum of a 25-bit input fits in 37 bits
  localparam int WIDTH = 37;

  // Stage 1 adds the sum below this bit and stage 2 the rest. Synthesis
  // builds ripple adders, and a single 37-bit one would not fit a stage.
  localparam int SPLIT = 16;

  // One signed digit of a constant
  typedef struct packed {
    logic       used;
    logic       minus;
    logic [3:0] shift;
  } digit_t;

  localparam digit_t NONE = '{used: 1'b0, minus: 1'b0, shift: 4'd0};

  function automatic digit_t plus(input logic [3:0] shift);
    return '{used: 1'b1, minus: 1'b0, shift: shift};
  endfunction

  function automatic digit_t minus(input logic [3:0] shift);
    return '{used: 1'b1, minus: 1'b1, shift: shift};
  endfunction

  function automatic digit_t flip(input digit_t digit);
    return '{used: digit.used, minus: !digit.minus, shift: digit.shift};
  endfunction

  // The ssb_sincos values at phases 0, 10923 and 21845 (bases 0 to 2).
  // Phase 3 + b rotates by the negative of base b.
  //   base 0   cosine  2047 = 2^11 - 1          sine 0
  //   base 1   cosine  1031 = 2^10 - 1 + 2^3    sine 1769 = 2^11 - 2^8 - 2^4 - 2^3 + 1
  //   base 2   cosine -1020 = -2^10 + 2^2       sine 1775 = 2^11 - 2^8 - 2^4 - 1
  localparam digit_t COSINE [3][3] = '{
    '{plus(11),  minus(0), NONE},
    '{plus(10),  minus(0), plus(3)},
    '{minus(10), plus(2),  NONE}
  };

  localparam digit_t SINE [3][5] = '{
    '{NONE,     NONE,     NONE,     NONE,     NONE},
    '{plus(11), minus(8), minus(4), minus(3), plus(0)},
    '{plus(11), minus(8), minus(4), minus(0), NONE}
  };

  // One offset-binary field, {~sign, rest} << shift
  function automatic logic [WIDTH-1:0] field(input logic [24:0] value, input int shift);
    return WIDTH'({!value[24], value[23:0]}) << shift;
  endfunction

  // A digit's term enters the sum as offset binary, {~sign, rest} << shift,
  // so that no term needs sign extension. An inverted term also owes a one.
  // The offsets and ones go into a constant for each base.
  function automatic logic [WIDTH-1:0] place(input digit_t digit, input logic [24:0] value);
    logic [24:0] pattern;
    if (!digit.used) begin
      return '0;
    end
    pattern = digit.minus ? ~value : value;
    return WIDTH'({!pattern[24], pattern[23:0]}) << digit.shift;
  endfunction

  function automatic logic [WIDTH-1:0] offset(input digit_t digit);
    logic [WIDTH-1:0] total;
    if (!digit.used) begin
      return '0;
    end
    total = -(WIDTH'(1) << (digit.shift + 24));
    if (digit.minus) begin
      total += WIDTH'(1) << digit.shift;
    end
    return total;
  endfunction

  // Bases 1 and 2 share their first three sine digits, and the fourth has
  // the same sign. Those four terms are always formed, from an operand that is
  // zero at base 0.
  localparam int SHARED = 4;

  // The constant also adds 1023 for the rounding, see stage 3. At base 0 it
  // takes back what the shared sine terms give for a zero operand.
  function automatic logic [WIDTH-1:0] constant(input logic [1:0] base, input logic quadrature);
    logic [WIDTH-1:0] total;
    total = WIDTH'(1023);
    for (int n = 0; n < 3; n++) begin
      total += offset(COSINE[base][n]);
    end
    for (int n = 0; n < 5; n++) begin
      total += offset(quadrature ? flip(SINE[base][n]) : SINE[base][n]);
    end
    if (base == 0) begin
      for (int n = 0; n < SHARED; n++) begin
        total -= place(quadrature ? flip(SINE[2][n]) : SINE[2][n], 25'd0);
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT_I [3] = '{constant(0, 0), constant(1, 0), constant(2, 0)};
  localparam logic [WIDTH-1:0] CONSTANT_Q [3] = '{constant(0, 1), constant(1, 1), constant(2, 1)};

  // Carry-save adders
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [2*WIDTH-1:0] reduce(input logic [WIDTH-1:0] term [9]);
    logic [WIDTH-1:0] level_1 [6];
    logic [WIDTH-1:0] level_2 [4];
    logic [WIDTH-1:0] level_3 [3];
    {level_1[1], level_1[0]} = compress(term[0], term[1], term[2]);
    {level_1[3], level_1[2]} = compress(term[3], term[4], term[5]);
    {level_1[5], level_1[4]} = compress(term[6], term[7], term[8]);
    {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
    {level_2[3], level_2[2]} = compress(level_1[3], level_1[4], level_1[5]);
    {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];
    return compress(level_3[0], level_3[1], level_3[2]);
  endfunction

  logic               load_1;
  logic               load_2;
  logic               load_3;
  logic signed [24:0] operand_i;
  logic signed [24:0] operand_q;
  logic [2:0]         operand_base;
  logic [2:0]         operand_base_n;
  logic               operand_sine;
  logic               operand_negate;

  // Hold the operands between loads so that an idle rotator does not toggle.
  // The base is held twice, the second copy inverted so that synthesis keeps
  // both, and each copy drives the terms of one output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i      <= '0;
      operand_q      <= '0;
      operand_base   <= 3'b001;
      operand_base_n <= 3'b110;
      operand_negate <= 1'b0;
    end else if (load) begin
      operand_i      <= in_i;
      operand_q      <= in_q;
      operand_base   <= 3'b001 << (phase >= 3'd3 ? phase - 3'd3 : phase);
      operand_base_n <= ~(3'b001 << (phase >= 3'd3 ? phase - 3'd3 : phase));
      operand_negate <= phase >= 3'd3;
    end
  end

  // Hold a separate sine enable for the i terms. It also loads in the cycle
  // after a load, which stage 1 never sees, only so that synthesis does not
  // merge it with operand_base_n[0].
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_sine <= 1'b0;
    end else if (load || load_1) begin
      operand_sine <= phase != 3'd0 && phase != 3'd3;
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

  // Select the terms of the base, digit by digit as in the tables above.
  // Each term is a mux on one or two base bits, which the one-hot base allows,
  // and the q terms use the inverted copy of the base. This keeps the fanout
  // of each base bit low enough for stage 1, which also holds the carry-save
  // tree.
  logic [WIDTH-1:0] term_i [9];
  logic [WIDTH-1:0] term_q [9];
  logic [2:0]       base_i;
  logic [2:0]       base_q;
  logic [24:0]      sine_i;
  logic [24:0]      sine_q;

  assign base_i = operand_base;
  assign base_q = ~operand_base_n;
  assign sine_q = operand_sine ? operand_q : '0;
  assign sine_i = base_q[0] ? '0 : operand_i;

  // Cosine digits
  assign term_i[0] = base_i[0] ? field(operand_i, 11) : field(operand_i ^ {25{base_i[2]}}, 10);
  assign term_q[0] = base_q[0] ? field(operand_q, 11) : field(operand_q ^ {25{base_q[2]}}, 10);
  assign term_i[1] = base_i[2] ? field(operand_i, 2) : field(~operand_i, 0);
  assign term_q[1] = base_q[2] ? field(operand_q, 2) : field(~operand_q, 0);
  assign term_i[2] = base_i[1] ? field(operand_i, 3) : '0;
  assign term_q[2] = base_q[1] ? field(operand_q, 3) : '0;

  // Sine digits, negated for the q terms
  for (genvar n = 0; n < SHARED - 1; n++) begin : g_shared
    assign term_i[3 + n] = place(SINE[2][n], sine_q);
    assign term_q[3 + n] = place(flip(SINE[2][n]), sine_i);
  end

  assign term_i[6] = base_i[1] ? place(SINE[1][3], sine_q) : place(SINE[2][3], sine_q);
  assign term_q[6] = base_q[1] ? place(flip(SINE[1][3]), sine_i) : place(flip(SINE[2][3]), sine_i);
  assign term_i[7] = base_i[1] ? field(operand_q, 0) : '0;
  assign term_q[7] = base_q[1] ? field(~operand_i, 0) : '0;

  assign term_i[8] = base_i[0] ? CONSTANT_I[0] : base_i[1] ? CONSTANT_I[1] : CONSTANT_I[2];
  assign term_q[8] = base_q[0] ? CONSTANT_Q[0] : base_q[1] ? CONSTANT_Q[1] : CONSTANT_Q[2];

  // Reduce to two rows
  logic [WIDTH-1:0] sum_i;
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_i;
  logic [WIDTH-1:0] carry_q;

  assign {carry_i, sum_i} = reduce(term_i);
  assign {carry_q, sum_q} = reduce(term_q);

  // Add the low bits. Bits 0 to 10 of the sum are all ones exactly when the
  // two rows are complements there, so that test needs no carries.
  logic [SPLIT:11] low_i;
  logic [SPLIT:11] low_q;
  logic            ones_i;
  logic            ones_q;

  assign low_i  = (SPLIT-10)'(((SPLIT+1)'(sum_i[SPLIT-1:0]) + (SPLIT+1)'(carry_i[SPLIT-1:0])) >> 11);
  assign low_q  = (SPLIT-10)'(((SPLIT+1)'(sum_q[SPLIT-1:0]) + (SPLIT+1)'(carry_q[SPLIT-1:0])) >> 11);
  assign ones_i = &(sum_i[10:0] ^ carry_i[10:0]);
  assign ones_q = &(sum_q[10:0] ^ carry_q[10:0]);

  logic [WIDTH-1:SPLIT] upper_sum_i;
  logic [WIDTH-1:SPLIT] upper_sum_q;
  logic [WIDTH-1:SPLIT] upper_carry_i;
  logic [WIDTH-1:SPLIT] upper_carry_q;
  logic [SPLIT:11]      lower_i;
  logic [SPLIT:11]      lower_q;
  logic                 ones_1_i;
  logic                 ones_1_q;
  logic                 negate_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_sum_i   <= '0;
      upper_sum_q   <= '0;
      upper_carry_i <= '0;
      upper_carry_q <= '0;
      lower_i       <= '0;
      lower_q       <= '0;
      ones_1_i      <= 1'b0;
      ones_1_q      <= 1'b0;
      negate_1      <= 1'b0;
    end else if (load_1) begin
      upper_sum_i   <= sum_i[WIDTH-1:SPLIT];
      upper_sum_q   <= sum_q[WIDTH-1:SPLIT];
      upper_carry_i <= carry_i[WIDTH-1:SPLIT];
      upper_carry_q <= carry_q[WIDTH-1:SPLIT];
      lower_i       <= low_i;
      lower_q       <= low_q;
      ones_1_i      <= ones_i;
      ones_1_q      <= ones_q;
      negate_1      <= operand_negate;
    end
  end

  // Add the high bits and invert them for phases 3 to 5
  logic [25:0] high_i;
  logic [25:0] high_q;
  logic [25:0] flipped_i;
  logic [25:0] flipped_q;
  logic        ones_2_i;
  logic        ones_2_q;
  logic        negate_2;

  assign high_i = {upper_sum_i + upper_carry_i + (WIDTH-SPLIT)'(lower_i[SPLIT]), lower_i[SPLIT-1:11]};
  assign high_q = {upper_sum_q + upper_carry_q + (WIDTH-SPLIT)'(lower_q[SPLIT]), lower_q[SPLIT-1:11]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flipped_i <= '0;
      flipped_q <= '0;
      ones_2_i  <= 1'b0;
      ones_2_q  <= 1'b0;
      negate_2  <= 1'b0;
    end else if (load_2) begin
      flipped_i <= high_i ^ {26{negate_1}};
      flipped_q <= high_q ^ {26{negate_1}};
      ones_2_i  <= ones_1_i;
      ones_2_q  <= ones_1_q;
      negate_2  <= negate_1;
    end
  end

  // Round and negate with one increment. The sum carries a bias of 1023, so
  // it rounds up only when its low 11 bits are all ones and it is not
  // negative. Negation inverts the high bits, adds one and takes that step back.
  logic round_i;
  logic round_q;

  assign round_i = negate_2 ^ (ones_2_i && flipped_i[25] == negate_2);
  assign round_q = negate_2 ^ (ones_2_q && flipped_q[25] == negate_2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else if (load_3) begin
      out_i <= 27'(signed'(flipped_i + 26'(round_i)));
      out_q <= 27'(signed'(flipped_q + 26'(round_q)));
    end
  end

endmodule
