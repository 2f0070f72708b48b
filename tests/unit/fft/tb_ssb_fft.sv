// FFT unit testbench

`timescale 1ns/1ps

module tb_ssb_fft;

  localparam int MAX_JOBS    = 64;
  localparam int MAX_WINDOWS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  logic        fft_start = 1'b0;
  logic [10:0] fft_timing = '0;
  logic [15:0] fft_freq = '0;
  logic [15:0] fft_offset = '0;
  logic [1:0]  fft_kind = '0;
  logic [1:0]  fft_nu = '0;
  logic        abort = 1'b0;
  logic        wb1_hold = 1'b0;
  logic        sb_free;
  logic        fft_done;
  logic        busy;

  logic        sb0_en;
  logic [8:0]  sb0_addr;
  logic [63:0] sb0_rdata;
  logic        sb1_en;
  logic [8:0]  sb1_addr;
  logic [63:0] sb1_rdata;
  logic        wb0_en;
  logic        wb0_we;
  logic [7:0]  wb0_addr;
  logic [63:0] wb0_wdata;
  logic [63:0] wb0_wmask;
  logic [63:0] wb0_rdata;
  logic        fft_wb1_en;
  logic        fft_wb1_we;
  logic [7:0]  fft_wb1_addr;
  logic [63:0] fft_wb1_wdata;
  logic [63:0] fft_wb1_wmask;
  logic [63:0] wb1_rdata;

  logic        lane_en = 1'b0;
  logic [7:0]  lane_addr = '0;
  logic        wb1_en;
  logic        wb1_we;
  logic [7:0]  wb1_addr;
  logic [63:0] wb1_wdata;
  logic [63:0] wb1_wmask;

  ssb_fft u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fft_start  (fft_start),
    .fft_timing (fft_timing),
    .fft_freq   (fft_freq),
    .fft_offset (fft_offset),
    .fft_kind   (fft_kind),
    .fft_nu     (fft_nu),
    .abort      (abort),
    .wb1_hold   (wb1_hold),
    .sb_free    (sb_free),
    .fft_done   (fft_done),
    .busy       (busy),
    .sb0_en     (sb0_en),
    .sb0_addr   (sb0_addr),
    .sb0_rdata  (sb0_rdata),
    .sb1_en     (sb1_en),
    .sb1_addr   (sb1_addr),
    .sb1_rdata  (sb1_rdata),
    .wb0_en     (wb0_en),
    .wb0_we     (wb0_we),
    .wb0_addr   (wb0_addr),
    .wb0_wdata  (wb0_wdata),
    .wb0_wmask  (wb0_wmask),
    .wb0_rdata  (wb0_rdata),
    .wb1_en     (fft_wb1_en),
    .wb1_we     (fft_wb1_we),
    .wb1_addr   (fft_wb1_addr),
    .wb1_wdata  (fft_wb1_wdata),
    .wb1_wmask  (fft_wb1_wmask),
    .wb1_rdata  (wb1_rdata)
  );

  fft_test_memory #(.ADDR(9)) u_sb0 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .en (sb0_en), .we (1'b0), .addr (sb0_addr), .wdata ('0), .wmask ('0), .rdata (sb0_rdata)
  );

  fft_test_memory #(.ADDR(9)) u_sb1 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .en (sb1_en), .we (1'b0), .addr (sb1_addr), .wdata ('0), .wmask ('0), .rdata (sb1_rdata)
  );

  fft_test_memory #(.ADDR(8)) u_wb0 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .en (wb0_en), .we (wb0_we), .addr (wb0_addr), .wdata (wb0_wdata), .wmask (wb0_wmask),
    .rdata (wb0_rdata)
  );

  // Give WB1 to the lane reader while wb1_hold is high, as the top does
  assign wb1_en    = wb1_hold ? lane_en : fft_wb1_en;
  assign wb1_we    = wb1_hold ? 1'b0 : fft_wb1_we;
  assign wb1_addr  = wb1_hold ? lane_addr : fft_wb1_addr;
  assign wb1_wdata = fft_wb1_wdata;
  assign wb1_wmask = fft_wb1_wmask;

  fft_test_memory #(.ADDR(8)) u_wb1 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .en (wb1_en), .we (wb1_we), .addr (wb1_addr), .wdata (wb1_wdata), .wmask (wb1_wmask),
    .rdata (wb1_rdata)
  );

  logic [63:0] windows0 [0:MAX_WINDOWS*512-1];
  logic [63:0] windows1 [0:MAX_WINDOWS*512-1];
  logic [111:0] jobs [0:MAX_JOBS-1];
  logic [31:0] job_count [0:0];

  int          cycle = 0;
  int          errors = 0;
  int          job = 0;
  int          bins_file;
  int          words_file;
  int          start_cycle;
  int          free_cycle;
  int          free_pulses;
  int          stage_cycle [0:7];
  bit          in_job = 1'b0;
  int          total_cycles;
  int          max_sss_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report a protocol error
  task automatic fail(input string what);
    $display("ERROR cycle %0d job %0d: %s", cycle, job, what);
    errors++;
  endtask

  // Protocol checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (wb1_hold && fft_wb1_en) begin
        fail("WB1 request while wb1_hold is high");
      end
      if (in_job && (sb0_en || sb1_en) && free_pulses != 0) begin
        fail("symbol buffer read after sb_free");
      end
      if (sb_free) begin
        free_pulses++;
        free_cycle = cycle;
      end
      if (u_dut.issue && u_dut.count == 7'd0) begin
        stage_cycle[u_dut.stage] = cycle;
      end
      if (u_dut.result_valid && u_dut.result_tag.stage == 3'd7 && in_job) begin
        $fwrite(bins_file, "%0d %0d %08x %08x\n", job, u_dut.result_tag.count,
                u_dut.out_a, u_dut.out_b);
      end
    end
  end

  // Lane reads of the RE words while WB1 is held
  always @(posedge clk) begin
    lane_en   <= wb1_hold && cycle[0];
    lane_addr <= 8'd128 + 8'(cycle[6:1]);
  end

  initial begin
    int window;
    int hold;
    int abort_at;
    int poke_at;
    int gap;
    int waited;

    $readmemh("windows0.hex", windows0);
    $readmemh("windows1.hex", windows1);
    $readmemh("jobs.hex", jobs);
    $readmemh("job_count.hex", job_count);
    bins_file  = $fopen("bins.txt", "w");
    words_file = $fopen("words.txt", "w");

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (job = 0; job < int'(job_count[0]); job++) begin
      window   = int'(jobs[job][95:88]);
      hold     = int'(jobs[job][71:56]);
      abort_at = int'(jobs[job][55:40]);
      gap      = int'(jobs[job][39:32]);
      poke_at  = int'(jobs[job][23:12]);

      // Load the window and mark the RE words
      for (int a = 0; a < 512; a++) begin
        u_sb0.mem[a] = windows0[window * 512 + a];
        u_sb1.mem[a] = windows1[window * 512 + a];
      end
      for (int a = 128; a < 256; a++) begin
        u_wb1.mem[a] = {32'ha5a50000 | 32'(a), 32'h5a5a0000 | 32'(a)};
      end
      repeat (gap) @(posedge clk);

      // Start once busy drops, with the lanes still holding WB1
      waited = 0;
      while (busy && waited < 2) begin
        @(posedge clk);
        waited++;
      end
      if (busy) begin
        fail("busy still high after fft_done");
      end
      free_pulses = 0;
      foreach (stage_cycle[s]) stage_cycle[s] = -1;
      fft_timing <= jobs[job][10:0];
      fft_freq   <= jobs[job][87:72];
      fft_offset <= jobs[job][111:96];
      fft_kind   <= jobs[job][29:28];
      fft_nu     <= jobs[job][25:24];
      fft_start  <= 1'b1;
      wb1_hold   <= (hold != 0);
      @(posedge clk);
      start_cycle = cycle;
      in_job = 1'b1;
      fft_start <= 1'b0;
      fft_timing <= '0;
      fft_freq   <= '0;
      fft_offset <= '0;
      waited = 0;

      while (!fft_done) begin
        @(posedge clk);
        waited++;
        if (waited == hold) begin
          wb1_hold <= 1'b0;
        end
        // Try a second start while busy, which must be ignored
        if (poke_at != 0 && waited == poke_at) begin
          fft_timing <= 11'd5;
          fft_freq   <= 16'h1234;
          fft_offset <= ~jobs[job][111:96];
          fft_kind   <= ~jobs[job][29:28];
          fft_nu     <= ~jobs[job][25:24];
          fft_start  <= 1'b1;
          @(posedge clk);
          fft_start  <= 1'b0;
          waited++;
        end
        if (abort_at != 0 && waited == abort_at) begin
          abort <= 1'b1;
          @(posedge clk);
          abort <= 1'b0;
          @(posedge clk);
          if (busy || fft_done) begin
            fail("still busy after abort");
          end
          break;
        end
        if (!busy && !fft_done) begin
          fail("busy dropped before fft_done");
        end
        if (waited > 5000) begin
          fail("no fft_done");
          break;
        end
      end
      in_job = 1'b0;
      wb1_hold <= 1'b0;

      if (abort_at != 0) begin
        $display("job %0d aborted after %0d cycles", job, abort_at);
        repeat (12) @(posedge clk);
        if (sb0_en || wb0_en || fft_wb1_en) begin
          fail("memory request after abort");
        end
        continue;
      end

      // Record the transform
      total_cycles = cycle - start_cycle;
      if (free_pulses != 1) begin
        fail($sformatf("%0d sb_free pulses", free_pulses));
      end
      for (int w = 128; w < 192; w++) begin
        $fwrite(words_file, "%0d %0d %016x\n", job, w, u_wb1.mem[w]);
      end
      $display("job %0d kind %0d nu %0d t %0d: %0d cycles, stage 0 %0d, stages at %0d %0d %0d %0d %0d %0d %0d, hold %0d",
               job, jobs[job][29:28], jobs[job][25:24], jobs[job][10:0], total_cycles,
               free_cycle - start_cycle, stage_cycle[1] - start_cycle, stage_cycle[2] - start_cycle,
               stage_cycle[3] - start_cycle, stage_cycle[4] - start_cycle, stage_cycle[5] - start_cycle,
               stage_cycle[6] - start_cycle, stage_cycle[7] - start_cycle, hold);
      if (jobs[job][29:28] == 2'd0 && hold < 100 && total_cycles > max_sss_cycles) begin
        max_sss_cycles = total_cycles;
      end
    end

    $fclose(bins_file);
    $fclose(words_file);
    $display("FIGURE fft_sss_cycles %0d", max_sss_cycles);
    $display("DONE errors %0d", errors);
    $finish;
  end

endmodule
