// Top-level smoke testbench

`timescale 1ns/1ps

module tb_top;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_COMMAND        = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_CONFIG         = 12'h00C;
  localparam logic [11:0] ADDR_NCO_FREQ       = 12'h010;
  localparam logic [11:0] ADDR_NCO_DRIFT      = 12'h014;
  localparam logic [11:0] ADDR_BURST_INTERVAL = 12'h018;
  localparam logic [11:0] ADDR_RESULT0        = 12'h020;
  localparam logic [11:0] ADDR_SWEEP_CYCLES   = 12'h030;

  localparam int SAMPLE_WORDS = 16384;
  localparam int BEATS_MAX    = 16;
  localparam int CYCLES_MAX   = 1500000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        irq;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;

  iddingsite_ssb dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .irq           (irq),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #4.255 clk = ~clk;

  initial begin
    #7;
    forever #12.5 pclk = ~pclk;
  end

  // Case data
  logic [32:0] sample_mem [SAMPLE_WORDS];
  logic [31:0] config_mem [5];
  logic [63:0] expected_mem [BEATS_MAX];
  string       case_dir;
  int          errors = 0;
  int          beats_seen = 0;
  int          expected_beats = 0;
  int          cycle = 0;

  task automatic fail(input string message);
    $display("ERROR %s", message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == CYCLES_MAX) begin
      $display("ERROR time-out after %0d core cycles, %0d result beats seen", cycle, beats_seen);
      $display("FAIL tb_top");
      $finish;
    end
  end

  // Compare result beats as they move
  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (beats_seen >= expected_beats) begin
        fail($sformatf("unexpected beat %h", m_axis_tdata));
      end else if (m_axis_tdata !== expected_mem[beats_seen] || m_axis_tlast !== 1'(beats_seen % 2)) begin
        fail($sformatf("beat %0d is %h last %b, expected %h", beats_seen, m_axis_tdata, m_axis_tlast,
                       expected_mem[beats_seen]));
      end else begin
        $display("beat %0d matches: %h (cycle %0d)", beats_seen, m_axis_tdata, cycle);
      end
      beats_seen++;
    end
  end

  // Run one APB transfer
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1 penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 10);
    read_data = prdata;
    error     = pslverr;
    if (waits != 3) begin
      fail($sformatf("access phase to %h took %0d cycles", address, waits));
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error_expected);
    logic [31:0] unused;
    logic        error;
    apb(1'b1, address, data, unused, error);
    if (error !== error_expected) begin
      fail($sformatf("write to %h ends with pslverr %b", address, error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %h ends with pslverr", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("read of %h gives %h, expected %h", address, data, expected));
    end
  endtask

  // Send every packet of the case
  task automatic send_samples(input int packets);
    int index;
    int packet;
    index  = 0;
    packet = 0;
    while (packet < packets && index < SAMPLE_WORDS) begin
      @(negedge clk);
      s_axis_tdata  = sample_mem[index][31:0];
      s_axis_tlast  = sample_mem[index][32];
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      while (s_axis_tready !== 1'b1) begin
        @(posedge clk);
      end
      if (sample_mem[index][32]) begin
        packet++;
        $display("packet %0d sent (cycle %0d)", packet - 1, cycle);
      end
      index++;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    int          waited;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/basic";
    end
    foreach (expected_mem[index]) begin
      expected_mem[index] = '1;
    end
    $readmemh({case_dir, "/config.hex"}, config_mem);
    $readmemh({case_dir, "/samples.hex"}, sample_mem);
    $readmemh({case_dir, "/expected.hex"}, expected_mem);
    for (int index = 0; index < BEATS_MAX; index += 2) begin
      if (expected_mem[index] === '1) begin
        break;
      end
      expected_beats = index + 2;
      if (expected_mem[index][50]) begin
        break;
      end
    end
    $display("case %s: %0d packets, %0d result beats", case_dir, config_mem[4], expected_beats);
    if (expected_beats == 0) begin
      $display("ERROR no result beats in the case");
      $display("FAIL tb_top");
      $finish;
    end

    // Release the resets
    repeat (5) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);

    // Check the idle registers
    $display("checking idle registers");
    expect_read(ADDR_ID, 32'h1DD5_0100);
    expect_read(ADDR_CONFIG, 32'h0000_1000);
    expect_read(ADDR_BURST_INTERVAL, 32'd76800);
    expect_read(ADDR_STATUS, 32'd0);
    apb(1'b0, 12'h01C, 32'd0, data, error);
    if (!error || data != 32'd0) begin
      fail("unlisted address gives no pslverr");
    end
    apb_write(ADDR_COMMAND, 32'h2, 1'b0);

    // Configure and start
    $display("configuring and starting");
    apb_write(ADDR_CONFIG, config_mem[0], 1'b0);
    apb_write(ADDR_NCO_FREQ, config_mem[1], 1'b0);
    apb_write(ADDR_NCO_DRIFT, config_mem[2], 1'b0);
    apb_write(ADDR_BURST_INTERVAL, config_mem[3], 1'b0);
    apb_write(ADDR_COMMAND, 32'h1, 1'b0);
    apb_read(ADDR_STATUS, data);
    if (data[1:0] != 2'b01) begin
      fail($sformatf("STATUS %h after the start", data));
    end
    apb_write(ADDR_COMMAND, 32'h1, 1'b1);
    apb_write(ADDR_CONFIG, config_mem[0], 1'b1);

    // Send the bursts and wait for the interrupt
    fork
      send_samples(int'(config_mem[4]));
    join_none
    while (irq !== 1'b1 && cycle < CYCLES_MAX - 10) begin
      @(posedge clk);
    end
    $display("irq at cycle %0d", cycle);
    if (beats_seen != expected_beats) begin
      fail($sformatf("%0d result beats, expected %0d", beats_seen, expected_beats));
    end

    // Check the status and result registers
    repeat (4) @(posedge pclk);
    apb_read(ADDR_STATUS, data);
    if (data[5:0] != {expected_mem[expected_beats - 2][49:48], expected_mem[expected_beats - 2][15], 3'b010}) begin
      fail($sformatf("STATUS %h at the end", data));
    end
    expect_read(ADDR_RESULT0, expected_mem[expected_beats - 2][31:0]);
    expect_read(ADDR_RESULT0 + 12'h4, expected_mem[expected_beats - 2][63:32]);
    expect_read(ADDR_RESULT0 + 12'h8, expected_mem[expected_beats - 1][31:0]);
    expect_read(ADDR_RESULT0 + 12'hC, expected_mem[expected_beats - 1][63:32]);
    apb_read(ADDR_SWEEP_CYCLES, data);
    if (data[28:24] != 5'd0) begin
      $display("sweep: %0d cycles in %0d sweeps, %0.1f a candidate", data[23:0], data[28:24],
               real'(data[23:0]) / real'(data[28:24]));
    end else begin
      $display("sweep: none");
    end

    // Clear DONE
    apb_write(ADDR_STATUS, 32'h2, 1'b0);
    waited = 0;
    while (irq !== 1'b0 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (irq !== 1'b0) begin
      fail("irq stays high after DONE is cleared");
    end
    repeat (4) @(posedge pclk);
    expect_read(ADDR_STATUS, {26'd0, expected_mem[expected_beats - 2][49:48], expected_mem[expected_beats - 2][15], 3'b000});

    if (errors == 0) begin
      $display("PASS tb_top");
    end else begin
      $display("FAIL tb_top (%0d errors)", errors);
    end
    $finish;
  end

endmodule
