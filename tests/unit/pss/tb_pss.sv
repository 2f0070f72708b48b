// PSS correlator testbench

`timescale 1ns/1ps

module tb_pss;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pss_start = 1'b0;
  logic        track = 1'b0;
  logic [1:0]  locked_root = '0;
  logic [10:0] prev_timing = '0;
  logic [4:0]  pss_shift = '0;
  logic        abort = 1'b0;
  logic        restart = 1'b0;
  logic        sample_valid = 1'b0;
  logic [15:0] sample_i = '0;
  logic [15:0] sample_q = '0;
  logic        sample_last = 1'b0;
  logic        sample_ready;
  logic        pss_done;
  logic        busy;
  logic [4:0]  cand_count;
  logic [3:0]  cand_slot = '0;
  logic [10:0] cand_timing;
  logic [1:0]  cand_root;
  logic [15:0] cand_freq;
  logic [10:0] track_timing;

  logic [31:0] windows [0:4095];
  logic [31:0] expected [0:20];

  int     feed_base = 0;
  int     feed_end = 0;
  int     feed_index = 0;
  int     valid_percent = 100;
  int     errors = 0;
  int     pairs = 0;
  longint cycle = 0;
  longint feed_begin;
  longint last_pair = 0;
  longint longest_pair = 0;
  bit     measure = 0;

  always #4.255 clk = ~clk;

  ssb_pss u_dut (.*);

  always @(posedge clk) cycle <= cycle + 1;

  // Feed window samples, the last one of a window with sample_last
  always @(posedge clk) begin
    int next;
    next = feed_index;
    if (sample_valid && sample_ready) next = feed_index + 1;
    feed_index <= next;
    if (next < feed_end && (sample_valid && !sample_ready || $urandom_range(0, 99) < valid_percent)) begin
      sample_valid <= 1'b1;
      sample_i     <= windows[next][15:0];
      sample_q     <= windows[next][31:16];
      sample_last  <= ((next - feed_base) == 2047);
    end else begin
      sample_valid <= 1'b0;
    end
  end

  // Measure the spacing of accepted pairs
  always @(posedge clk) begin
    if (measure && sample_valid && sample_ready && feed_index[0]) begin
      if (last_pair != 0 && cycle - last_pair > longest_pair) longest_pair = cycle - last_pair;
      last_pair = cycle;
    end
  end

  // The list must be idle whenever a peak is offered
  always @(posedge clk) begin
    if (u_dut.offer_valid && (u_dut.cordic_busy || u_dut.scan_active)) begin
      errors++;
      $display("offer while the list is busy at cycle %0d", cycle);
    end
  end

  task automatic feed(input int base, input int count);
    feed_base  = base;
    feed_end   = base + count;
    feed_index = base;
  endtask

  task automatic wait_done(input string what);
    fork
      begin
        do @(posedge clk); while (!pss_done);
      end
      begin
        repeat (300000) @(posedge clk);
        $display("FAIL tb_pss: %s timed out", what);
        $finish;
      end
    join_any
    disable fork;
  endtask

  initial begin
    string vectors;
    int    expected_count;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = ".";
    $readmemh({vectors, "/pss_windows.hex"}, windows);
    $readmemh({vectors, "/pss_expected.hex"}, expected);
    pss_shift      = expected[0][4:0];
    expected_count = expected[1];

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Start a detect burst and drop a partial window
    $display("pss: detect burst with a restart after 700 samples");
    pss_start <= 1'b1;
    @(posedge clk);
    pss_start <= 1'b0;
    valid_percent = 40;
    feed(0, 700);
    wait (feed_index == 700);
    repeat (20) @(posedge clk);
    restart <= 1'b1;
    @(posedge clk);
    restart <= 1'b0;

    // Send the window at full rate
    valid_percent = 100;
    feed_begin = cycle;
    measure = 1;
    feed(0, 2048);
    wait_done("detect");
    measure = 0;
    $display("pss: detect took %0d cycles, longest pair spacing %0d cycles", cycle - feed_begin, longest_pair);
    if (longest_pair > 48) errors++;

    // Read the list
    if (cand_count !== 5'(expected_count)) begin
      errors++;
      $display("candidate count %0d, expected %0d", cand_count, expected_count);
    end
    for (int slot = 0; slot < expected_count; slot++) begin
      cand_slot <= 4'(slot);
      repeat (2) @(posedge clk);
      if ({cand_timing, 2'b00, cand_root, cand_freq} !== {expected[2 + slot][28:18], 2'b00, expected[2 + slot][17:0]})
      begin
        errors++;
        $display("slot %0d: T %0d u %0d freq %0d, expected T %0d u %0d freq %0d", slot, cand_timing, cand_root,
                 cand_freq, expected[2 + slot][28:18], expected[2 + slot][17:16], expected[2 + slot][15:0]);
      end
    end
    $display("pss: %0d candidates checked, %0d errors", expected_count, errors);

    // Track the strongest candidate with random gaps
    $display("pss: track burst from T %0d u %0d", expected[19], expected[18]);
    track       <= 1'b1;
    locked_root <= expected[18][1:0];
    prev_timing <= expected[19][10:0];
    pss_start   <= 1'b1;
    @(posedge clk);
    pss_start <= 1'b0;
    valid_percent = 60;
    feed(2048, 2048);
    wait_done("track");
    if (track_timing !== expected[20][10:0]) begin
      errors++;
      $display("track timing %0d, expected %0d", track_timing, expected[20]);
    end
    if (cand_count !== 5'(expected_count)) errors++;
    $display("pss: track timing %0d", track_timing);

    if (errors == 0) $display("PASS tb_pss");
    else $display("FAIL tb_pss: %0d errors", errors);
    $finish;
  end

endmodule
