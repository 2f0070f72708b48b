// Four-state reset testbench
`timescale 1ns/10ps

module tb_xcheck;
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  wire s_axis_tready, m_axis_tvalid, m_axis_tlast, irq, pready, pslverr;
  wire [63:0] m_axis_tdata;
  wire [31:0] prdata;
  wire [7:0] scan_out;

  iddingsite_ssb dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .s_axis_tdata(32'h0), .s_axis_tvalid(1'b0), .s_axis_tlast(1'b0), .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b0), .irq(irq),
    .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr(12'h0), .pwdata(32'h0),
    .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // Functional clocks with no common phase
  always #4.255 clk = ~clk;
  initial begin
    #3.0;
    forever #12.5 pclk = ~pclk;
  end

  localparam integer RESET_CYCLES = 64;
  localparam integer IDLE_CYCLES = 600;

  integer core_cycle = 0;
  integer apb_cycle = 0;
  integer errors = 0;
  reg checking = 1'b0;

  task automatic report(input [8*16-1:0] name, input value, inout integer count);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (count < 3) $display("%0t: %0s is %b", $time, name, value);
      count = count + 1;
      errors = errors + 1;
    end
  endtask

  integer ready_x = 0, valid_x = 0, last_x = 0, irq_x = 0, pready_x = 0, pslverr_x = 0;
  integer beat_x = 0, read_x = 0, idle_beat_x = 0, idle_read_x = 0;

  // Sample the core outputs between the rising edges of clk
  always @(negedge clk) begin
    core_cycle = core_cycle + 1;
    if (checking) begin
      report("s_axis_tready", s_axis_tready, ready_x);
      report("m_axis_tvalid", m_axis_tvalid, valid_x);
      report("m_axis_tlast", m_axis_tlast, last_x);
      report("irq", irq, irq_x);
      // The payload may be unknown while no beat is offered
      if (^m_axis_tdata === 1'bx) begin
        if (m_axis_tvalid !== 1'b1) idle_beat_x = idle_beat_x + 1;
        else begin
          if (beat_x < 3) $display("%0t: m_axis_tdata is %h while m_axis_tvalid is high", $time, m_axis_tdata);
          beat_x = beat_x + 1;
          errors = errors + 1;
        end
      end
    end
  end

  // Sample the APB outputs between the rising edges of pclk
  always @(negedge pclk) begin
    apb_cycle = apb_cycle + 1;
    if (checking) begin
      report("pready", pready, pready_x);
      report("pslverr", pslverr, pslverr_x);
      // Read data may be unknown outside the last cycle of a transfer
      if (^prdata === 1'bx) begin
        if (pready !== 1'b1) idle_read_x = idle_read_x + 1;
        else begin
          if (read_x < 3) $display("%0t: prdata is %h while pready is high", $time, prdata);
          read_x = read_x + 1;
          errors = errors + 1;
        end
      end
    end
  end

  function automatic integer unknown_bits(input [63:0] value, input integer width);
    integer index;
    unknown_bits = 0;
    for (index = 0; index < width; index = index + 1)
      if (value[index] !== 1'b0 && value[index] !== 1'b1) unknown_bits = unknown_bits + 1;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("holding both resets for %0d core cycles", RESET_CYCLES);

    // Check from the fourth cycle of reset, once both resets have had clock edges
    repeat (4) @(posedge clk);
    checking = 1'b1;
    $display("%0t: checking the control outputs in reset", $time);
    repeat (RESET_CYCLES - 4) @(posedge clk);
    #1.0 rst_n = 1'b1;
    $display("%0t: rst_n released", $time);
    @(posedge pclk);
    #2.0 presetn = 1'b1;
    $display("%0t: presetn released", $time);

    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      if (core_cycle % 200 == 0) $display("%0t: core cycle %0d, pclk cycle %0d, %0d errors", $time, core_cycle, apb_cycle, errors);
    end
    @(negedge clk);

    $display("unknown control samples: s_axis_tready %0d, m_axis_tvalid %0d, m_axis_tlast %0d, irq %0d, pready %0d, pslverr %0d",
             ready_x, valid_x, last_x, irq_x, pready_x, pslverr_x);
    $display("samples with unknown data: m_axis_tdata %0d with m_axis_tvalid low and %0d with it high, prdata %0d with pready low and %0d with it high",
             idle_beat_x, beat_x, idle_read_x, read_x);
    $display("unknown data bits at the end: m_axis_tdata %0d of 64, prdata %0d of 32, scan_out %0d of 8",
             unknown_bits(m_axis_tdata, 64), unknown_bits({32'h0, prdata}, 32), unknown_bits({56'h0, scan_out}, 8));
    $display("m_axis_tdata %h, prdata %h, scan_out %h", m_axis_tdata, prdata, scan_out);
    if (errors == 0) $display("PASS tb_xcheck: %0d core and %0d pclk cycles", core_cycle, apb_cycle);
    else $display("FAIL tb_xcheck: %0d unknown samples", errors);
    $finish;
  end
endmodule
