// Capture and NCO testbench

`timescale 1ns/1ps

module tb_capture;

  localparam int MAX_BEATS   = 8192;
  localparam int MAX_WINDOWS = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic        nco_init = 1'b0;
  logic [31:0] cfg_nco_freq;
  logic [31:0] cfg_nco_drift;
  logic [23:0] cfg_burst_interval;
  logic        capture_start = 1'b0;
  logic        gap_start = 1'b0;
  logic        abort = 1'b0;
  logic        capture_done;
  logic        capture_restart;
  logic        gap_done;
  logic        busy;
  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_last;
  logic        sample_ready = 1'b0;
  logic        sb_en;
  logic        sb_bank;
  logic [8:0]  sb_addr;
  logic [63:0] sb_wdata;

  logic [32:0] stimulus [0:MAX_BEATS-1];
  logic [31:0] expected [0:MAX_WINDOWS*2048-1];
  logic [31:0] config_words [0:4];
  logic [63:0] symbol_buffer [0:1][0:511];

  int beats;
  int windows;
  int beat_index = 0;
  int sample_index = 0;
  int restarts = 0;
  int errors = 0;
  int window_errors = 0;
  int first_bad;
  logic [31:0] first_bad_value;
  int ready_percent = 60;
  int valid_percent = 70;
  longint cycle = 0;
  longint first_take;
  longint last_take;

  always #4.255 clk = ~clk;

  ssb_capture u_dut (.*);

  always @(posedge clk) cycle <= cycle + 1;

  // Drive the stream with random gaps
  always @(posedge clk) begin
    int next;
    next = beat_index;
    if (s_axis_tvalid && s_axis_tready) next = beat_index + 1;
    beat_index <= next;
    if (next < beats && ($urandom_range(0, 99) < valid_percent || (s_axis_tvalid && !s_axis_tready))) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= stimulus[next][31:0];
      s_axis_tlast  <= stimulus[next][32];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // Take samples like the correlator and check them
  always @(posedge clk) begin
    sample_ready <= ($urandom_range(0, 99) < ready_percent);
    if (sample_valid && sample_ready) begin
      if ({sample_q, sample_i} !== expected[sample_index] || sample_last !== (sample_index % 2048 == 2047)) begin
        if (window_errors == 0) begin
          first_bad = sample_index;
          first_bad_value = {sample_q, sample_i};
        end
        window_errors++;
      end
      if (sample_index % 2048 == 0) first_take = cycle;
      if (sample_index % 2048 == 2047) last_take = cycle;
      sample_index++;
    end
    if (sb_en) symbol_buffer[sb_bank][sb_addr] <= sb_wdata;
    // Forget the dropped partial window and count the finished one
    if (capture_done) begin
      if (window_errors != 0) begin
        $display("sample %0d: got %h, expected %h", first_bad, first_bad_value, expected[first_bad]);
      end
      errors += window_errors;
      window_errors = 0;
    end
    if (capture_restart) begin
      restarts++;
      window_errors = 0;
      sample_index = (sample_index / 2048) * 2048;
    end
  end

  task automatic check_symbol_buffer(input int window);
    for (int s = 0; s < 2048; s += 2) begin
      int w;
      logic [63:0] word;
      w = s >> 1;
      word = symbol_buffer[w[6]][{w[9:7], w[5:0]}];
      if (word !== {expected[window * 2048 + s + 1], expected[window * 2048 + s]}) begin
        errors++;
        if (errors < 10) $display("window %0d word %0d: got %h", window, w, word);
      end
    end
  endtask

  initial begin
    string vectors;
    longint gap_begin;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = ".";
    $readmemh({vectors, "/capture_stimulus.hex"}, stimulus);
    $readmemh({vectors, "/capture_expected.hex"}, expected);
    $readmemh({vectors, "/capture_config.hex"}, config_words);
    cfg_nco_freq       = config_words[0];
    cfg_nco_drift      = config_words[1];
    cfg_burst_interval = config_words[2][23:0];
    beats              = config_words[3];
    windows            = config_words[4];
    $display("capture: %0d beats, %0d windows", beats, windows);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    nco_init <= 1'b1;
    @(posedge clk);
    nco_init <= 1'b0;

    for (int window = 0; window < windows; window++) begin
      // Run the last window at full rate to measure the spacing
      if (window == windows - 1) begin
        ready_percent = 100;
        valid_percent = 100;
      end

      capture_start <= 1'b1;
      @(posedge clk);
      capture_start <= 1'b0;
      fork
        begin
          do @(posedge clk); while (!capture_done);
        end
        begin
          repeat (200000) @(posedge clk);
          $display("FAIL tb_capture: window %0d timed out", window);
          $finish;
        end
      join_any
      disable fork;
      repeat (2) @(posedge clk);
      check_symbol_buffer(window);
      $display("capture: window %0d done at sample %0d, %0d restarts, %0d errors", window, sample_index, restarts,
               errors);

      if (window < windows - 1) begin
        gap_begin = cycle;
        gap_start <= 1'b1;
        @(posedge clk);
        gap_start <= 1'b0;
        do @(posedge clk); while (!gap_done);
        $display("capture: gap done after %0d cycles", cycle - gap_begin);
      end
    end

    $display("capture: full-rate window took %0d cycles for 2048 samples", last_take - first_take);
    if (sample_index != windows * 2048) errors++;
    if (restarts != 1) errors++;
    if (last_take - first_take > 1024 * 16) errors++;
    if (errors == 0) $display("PASS tb_capture");
    else $display("FAIL tb_capture: %0d errors", errors);
    $finish;
  end

endmodule
