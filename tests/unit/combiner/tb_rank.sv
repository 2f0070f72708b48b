// Ranking tie and stream testbench

`timescale 1ns/1ps

module tb_rank;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        abort = 1'b0;
  logic        rank_clear = 1'b0;
  logic        dmrs_clear = 1'b0;
  logic        rank_enable = 1'b1;
  logic [3:0]  rank_slot = '0;
  logic        lmax8 = 1'b0;
  logic        mw_a_valid = 1'b0;
  logic [11:0] mw_a_index = '0;
  logic [31:0] mw_a_i = '0;
  logic [31:0] mw_a_q = '0;
  logic        mw_b_valid = 1'b0;
  logic [11:0] mw_b_index = '0;
  logic [31:0] mw_b_i = '0;
  logic [31:0] mw_b_q = '0;
  logic [3:0]  lead_slot;
  logic [8:0]  lead_h;
  logic [2:0]  lead_d;
  logic [31:0] lead_mag;
  logic [3:0]  dmrs_j;
  logic [31:0] dmrs_mag;
  logic [2:0]  dmrs_step;
  logic        send = 1'b0;
  logic [63:0] send_fields = '0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        sent;
  logic        irq_set;
  logic        busy;
  int          errors = 0;

  always #4.255 clk = ~clk;

  ssb_rank u_dut (.*);

  task automatic write_back(input logic a, input logic [11:0] index_a, input logic [31:0] i_a, input logic [31:0] q_a,
                            input logic b, input logic [11:0] index_b, input logic [31:0] i_b, input logic [31:0] q_b);
    @(negedge clk);
    mw_a_valid = a;
    mw_a_index = index_a;
    mw_a_i     = i_a;
    mw_a_q     = q_a;
    mw_b_valid = b;
    mw_b_index = index_b;
    mw_b_i     = i_b;
    mw_b_q     = q_b;
    @(negedge clk);
    mw_a_valid = 1'b0;
    mw_b_valid = 1'b0;
    repeat (5) @(negedge clk);
  endtask

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      $display("FAIL tb_rank: %s is %0h, expected %0h", what, got, expected);
      errors++;
    end else begin
      $display("ok   %s = %0h", what, got);
    end
  endtask

  task automatic pulse_clear();
    @(negedge clk);
    rank_clear = 1'b1;
    dmrs_clear = 1'b1;
    @(negedge clk);
    rank_clear = 1'b0;
    dmrs_clear = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    pulse_clear();

    // Tie inside one cycle goes to the lower m
    rank_slot = 4'd5;
    write_back(1'b1, 12'd30, 32'd1000, 32'd0, 1'b1, 12'd12, 32'd0, -32'sd1000);
    check("tie in one cycle, lead m", {lead_h, lead_d}, {9'd2, 3'd0});
    check("magnitude", lead_mag, 32'd1000);

    // Tie with the leader goes to the lower m, a larger one always wins
    write_back(1'b1, 12'd6, 32'd1000, 32'd1, 1'b0, 12'd0, 32'd0, 32'd0);
    check("tie with leader, lead h", lead_h, 9'd1);
    write_back(1'b0, 12'd0, 32'd0, 32'd0, 1'b1, 12'd100, 32'd1001, 32'd0);
    check("larger wins, lead h", lead_h, 9'd16);
    check("larger wins, lead d", lead_d, 3'd4);

    // A later slot never wins a tie
    rank_slot = 4'd6;
    write_back(1'b1, 12'd0, 32'd1001, 32'd1, 1'b0, 12'd0, 32'd0, 32'd0);
    check("later slot tie, lead slot", lead_slot, 4'd5);
    write_back(1'b1, 12'd0, 32'd1001, 32'd2, 1'b0, 12'd0, 32'd0, 32'd0);
    check("later slot larger, lead slot", lead_slot, 4'd6);
    check("later slot larger, magnitude", lead_mag, 32'd1002);

    // Full-scale negative metric
    write_back(1'b1, 12'd2015, 32'h8000_0000, 32'h8000_0000, 1'b0, 12'd0, 32'd0, 32'd0);
    check("full scale, lead h", lead_h, 9'd335);
    check("full scale, lead d", lead_d, 3'd5);
    check("full scale, magnitude", lead_mag, 32'hc000_0000);

    // Seed sweep writes are not compared
    rank_enable = 1'b0;
    write_back(1'b1, 12'd7, 32'h7fff_ffff, 32'h7fff_ffff, 1'b0, 12'd0, 32'd0, 32'd0);
    check("disabled, lead h", lead_h, 9'd335);

    // DMRS at L_max 4 ignores SSB index 4 to 7
    write_back(1'b1, 12'd2020, 32'd9000, 32'd0, 1'b1, 12'd2025, 32'd500, 32'd0);
    check("L_max 4, invalid index skipped", dmrs_j, 4'd9);
    write_back(1'b1, 12'd2017, 32'd0, 32'd500, 1'b0, 12'd0, 32'd0, 32'd0);
    check("L_max 4, tie to lower j", dmrs_j, 4'd1);
    lmax8 = 1'b1;
    write_back(1'b0, 12'd0, 32'd0, 32'd0, 1'b1, 12'd2030, 32'd501, 32'd0);
    check("L_max 8, j 14 valid", dmrs_j, 4'd14);

    // Packet with a cell found, then the stream with stalls
    send_fields = 64'd0;
    send_fields[15]    = 1'b1;
    send_fields[20:19] = 2'd2;
    send_fields[31:21] = 11'd970;
    send_fields[47:32] = 16'hbeef;
    send_fields[49:48] = 2'd3;
    send_fields[50]    = 1'b1;
    send_fields[53:51] = 3'd5;
    @(negedge clk);
    send = 1'b1;
    @(negedge clk);
    send = 1'b0;
    repeat (3) @(negedge clk);
    check("beat 0", m_axis_tdata, {10'd0, 3'd5, 1'b1, 2'd3, 16'hbeef, 11'd970, 2'd2, 3'd5, 1'b1, 1'b1, 1'b0, 3'd6, 10'd1007});
    check("beat 0 last", m_axis_tlast, 1'b0);
    m_axis_tready = 1'b1;
    @(negedge clk);
    m_axis_tready = 1'b0;
    repeat (2) @(negedge clk);
    check("beat 1", m_axis_tdata, {32'd501, 32'hc000_0000});
    check("beat 1 last", m_axis_tlast, 1'b1);
    m_axis_tready = 1'b1;
    @(posedge clk);
    #1;
    check("sent", sent, 1'b1);
    check("irq_set", irq_set, 1'b1);
    m_axis_tready = 1'b0;

    // No cell found, with a step that must not show
    send_fields = 64'd0;
    send_fields[49:48] = 2'd1;
    send_fields[53:51] = 3'd7;
    @(negedge clk);
    send = 1'b1;
    @(negedge clk);
    send = 1'b0;
    check("empty beat 0", m_axis_tdata, 64'h0001_0000_0000_0000);
    m_axis_tready = 1'b1;
    @(negedge clk);
    check("empty beat 1", m_axis_tdata, 64'd0);
    @(posedge clk);
    #1;
    check("irq_set on a packet that is not final", irq_set, 1'b0);
    m_axis_tready = 1'b0;

    // Abort before beat 0 moves drops the packet
    @(negedge clk);
    send = 1'b1;
    @(negedge clk);
    send  = 1'b0;
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    check("abort before beat 0, valid", m_axis_tvalid, 1'b0);

    // Abort after beat 0 moves completes the packet
    @(negedge clk);
    send = 1'b1;
    @(negedge clk);
    send          = 1'b0;
    m_axis_tready = 1'b1;
    @(negedge clk);
    m_axis_tready = 1'b0;
    abort         = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    check("abort after beat 0, valid", m_axis_tvalid, 1'b1);
    check("abort after beat 0, last", m_axis_tlast, 1'b1);
    m_axis_tready = 1'b1;
    @(negedge clk);
    check("abort after beat 0, done", m_axis_tvalid, 1'b0);
    m_axis_tready = 1'b0;

    // DMRS trial passes keep one leader, the step in place of the slot, and a later step never wins a tie
    @(negedge clk);
    dmrs_clear = 1'b1;
    @(negedge clk);
    dmrs_clear = 1'b0;
    rank_slot = 4'd2;
    write_back(1'b1, 12'd2019, 32'd700, 32'd0, 1'b1, 12'd2021, 32'd650, 32'd0);
    check("trial step 2, step", dmrs_step, 3'd2);
    rank_slot = 4'd3;
    write_back(1'b1, 12'd2016, 32'd0, -32'sd700, 1'b0, 12'd0, 32'd0, 32'd0);
    check("tie at a later step, step", dmrs_step, 3'd2);
    check("tie at a later step, j", dmrs_j, 4'd3);
    rank_slot = 4'd7;
    write_back(1'b0, 12'd0, 32'd0, 32'd0, 1'b1, 12'd2031, 32'd2, -32'sd700);
    check("larger at a later step, step", dmrs_step, 3'd7);
    check("larger at a later step, j", dmrs_j, 4'd15);
    check("larger at a later step, magnitude", dmrs_mag, 32'd701);

    if (errors == 0) begin
      $display("PASS tb_rank");
    end else begin
      $display("FAIL tb_rank: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
