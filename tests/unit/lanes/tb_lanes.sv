// Lane array testbench

`timescale 1ns/1ps

module tb_lanes #(
  parameter int LANES = 24
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lanes_start = 1'b0;
  logic [1:0]  lanes_kind = '0;
  logic [1:0]  root = '0;
  logic [9:0]  cell_id = '0;
  logic        lmax8 = 1'b0;
  logic        wb1_en;
  logic [7:0]  wb1_addr;
  logic [63:0] wb1_rdata;
  logic        wb1_hold;
  logic        res_valid;
  logic [8:0]  res_index;
  logic [24:0] res_i;
  logic [24:0] res_q;
  logic        res_ready = 1'b0;
  logic        lanes_done;
  logic        busy;

  logic [63:0] memory [256];
  logic [63:0] words [256];
  logic [31:0] settings [4];
  logic [63:0] read_data;
  logic        read_pending;
  int          cycle = 0;
  int          errors = 0;
  int          results = 0;
  int          output_file;
  int          ready_pattern = 0;
  int          start_cycle;
  string       path;

  always #4.255 clk = ~clk;

  ssb_lane_array #(
    .LANES (LANES)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .abort       (1'b0),
    .lanes_start (lanes_start),
    .lanes_kind  (lanes_kind),
    .root        (root),
    .cell_id     (cell_id),
    .lmax8       (lmax8),
    .wb1_en      (wb1_en),
    .wb1_addr    (wb1_addr),
    .wb1_rdata   (wb1_rdata),
    .wb1_hold    (wb1_hold),
    .res_valid   (res_valid),
    .res_index   (res_index),
    .res_i       (res_i),
    .res_q       (res_q),
    .res_ready   (res_ready),
    .lanes_done  (lanes_done),
    .busy        (busy)
  );

  // Model WB1 with the wrapper's two-cycle read
  always_ff @(posedge clk) begin
    cycle        <= cycle + 1;
    read_pending <= wb1_en;
    if (wb1_en) begin
      read_data <= memory[wb1_addr];
    end
    if (read_pending) begin
      wb1_rdata <= read_data;
    end
    if (wb1_en && !wb1_hold) begin
      $display("FAIL tb_lanes: WB1 read at cycle %0d without wb1_hold", cycle);
      errors <= errors + 1;
    end
  end

  // Take results at the combiner's pace, one every three cycles
  always_ff @(posedge clk) begin
    ready_pattern <= (ready_pattern == 2) ? 0 : ready_pattern + 1;
    res_ready     <= (ready_pattern == 0);
    if (res_valid && res_ready) begin
      $fwrite(output_file, "%0d %0d %0d\n", res_index, $signed(res_i), $signed(res_q));
      results <= results + 1;
    end
  end

  task automatic run_command(input logic [1:0] kind, input int word_set);
    for (int n = 0; n < 256; n++) begin
      memory[n] = 64'hdead_beef_0bad_f00d;
    end
    for (int n = 0; n < 64; n++) begin
      memory[128 + n] = words[64 * word_set + n];
    end
    @(negedge clk);
    lanes_kind  = kind;
    lanes_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    lanes_start = 1'b0;
    while (!lanes_done) begin
      @(negedge clk);
      if (cycle - start_cycle > 20000) begin
        $display("FAIL tb_lanes: command %0d did not finish", kind);
        $finish;
      end
    end
    $display("command %0d took %0d cycles", kind, cycle - start_cycle);
    $fwrite(output_file, "cycles %0d %0d\n", kind, cycle - start_cycle);
    repeat (3) @(negedge clk);
    if (busy || wb1_hold) begin
      $display("FAIL tb_lanes: busy or wb1_hold after lanes_done");
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("data=%s", path)) begin
      $display("FAIL tb_lanes: no +data folder");
      $finish;
    end
    $readmemh({path, "/settings.hex"}, settings);
    $readmemh({path, "/words.hex"}, words);
    output_file = $fopen({path, "/results.txt"}, "w");
    root    = settings[0][1:0];
    cell_id = settings[1][9:0];
    lmax8   = settings[2][0];
    $display("LANES %0d root %0d cell %0d lmax8 %0d", LANES, root, cell_id, lmax8);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    run_command(2'd0, 0);
    run_command(2'd1, 1);
    run_command(2'd2, 2);
    run_command(2'd3, 3);
    run_command(2'd0, 0);

    $fclose(output_file);
    $display("results %0d, protocol errors %0d", results, errors);
    $finish;
  end

endmodule
