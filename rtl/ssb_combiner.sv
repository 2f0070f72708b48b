// Metric combiner

module ssb_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        comb_add,
  input  logic        comb_write,
  input  logic [1:0]  burst,
  input  logic [2:0]  lead_drift,
  input  logic        res_valid,
  input  logic [8:0]  res_index,
  input  logic [24:0] res_i,
  input  logic [24:0] res_q,
  input  logic        res_dmrs,
  output logic        res_ready,
  output logic        mb0_en,
  output logic        mb0_we,
  output logic [8:0]  mb0_addr,
  output logic [63:0] mb0_wdata,
  output logic [63:0] mb0_wmask,
  input  logic [63:0] mb0_rdata,
  output logic        mb1_en,
  output logic        mb1_we,
  output logic [8:0]  mb1_addr,
  output logic [63:0] mb1_wdata,
  output logic [63:0] mb1_wmask,
  input  logic [63:0] mb1_rdata,
  output logic        mb2_en,
  output logic        mb2_we,
  output logic [8:0]  mb2_addr,
  output logic [63:0] mb2_wdata,
  output logic [63:0] mb2_wmask,
  input  logic [63:0] mb2_rdata,
  output logic        mb3_en,
  output logic        mb3_we,
  output logic [8:0]  mb3_addr,
  output logic [63:0] mb3_wdata,
  output logic [63:0] mb3_wmask,
  input  logic [63:0] mb3_rdata,
  output logic        mw_a_valid,
  output logic [11:0] mw_a_index,
  output logic [31:0] mw_a_i,
  output logic [31:0] mw_a_q,
  output logic        mw_b_valid,
  output logic [11:0] mw_b_index,
  output logic [31:0] mw_b_i,
  output logic [31:0] mw_b_q,
  output logic        busy
);

  typedef struct packed {
    logic [8:0]  index;
    logic [24:0] i;
    logic [24:0] q;
  } result_t;

  // One update on its way through a rotator
  typedef struct packed {
    logic        valid;
    logic        add;
    logic        odd_bank;
    logic [8:0]  word;
    logic [11:0] index;
  } update_t;

  // Drift phase k * d mod 6, in steps of 60 degrees
  function automatic logic [2:0] drift_phase(input logic [1:0] k, input logic [2:0] d);
    return 3'((5'(k) * 5'(d)) % 5'd6);
  endfunction

  result_t     held [2];
  logic [1:0]  held_count;
  result_t     frame [2];
  logic        frame_active;
  logic        frame_dmrs;
  logic [2:0]  frame_step;
  logic        frame_end;
  logic        frame_load;
  logic        odd_cycle;

  // Take results into a two-entry buffer
  assign res_ready  = (held_count != 2'd2);
  assign frame_end  = frame_active && (frame_step == (frame_dmrs ? 3'd1 : 3'd5));
  assign frame_load = (held_count == 2'd2) && (!frame_active || frame_end) && !odd_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held[0]    <= '0;
      held[1]    <= '0;
      held_count <= '0;
    end else if (abort) begin
      held_count <= '0;
    end else if (frame_load) begin
      held_count <= '0;
    end else if (res_valid && res_ready) begin
      held[held_count[0]] <= '{index: res_index, i: res_i, q: res_q};
      held_count          <= held_count + 2'd1;
    end
  end

  // Run pairs of results through six cycles of bank slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_cycle    <= 1'b0;
      frame[0]     <= '0;
      frame[1]     <= '0;
      frame_active <= 1'b0;
      frame_dmrs   <= 1'b0;
      frame_step   <= '0;
    end else begin
      odd_cycle <= !odd_cycle;
      if (abort) begin
        frame_active <= 1'b0;
      end else if (frame_load) begin
        frame[0]     <= held[0];
        frame[1]     <= held[1];
        frame_active <= 1'b1;
        frame_dmrs   <= res_dmrs;
        frame_step   <= '0;
      end else if (frame_end) begin
        frame_active <= 1'b0;
      end else if (frame_active) begin
        frame_step <= frame_step + 3'd1;
      end
    end
  end

  // Pick the update for each rotator. Rotator A serves MB0 on even request
  // cycles and MB1 on odd ones, rotator B the same for MB2 and MB3.
  logic        issue_a;
  logic        issue_b;
  logic        entry_a;
  logic        entry_b;
  logic [2:0]  drift_a;
  logic [2:0]  drift_b;

  always_comb begin
    issue_a = 1'b0;
    issue_b = 1'b0;
    entry_a = 1'b0;
    entry_b = 1'b0;
    drift_a = '0;
    drift_b = '0;
    if (frame_active && frame_dmrs) begin
      entry_a = frame_step[0];
      entry_b = frame_step[0];
      issue_a = !frame[frame_step[0]].index[1];
      issue_b = frame[frame_step[0]].index[1];
      drift_a = lead_drift;
      drift_b = lead_drift;
    end else if (frame_active) begin
      issue_a = 1'b1;
      issue_b = 1'b1;
      case (frame_step)
        3'd0: begin entry_a = 1'b0; drift_a = 3'd0; entry_b = 1'b0; drift_b = 3'd2; end
        3'd1: begin entry_a = 1'b0; drift_a = 3'd1; entry_b = 1'b0; drift_b = 3'd3; end
        3'd2: begin entry_a = 1'b0; drift_a = 3'd4; entry_b = 1'b1; drift_b = 3'd0; end
        3'd3: begin entry_a = 1'b0; drift_a = 3'd5; entry_b = 1'b1; drift_b = 3'd1; end
        3'd4: begin entry_a = 1'b1; drift_a = 3'd2; entry_b = 1'b1; drift_b = 3'd4; end
        default: begin entry_a = 1'b1; drift_a = 3'd3; entry_b = 1'b1; drift_b = 3'd5; end
      endcase
    end
  end

  // Locate the metric of each update. The metric is formed for both entries
  // and the entry picks last, because the entry select also steers the
  // rotator operands and arrives late through its buffers.
  function automatic logic [11:0] locate(input logic [8:0] index, input logic dmrs, input logic [2:0] drift);
    return dmrs ? 12'd2016 + 12'(index[3:0]) : 12'(index) * 12'd6 + 12'(drift);
  endfunction

  logic [11:0] metric_a;
  logic [11:0] metric_b;
  update_t     update_a;
  update_t     update_b;
  (* keep *) logic [11:0] located_a [2];
  (* keep *) logic [11:0] located_b [2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_locate
    assign located_a[entry] = locate(frame[entry].index, frame_dmrs, drift_a);
    assign located_b[entry] = locate(frame[entry].index, frame_dmrs, drift_b);
  end

  assign metric_a = located_a[entry_a];
  assign metric_b = located_b[entry_b];

  assign update_a = '{valid: issue_a, add: comb_add, odd_bank: frame_step[0], word: metric_a[10:2], index: metric_a};
  assign update_b = '{valid: issue_b, add: comb_add, odd_bank: frame_step[0], word: metric_b[10:2], index: metric_b};

  // Rotate while the read is in flight
  logic signed [26:0] rotated_a_i;
  logic signed [26:0] rotated_a_q;
  logic signed [26:0] rotated_b_i;
  logic signed [26:0] rotated_b_q;

  ssb_rotator u_rotator_a (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (issue_a),
    .in_i  (frame[entry_a].i),
    .in_q  (frame[entry_a].q),
    .phase (drift_phase(burst, drift_a)),
    .out_i (rotated_a_i),
    .out_q (rotated_a_q)
  );

  ssb_rotator u_rotator_b (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (issue_b),
    .in_i  (frame[entry_b].i),
    .in_q  (frame[entry_b].q),
    .phase (drift_phase(burst, drift_b)),
    .out_i (rotated_b_i),
    .out_q (rotated_b_q)
  );

  // Follow each update to its write-back
  update_t pipe_a [5];
  update_t pipe_b [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 5; n++) begin
        pipe_a[n] <= '0;
        pipe_b[n] <= '0;
      end
    end else if (abort) begin
      for (int n = 0; n < 5; n++) begin
        pipe_a[n].valid <= 1'b0;
        pipe_b[n].valid <= 1'b0;
      end
    end else begin
      pipe_a[0] <= update_a;
      pipe_b[0] <= update_b;
      for (int n = 1; n < 5; n++) begin
        pipe_a[n] <= pipe_a[n-1];
        pipe_b[n] <= pipe_b[n-1];
      end
    end
  end

  // Decode the bank read of stage 3 a cycle early, with a replaced metric
  // reading as zero, and keep a copy for each word so that every select drives
  // 32 bits and needs no inverter. Synthesis merges flops with equal inputs,
  // so the q copies load on a valid that also excludes abort. The selects only
  // matter while stage 3 is valid.
  logic [1:0] odd_i;
  logic [1:0] even_i;
  logic [1:0] odd_q;
  logic [1:0] even_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_i  <= '0;
      even_i <= '0;
      odd_q  <= '0;
      even_q <= '0;
    end else begin
      if (pipe_a[2].valid) begin
        odd_i[0]  <= pipe_a[2].add && pipe_a[2].odd_bank;
        even_i[0] <= pipe_a[2].add && !pipe_a[2].odd_bank;
      end
      if (pipe_b[2].valid) begin
        odd_i[1]  <= pipe_b[2].add && pipe_b[2].odd_bank;
        even_i[1] <= pipe_b[2].add && !pipe_b[2].odd_bank;
      end
      if (pipe_a[2].valid && !abort) begin
        odd_q[0]  <= pipe_a[2].add && pipe_a[2].odd_bank;
        even_q[0] <= pipe_a[2].add && !pipe_a[2].odd_bank;
      end
      if (pipe_b[2].valid && !abort) begin
        odd_q[1]  <= pipe_b[2].add && pipe_b[2].odd_bank;
        even_q[1] <= pipe_b[2].add && !pipe_b[2].odd_bank;
      end
    end
  end

  // Add to the stored metric. Words are a_i, a_q, b_i, b_q.
  logic [31:0]        stored   [4];
  logic signed [26:0] rotated  [4];
  logic [31:0]        combined [4];

  assign stored[0]  = ({32{even_i[0]}} & mb0_rdata[31:0])  | ({32{odd_i[0]}} & mb1_rdata[31:0]);
  assign stored[1]  = ({32{even_q[0]}} & mb0_rdata[63:32]) | ({32{odd_q[0]}} & mb1_rdata[63:32]);
  assign stored[2]  = ({32{even_i[1]}} & mb2_rdata[31:0])  | ({32{odd_i[1]}} & mb3_rdata[31:0]);
  assign stored[3]  = ({32{even_q[1]}} & mb2_rdata[63:32]) | ({32{odd_q[1]}} & mb3_rdata[63:32]);
  assign rotated[0] = rotated_a_i;
  assign rotated[1] = rotated_a_q;
  assign rotated[2] = rotated_b_i;
  assign rotated[3] = rotated_b_q;

  // Add in carry-select blocks of 7, 7, 7, 5 and 6 bits, so that each carry
  // drives few loads. The block sums are kept, because ABC otherwise folds
  // each pair back into one ripple adder that does not fit the cycle after
  // the bank read. Above bit 25 the rotated value is only its sign, so the
  // sum can only overflow from a stored top of 011111 with a carry into bit
  // 26, or of 100000 without one. Both clamped results are formed early and
  // the carry into bit 26 picks last.
  for (genvar word = 0; word < 4; word++) begin : g_sum
    logic [25:0] addend;
    logic        sign;
    logic [5:0]  top_stored;
    logic [3:0]  carry;
    logic [25:0] bottom;
    logic [31:0] result [2];
    (* keep *) logic [7:0] block_0;
    (* keep *) logic [7:0] block_1 [2];
    (* keep *) logic [7:0] block_2 [2];
    (* keep *) logic [5:0] block_3 [2];
    (* keep *) logic [5:0] top     [2];

    assign addend     = 26'(rotated[word]);
    assign sign       = rotated[word][26];
    assign top_stored = stored[word][31:26];

    assign block_0    = 8'(stored[word][6:0]) + 8'(addend[6:0]);
    assign block_1[0] = 8'(stored[word][13:7]) + 8'(addend[13:7]);
    assign block_1[1] = 8'(stored[word][13:7]) + 8'(addend[13:7]) + 8'd1;
    assign block_2[0] = 8'(stored[word][20:14]) + 8'(addend[20:14]);
    assign block_2[1] = 8'(stored[word][20:14]) + 8'(addend[20:14]) + 8'd1;
    assign block_3[0] = 6'(stored[word][25:21]) + 6'(addend[25:21]);
    assign block_3[1] = 6'(stored[word][25:21]) + 6'(addend[25:21]) + 6'd1;
    assign top[0]     = top_stored - 6'(sign);
    assign top[1]     = top_stored - 6'(sign) + 6'd1;

    assign carry[0] = block_0[7];
    assign carry[1] = block_1[0][7] || (block_1[1][7] && carry[0]);
    assign carry[2] = block_2[0][7] || (block_2[1][7] && carry[1]);
    assign carry[3] = block_3[0][5] || (block_3[1][5] && carry[2]);
    assign bottom   = {block_3[carry[2]][4:0], block_2[carry[1]][6:0], block_1[carry[0]][6:0], block_0[6:0]};

    assign result[0] = sign && top_stored == 6'b100000 ? 32'h8000_0000 : {top[0], bottom};
    assign result[1] = !sign && top_stored == 6'b011111 ? 32'h7fff_ffff : {top[1], bottom};

    assign combined[word] = result[carry[3]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mw_a_i <= '0;
      mw_a_q <= '0;
      mw_b_i <= '0;
      mw_b_q <= '0;
    end else begin
      if (pipe_a[3].valid) begin
        mw_a_i <= combined[0];
        mw_a_q <= combined[1];
      end
      if (pipe_b[3].valid) begin
        mw_b_i <= combined[2];
        mw_b_q <= combined[3];
      end
    end
  end

  assign mw_a_valid = pipe_a[4].valid;
  assign mw_a_index = pipe_a[4].index;
  assign mw_b_valid = pipe_b[4].valid;
  assign mw_b_index = pipe_b[4].index;

  // Drive the bank requests. A bank's reads and writes fall on opposite
  // cycles, so a read slot and a write-back never meet. A DMRS trial pass
  // only hands its write-backs to the ranking.
  logic        bank_en    [4];
  logic        bank_we    [4];
  logic [8:0]  bank_addr  [4];
  logic [63:0] bank_wdata [4];
  logic        read_bank  [4];
  logic        write_bank [4];

  always_comb begin
    read_bank[0]  = update_a.valid && update_a.add && !update_a.odd_bank;
    read_bank[1]  = update_a.valid && update_a.add && update_a.odd_bank;
    read_bank[2]  = update_b.valid && update_b.add && !update_b.odd_bank;
    read_bank[3]  = update_b.valid && update_b.add && update_b.odd_bank;
    write_bank[0] = pipe_a[4].valid && !pipe_a[4].odd_bank;
    write_bank[1] = pipe_a[4].valid && pipe_a[4].odd_bank;
    write_bank[2] = pipe_b[4].valid && !pipe_b[4].odd_bank;
    write_bank[3] = pipe_b[4].valid && pipe_b[4].odd_bank;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam bit SIDE_B = bank >= 2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_en[bank]    <= 1'b0;
        bank_we[bank]    <= 1'b0;
        bank_addr[bank]  <= '0;
        bank_wdata[bank] <= '0;
      end else if (abort) begin
        bank_en[bank] <= 1'b0;
        bank_we[bank] <= 1'b0;
      end else begin
        bank_en[bank] <= read_bank[bank] || (write_bank[bank] && comb_write);
        bank_we[bank] <= write_bank[bank] && comb_write;
        if (write_bank[bank] && comb_write) begin
          bank_addr[bank]  <= SIDE_B ? pipe_b[4].word : pipe_a[4].word;
          bank_wdata[bank] <= SIDE_B ? {mw_b_q, mw_b_i} : {mw_a_q, mw_a_i};
        end else if (read_bank[bank]) begin
          bank_addr[bank]  <= SIDE_B ? update_b.word : update_a.word;
        end
      end
    end
  end

  assign mb0_en    = bank_en[0];
  assign mb0_we    = bank_we[0];
  assign mb0_addr  = bank_addr[0];
  assign mb0_wdata = bank_wdata[0];
  assign mb0_wmask = '1;
  assign mb1_en    = bank_en[1];
  assign mb1_we    = bank_we[1];
  assign mb1_addr  = bank_addr[1];
  assign mb1_wdata = bank_wdata[1];
  assign mb1_wmask = '1;
  assign mb2_en    = bank_en[2];
  assign mb2_we    = bank_we[2];
  assign mb2_addr  = bank_addr[2];
  assign mb2_wdata = bank_wdata[2];
  assign mb2_wmask = '1;
  assign mb3_en    = bank_en[3];
  assign mb3_we    = bank_we[3];
  assign mb3_addr  = bank_addr[3];
  assign mb3_wdata = bank_wdata[3];
  assign mb3_wmask = '1;

  // Stay busy until the last write has reached its bank
  logic pipe_busy;

  always_comb begin
    pipe_busy = 1'b0;
    for (int n = 0; n < 5; n++) begin
      pipe_busy = pipe_busy | pipe_a[n].valid | pipe_b[n].valid;
    end
    for (int n = 0; n < 4; n++) begin
      pipe_busy = pipe_busy | bank_en[n];
    end
  end

  assign busy = (held_count != 2'd0) || frame_active || pipe_busy;

endmodule
