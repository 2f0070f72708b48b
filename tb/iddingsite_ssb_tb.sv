// Iddingsite-SSB top-level testbench

`timescale 1ns/1ps

module iddingsite_ssb_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CONFIG = 12'h00C;
  localparam logic [11:0] ADDR_NCO_FREQ = 12'h010;
  localparam logic [11:0] ADDR_NCO_DRIFT = 12'h014;
  localparam logic [11:0] ADDR_BURST_INTERVAL = 12'h018;
  localparam logic [11:0] ADDR_RESULT0 = 12'h020;
  localparam logic [11:0] ADDR_SWEEP_CYCLES = 12'h030;
  localparam logic [11:0] ADDR_DMRS_CYCLES = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h1DD5_0100;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_1000;
  localparam logic [31:0] BURST_INTERVAL_RESET = 32'd76800;
  localparam logic [31:0] CONFIG_MASK = 32'h0000_1F07;
  localparam logic [31:0] BURST_INTERVAL_MASK = 32'h00FF_FFFF;

  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_ABORT = 32'h2;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam logic [31:0] STATUS_MASK = 32'h0000_003F;

  // Sample pacing
  localparam int PACE_FULL = 0;
  localparam int PACE_REAL = 1;
  localparam int PACE_RANDOM = 2;

  localparam int SAMPLE_WORDS = 16384;
  localparam int PACKETS_MAX = 8;
  localparam int BEATS_MAX = 16;
  localparam logic [63:0] NO_BEAT = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam int ZERO_WINDOW = 2048;
  localparam int ABORT_RELEASES = 14;
  localparam int PRESETN_RELEASES = 10;
  localparam int IRQ_EDGE_TRIES = 6;
  localparam int HELD_RESTART_CYCLES = 4500;

  // Eight trial passes and the DMRS pass take 27 transforms of at least 1,024 cycles
  localparam int DMRS_CYCLES_MIN = 27 * 1024;

  // Waiting limits in core cycles
  localparam int BURST_CYCLES_MAX = 200000;
  localparam int CASE_CYCLES_MAX = 600000;
  localparam int IRQ_CYCLES_MAX = 200;
  localparam int STATUS_POLLS_MAX = 400;

  // Clocks and resets
  real clk_period = 8.51;
  real pclk_period = 25.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Ports
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic irq;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  iddingsite_ssb dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .irq(irq),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Test case data
  logic [32:0] sample_mem [SAMPLE_WORDS];
  logic [31:0] config_mem [5];
  logic [63:0] expected_mem [BEATS_MAX];
  int packet_start [PACKETS_MAX];
  int packet_length [PACKETS_MAX];
  int packet_count;
  int expected_beats;
  string case_name;

  // Run state
  string test_name = "basic";
  int seed = 1;
  int pacing = PACE_FULL;
  bit random_result_ready = 1'b0;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 2000000;
  int samples_moved = 0;
  int packets_sent = 0;
  longint unsigned packet_end_cycle [PACKETS_MAX];
  int expect_base = 0;
  int expect_total = 0;
  int beats_seen = 0;
  longint unsigned packet_beat_cycle [PACKETS_MAX];
  bit irq_allowed = 1'b0;
  bit search_may_run = 1'b0;
  bit checks_armed = 1'b0;

  // Report the first failure and stop
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      $display("[%t] ERROR %s: %s", $realtime, test_name, message);
      $display("BENCH FAIL");
    end
    failed = 1'b1;
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endtask

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("core clock period %0.3f ns", clk_period);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(pclk_period / 3.0);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  realtime pclk_rise_time = 0.0;

  always @(posedge pclk)
    pclk_rise_time = $realtime;

  // Watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d core cycles", cycle));

  // Stall every result beat for one to eight cycles
  int result_wait = 0;

  always @(posedge clk)
    if (random_result_ready) begin
      if (!m_axis_tvalid || m_axis_tready) begin
        m_axis_tready <= 1'b0;
        result_wait <= $urandom_range(1, 8);
      end else if (result_wait > 1) begin
        result_wait <= result_wait - 1;
      end else begin
        m_axis_tready <= 1'b1;
      end
    end

  // Decode a beat 0 for messages
  function automatic string describe(input logic [63:0] beat);
    return $sformatf("cell %0d ssb %0d hf %0d unres %0d found %0d drift %0d root %0d T %0d freq %0d burst %0d final %0d step %0d",
                     beat[9:0], beat[12:10], beat[13], beat[14], beat[15], beat[18:16], beat[20:19],
                     beat[31:21], beat[47:32], beat[49:48], beat[50], beat[53:51]);
  endfunction

  // Compare every result beat
  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (beats_seen >= expect_total) begin
        fail($sformatf("unexpected result beat %h (%s)", m_axis_tdata, describe(m_axis_tdata)));
      end else begin
        if (m_axis_tdata !== expected_mem[expect_base + beats_seen]) begin
          if (beats_seen % 2 == 0)
            fail($sformatf("result mismatch at beat %0d of %s: got %h (%s), expected %h (%s)",
                           expect_base + beats_seen, case_name, m_axis_tdata, describe(m_axis_tdata),
                           expected_mem[expect_base + beats_seen], describe(expected_mem[expect_base + beats_seen])));
          else
            fail($sformatf("result mismatch at beat %0d of %s: got %h (SSS %0d DMRS %0d), expected %h (SSS %0d DMRS %0d)",
                           expect_base + beats_seen, case_name, m_axis_tdata, m_axis_tdata[31:0], m_axis_tdata[63:32],
                           expected_mem[expect_base + beats_seen], expected_mem[expect_base + beats_seen][31:0],
                           expected_mem[expect_base + beats_seen][63:32]));
        end
        if (m_axis_tlast !== 1'(beats_seen % 2))
          fail($sformatf("m_axis_tlast is %b on beat %0d of a packet", m_axis_tlast, beats_seen % 2));
        if (beats_seen % 2 == 0)
          packet_beat_cycle[beats_seen / 2] = cycle;
        if (!failed)
          note($sformatf("result beat %0d matches: %h", expect_base + beats_seen, m_axis_tdata));
        beats_seen = beats_seen + 1;
        if (beats_seen == expect_total && expected_mem[expect_base + expect_total - 2][50]) begin
          irq_allowed = 1'b1;
          search_may_run = 1'b0;
        end
      end
    end
  end

  // Interrupt only after the last result of a search
  always @(posedge clk)
    if (checks_armed && rst_n && irq && !irq_allowed)
      fail("irq is high before the last result packet of a search has moved");

  // Sample port idle outside a search
  always @(posedge clk)
    if (checks_armed && rst_n && s_axis_tready && !search_may_run)
      fail("s_axis_tready is high while no search runs");

  // Ports held while the logic behind them is in reset
  always @(posedge clk)
    if (!rst_n && (s_axis_tready || m_axis_tvalid || irq))
      fail($sformatf("core in reset but tready %b tvalid %b irq %b", s_axis_tready, m_axis_tvalid, irq));

  always @(posedge pclk)
    if (!presetn && pready)
      fail("pready is high while presetn is low");

  // Stream rules
  result_stream_held: assert property (@(posedge clk) disable iff (!rst_n)
                                       (m_axis_tvalid && !m_axis_tready) |=> (m_axis_tvalid && $stable({m_axis_tdata, m_axis_tlast})))
    else $error("m_axis changed or dropped tvalid before its beat moved");

  sample_stream_held: assert property (@(posedge clk) disable iff (!rst_n)
                                       (s_axis_tvalid && !s_axis_tready) |=> (s_axis_tvalid && $stable({s_axis_tdata, s_axis_tlast})))
    else $error("s_axis changed or dropped tvalid before its beat moved");

  // Known control outputs after reset
  core_outputs_known: assert property (@(posedge clk) disable iff (!rst_n)
                                       !$isunknown({s_axis_tready, m_axis_tvalid, irq}))
    else $error("unknown value on s_axis_tready, m_axis_tvalid or irq");

  result_payload_known: assert property (@(posedge clk) disable iff (!rst_n)
                                         m_axis_tvalid |-> !$isunknown({m_axis_tdata, m_axis_tlast}))
    else $error("unknown value on m_axis_tdata or m_axis_tlast while valid");

  apb_outputs_known: assert property (@(posedge pclk) disable iff (!presetn)
                                      !$isunknown(pready) && (pready -> !$isunknown({prdata, pslverr})))
    else $error("unknown value on pready, prdata or pslverr");

  // APB master
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  logic request_error;
  bit request_any_error = 1'b0;
  logic [31:0] response_data;
  bit request_now = 1'b0;
  bit request_pending = 1'b0;

  // Run every transfer and its checks from one process to keep the inlined test code small
  initial forever begin
    int waits;
    wait (request_pending);

    // Setup phase at once for an access right after a reset, else at the next falling edge
    if (!request_now)
      @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = request_write;
    paddr = request_address;
    pwdata = request_wdata;

    // Access phase
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits = waits + 1;
      if (waits > 16)
        fail($sformatf("APB transfer to %h gets no pready", paddr));
    end while (pready !== 1'b1);
    response_data = prdata;
    if (waits != 3)
      fail($sformatf("APB access phase to %h took %0d cycles, not 3", paddr, waits));
    if (request_any_error)
      request_error = pslverr;
    else if (pslverr !== request_error)
      fail($sformatf("%s %h: pslverr %b, expected %b", pwrite ? "write to" : "read of", paddr, pslverr, request_error));
    if ((response_data & request_mask) !== (request_expected & request_mask))
      fail($sformatf("read of %h gives %h, expected %h under mask %h", paddr, response_data, request_expected, request_mask));

    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    request_now = 1'b0;
    request_any_error = 1'b0;
    request_pending = 1'b0;
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic error, input logic [31:0] expected, input logic [31:0] mask);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_error = error;
    request_expected = expected;
    request_mask = mask;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error);
    apb_transfer(1'b1, address, data, error, '0, '0);
  endtask

  // Read into response_data
  task automatic apb_read(input logic [11:0] address, input logic error);
    apb_transfer(1'b0, address, '0, error, '0, '0);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    apb_transfer(1'b0, address, '0, 1'b0, expected, mask);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, 1'b0);
    status = response_data;
    if (status[STATUS_CORE_RESET] && (status[STATUS_BUSY] || status[STATUS_DONE]))
      fail($sformatf("STATUS %h shows CORE_RESET with BUSY or DONE", status));
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < STATUS_POLLS_MAX; poll++) begin
      read_status(status);
      if ((status & mask) == (expected & mask))
        return;
    end
    fail($sformatf("STATUS stays %h while waiting for %s", status, what));
  endtask

  // Load a test case
  task automatic load_case(input string name);
    int packet;
    case_name = name;
    foreach (sample_mem[index])
      sample_mem[index] = '0;
    foreach (config_mem[index])
      config_mem[index] = '1;
    foreach (expected_mem[index])
      expected_mem[index] = NO_BEAT;
    $readmemh($sformatf("tests/cases/%s/config.hex", name), config_mem);
    $readmemh($sformatf("tests/cases/%s/samples.hex", name), sample_mem);
    $readmemh($sformatf("tests/cases/%s/expected.hex", name), expected_mem);

    packet_count = int'(config_mem[4]);
    if (packet_count < 1 || packet_count > 4)
      fail($sformatf("case %s: config.hex is missing or gives %0d packets", name, config_mem[4]));

    // Find the packets by their tlast
    packet = 0;
    packet_start[0] = 0;
    for (int index = 0; index < SAMPLE_WORDS && packet < packet_count; index++) begin
      if (sample_mem[index][32]) begin
        packet_length[packet] = index + 1 - packet_start[packet];
        packet = packet + 1;
        if (packet < PACKETS_MAX)
          packet_start[packet] = index + 1;
      end
    end
    if (packet != packet_count)
      fail($sformatf("case %s: samples.hex holds %0d packets, config.hex says %0d", name, packet, packet_count));

    // Count result beats up to the final packet
    expected_beats = 0;
    for (int index = 0; index < BEATS_MAX; index += 2) begin
      if (expected_mem[index] === NO_BEAT)
        break;
      expected_beats = index + 2;
      if (expected_mem[index][50])
        break;
    end
    if (expected_beats == 0 || !expected_mem[expected_beats - 2][50])
      fail($sformatf("case %s: expected.hex has no final result packet", name));

    note($sformatf("case %s: %0d packets, %0d result beats, CONFIG %h NCO_FREQ %h NCO_DRIFT %h BURST_INTERVAL %h",
                   name, packet_count, expected_beats, config_mem[0], config_mem[1], config_mem[2], config_mem[3]));
  endtask

  // Send samples, stopping early if the core is reset, with tlast from the case or on the final sample only
  task automatic send_samples(input int first, input int count, input bit own_last);
    int gap;
    @(negedge clk);
    for (int index = first; index < first + count; index++) begin
      s_axis_tdata = sample_mem[index][31:0];
      s_axis_tlast = own_last ? (index == first + count - 1) : sample_mem[index][32];
      s_axis_tvalid = 1'b1;
      do begin
        @(posedge clk);
        if (!rst_n) begin
          s_axis_tvalid = 1'b0;
          s_axis_tlast = 1'b0;
          note($sformatf("sample stream reset after %0d samples", samples_moved));
          return;
        end
      end while (s_axis_tready !== 1'b1);
      samples_moved = samples_moved + 1;
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;

      // Space out the next sample
      case (pacing)
        PACE_REAL: gap = (samples_moved % 2 == 1) ? 29 : 30;
        PACE_RANDOM: gap = ($urandom_range(0, 99) < 30) ? $urandom_range(1, 6) : 0;
        default: gap = 0;
      endcase
      repeat (gap)
        @(negedge clk);
    end
  endtask

  task automatic send_packets(input int first_packet, input int count);
    for (int packet = first_packet; packet < first_packet + count; packet++) begin
      send_samples(packet_start[packet], packet_length[packet], 1'b0);
      if (!rst_n)
        return;
      packet_end_cycle[packets_sent] = cycle;
      packets_sent = packets_sent + 1;
      note($sformatf("packet %0d sent (%0d samples)", packet, packet_length[packet]));
    end
  endtask

  // Write the case configuration and start a search
  task automatic configure(input bit check_back);
    apb_write(ADDR_CONFIG, config_mem[0], 1'b0);
    apb_write(ADDR_NCO_FREQ, config_mem[1], 1'b0);
    apb_write(ADDR_NCO_DRIFT, config_mem[2], 1'b0);
    apb_write(ADDR_BURST_INTERVAL, config_mem[3], 1'b0);
    if (check_back) begin
      expect_read(ADDR_CONFIG, config_mem[0], CONFIG_MASK);
      expect_read(ADDR_NCO_FREQ, config_mem[1], '1);
      expect_read(ADDR_NCO_DRIFT, config_mem[2], '1);
      expect_read(ADDR_BURST_INTERVAL, config_mem[3], BURST_INTERVAL_MASK);
    end
  endtask

  task automatic start_search(input bit expect_results);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_BUSY])
      fail($sformatf("STATUS %h is busy before a start", status));
    expect_base = 0;
    expect_total = expect_results ? expected_beats : 0;
    beats_seen = 0;
    samples_moved = 0;
    packets_sent = 0;
    foreach (packet_end_cycle[index])
      packet_end_cycle[index] = 0;
    search_may_run = 1'b1;
    apb_write(ADDR_COMMAND, COMMAND_START, 1'b0);

    // A new start drops irq
    wait_irq(1'b0, "irq to drop after a start");
    irq_allowed = 1'b0;
    read_status(status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE])
      fail($sformatf("STATUS %h after a start, expected BUSY without DONE", status));
    note("search started");
  endtask

  task automatic wait_irq(input logic level, input string what);
    for (int count = 0; count < IRQ_CYCLES_MAX; count++) begin
      if (irq === level)
        return;
      @(posedge clk);
    end
    fail($sformatf("no %s within %0d cycles", what, IRQ_CYCLES_MAX));
  endtask

  task automatic wait_beats(input int count);
    longint unsigned limit;
    limit = cycle + BURST_CYCLES_MAX;
    while (beats_seen < count) begin
      @(posedge clk);
      if (cycle > limit)
        fail($sformatf("result beat %0d missing after %0d cycles (%0d samples taken, %0d packets sent)",
                       count - 1, BURST_CYCLES_MAX, samples_moved, packets_sent));
    end
  endtask

  // Check the result words against one packet
  task automatic check_result_registers(input int packet);
    logic [63:0] beat0;
    logic [63:0] beat1;
    beat0 = expected_mem[2 * packet];
    beat1 = expected_mem[2 * packet + 1];
    expect_read(ADDR_RESULT0, beat0[31:0], '1);
    expect_read(ADDR_RESULT0 + 12'h4, beat0[63:32], '1);
    expect_read(ADDR_RESULT0 + 12'h8, beat1[31:0], '1);
    expect_read(ADDR_RESULT0 + 12'hC, beat1[63:32], '1);
  endtask

  // DMRS cycles of the last burst over APB
  task automatic report_dmrs_cycles(input int packet);
    logic [31:0] dmrs;
    longint unsigned burst_cycles;
    apb_read(ADDR_DMRS_CYCLES, 1'b0);
    dmrs = response_data;
    if (dmrs[31:24] != 0)
      fail($sformatf("DMRS_CYCLES %h after packet %0d has bits above 23 set", dmrs, packet));
    if (dmrs < DMRS_CYCLES_MIN)
      fail($sformatf("DMRS_CYCLES %0d after packet %0d is below the %0d cycles of 27 transforms",
                     dmrs, packet, DMRS_CYCLES_MIN));

    // The count must fit between the last sample of the burst and its result
    if (packet_end_cycle[packet] != 0) begin
      burst_cycles = packet_beat_cycle[packet] - packet_end_cycle[packet];
      if (longint'(dmrs) >= burst_cycles)
        fail($sformatf("DMRS_CYCLES %0d after packet %0d is longer than the %0d cycles from its last sample to its result",
                       dmrs, packet, burst_cycles));
    end
    note($sformatf("DMRS work of packet %0d took %0d cycles", packet, dmrs));
    $display("FIGURE dmrs_cycles %0d", dmrs);
  endtask

  // Follow a running search to its end and check what it reports
  task automatic finish_search();
    logic [31:0] status;
    logic [63:0] last_beat0;
    for (int packet = 0; packet < expected_beats / 2; packet++) begin
      wait_beats(2 * packet + 2);
      note($sformatf("packet %0d: %s", packet, describe(expected_mem[2 * packet])));
      if (packet < expected_beats / 2 - 1) begin
        repeat (16)
          @(posedge pclk);
        check_result_registers(packet);
        read_status(status);
        if (!status[STATUS_BUSY] || status[STATUS_DONE] || status[5:3] != {expected_mem[2 * packet][49:48], expected_mem[2 * packet][15]})
          fail($sformatf("STATUS %h between bursts after packet %0d", status, packet));
        if (expected_mem[2 * packet][15])
          report_dmrs_cycles(packet);
      end
    end

    wait_irq(1'b1, "irq after the last result");
    wait_status(32'h2, 32'h2, "DONE after the last result");
    last_beat0 = expected_mem[expected_beats - 2];
    read_status(status);
    if ((status & STATUS_MASK) != {26'd0, last_beat0[49:48], last_beat0[15], 3'b010})
      fail($sformatf("STATUS %h at the end of a search, expected DONE, FOUND %b, burst %0d",
                     status, last_beat0[15], last_beat0[49:48]));
    check_result_registers(expected_beats / 2 - 1);
    if (last_beat0[15])
      report_dmrs_cycles(expected_beats / 2 - 1);
    note("search done, results and STATUS match");
  endtask

  // Clear DONE and check that irq drops
  task automatic clear_done();
    logic [31:0] status;
    apb_write(ADDR_STATUS, 32'h2, 1'b0);
    wait_irq(1'b0, "irq to drop after DONE is cleared");
    irq_allowed = 1'b0;
    read_status(status);
    if (status[STATUS_DONE] || status[STATUS_BUSY])
      fail($sformatf("STATUS %h after clearing DONE", status));
  endtask

  task automatic run_case(input string name);
    load_case(name);
    configure(1'b1);
    start_search(1'b1);
    fork
      send_packets(0, packet_count);
    join_none
    finish_search();
    clear_done();
  endtask

  // Cases that run as one plain search
  function automatic bit plain_case(input string name);
    case (name)
      "freq_offset", "lmax4", "leader_change", "fullscale", "late_pss", "odd_pss", "odd_track",
      "residual_null", "residual_low", "residual_high":
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // Run each case of a comma-separated list as its own search, with a watchdog of its own
  task automatic run_case_list(input string names);
    string list [$];
    int first;

    // Split the list and check every name before the first search
    first = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names.getc(index) == ",") begin
        list.push_back(names.substr(first, index - 1));
        first = index + 1;
      end
    end
    foreach (list[index])
      if (!plain_case(list[index]))
        fail($sformatf("no test named %s", list[index]));

    foreach (list[index]) begin
      watchdog_cycles = cycle + CASE_CYCLES_MAX;
      run_case(list[index]);
    end
  endtask

  // Sweep cycles over APB
  task automatic report_sweep_cycles();
    logic [31:0] sweep;
    int sweeps;
    longint unsigned burst_cycles;
    apb_read(ADDR_SWEEP_CYCLES, 1'b0);
    sweep = response_data;
    sweeps = int'(sweep[28:24]);
    burst_cycles = packet_beat_cycle[0] - packet_end_cycle[0];
    note($sformatf("detect sweep %0d cycles in %0d sweeps, packet 0 out %0d cycles after its last sample",
                   sweep[23:0], sweeps, burst_cycles));

    // The count must fit between the end of burst 0 and its result
    if (sweeps < 2 || sweeps > 17 || sweep[23:0] == 0 || longint'(sweep[23:0]) >= burst_cycles)
      fail($sformatf("SWEEP_CYCLES %h is not a count of this search", sweep));
    $display("FIGURE candidate_cycles %0.1f", real'(sweep[23:0]) / real'(sweeps));
  endtask

  // Hold a reset in the middle of a search, asserted between clk edges or 1 ns before the pclk edge
  // that decides an NCO_FREQ write
  task automatic core_reset_pulse(input bit start_first, input bit at_write);
    logic [31:0] status;
    if (at_write) begin
      fork
        apb_write(ADDR_NCO_FREQ, config_mem[1] ^ 32'h0001_0000, 1'b1);
        begin
          do
            @(posedge pclk);
          while (!(psel && penable));
          #(pclk_period - 1.0);
          rst_n = 1'b0;
        end
      join
      note("NCO_FREQ write that met the core reset refused");
    end else begin
      @(posedge clk);
      #(clk_period / 4.0);
      rst_n = 1'b0;
    end
    search_may_run = 1'b0;
    irq_allowed = 1'b0;
    note($sformatf("core reset asserted, %0d samples taken, %0d beats seen", samples_moved, beats_seen));

    // Check the APB side while the core is held
    repeat (4)
      @(posedge pclk);
    read_status(status);
    if (!status[STATUS_CORE_RESET] || status[STATUS_BUSY] || status[STATUS_DONE])
      fail($sformatf("STATUS %h during a core reset", status));
    apb_write(ADDR_COMMAND, COMMAND_START, 1'b1);
    expect_read(ADDR_CONFIG, config_mem[0], CONFIG_MASK);
    expect_read(ADDR_NCO_FREQ, config_mem[1], '1);
    expect_read(ADDR_BURST_INTERVAL, config_mem[3], BURST_INTERVAL_MASK);
    expect_read(ADDR_ID, ID_VALUE, '1);

    // Release with an access in the first pclk cycle
    @(negedge pclk);
    rst_n = 1'b1;
    request_now = 1'b1;
    if (!start_first) begin
      expect_read(ADDR_ID, ID_VALUE, '1);
      note("core reset released, first read served");
      wait_status(32'h0, 32'h7, "CORE_RESET to clear");
      return;
    end

    // A start that meets the end of the reset flag either fails or starts, never both
    expect_total = expected_beats;
    beats_seen = 0;
    samples_moved = 0;
    packets_sent = 0;
    search_may_run = 1'b1;
    request_any_error = 1'b1;
    apb_write(ADDR_COMMAND, COMMAND_START, 1'b0);
    if (request_error) begin
      note("core reset released, first START refused");
      wait_status(32'h0, 32'h7, "CORE_RESET to clear");
      search_may_run = 1'b0;
      repeat (200)
        @(posedge clk);
      start_search(1'b1);
    end else begin
      note("core reset released, first START taken");
      read_status(status);
      if (!status[STATUS_BUSY])
        fail($sformatf("STATUS %h after a START that ended OKAY", status));
    end
  endtask

  task automatic test_reset_core();
    load_case("basic");
    configure(1'b1);

    // Reset in mid-capture
    start_search(1'b0);
    fork
      send_packets(0, 1);
    join_none
    wait (samples_moved >= 1000);
    core_reset_pulse(1'b0, 1'b0);
    if (samples_moved >= packet_length[0])
      fail("the whole packet was taken before the core reset");

    // Reset at the decision of a refused configuration write
    start_search(1'b0);
    fork
      send_packets(0, 1);
    join_none
    wait (samples_moved >= 200);
    core_reset_pulse(1'b0, 1'b1);

    // Reset while the sample port waits for the second sample
    start_search(1'b0);
    send_samples(0, 1, 1'b0);
    wait (s_axis_tready === 1'b1);
    core_reset_pulse(1'b0, 1'b0);

    // Reset with the first result beat held at the sink, which loses the packet
    m_axis_tready = 1'b0;
    start_search(1'b0);
    fork
      send_packets(0, 1);
    join_none
    wait (m_axis_tvalid === 1'b1);
    core_reset_pulse(1'b0, 1'b0);
    @(negedge clk);
    m_axis_tready = 1'b1;
    repeat (200)
      @(posedge clk);
    if (m_axis_tvalid)
      fail("m_axis_tvalid is high again after the reset that lost its packet");
    note("packet held at the sink lost by the core reset");

    // Reset in mid-sweep
    start_search(1'b0);
    fork
      send_packets(0, 1);
    join_none
    wait (packets_sent == 1);
    repeat (6000)
      @(posedge clk);
    if (beats_seen != 0)
      fail("a result arrived before the sweep could be reset");
    core_reset_pulse(1'b1, 1'b0);

    // Full search with the kept configuration
    fork
      send_packets(0, 1);
    join_none
    finish_search();
    clear_done();

    // STATUS read and NCO_FREQ write begun as irq rises
    irq_edge_sweep();
  endtask

  task automatic test_reset_apb();
    load_case("basic");
    configure(1'b0);
    start_search(1'b0);
    fork
      send_packets(0, 1);
    join_none
    wait (packets_sent == 1);
    repeat (6000)
      @(posedge clk);

    // APB reset in mid-sweep
    @(posedge pclk);
    #(pclk_period / 4.0);
    presetn = 1'b0;
    note("APB reset asserted in mid-sweep");
    repeat (6)
      @(posedge pclk);
    if (s_axis_tready || m_axis_tvalid || irq)
      fail("the core still runs its search during the APB reset");
    search_may_run = 1'b0;

    // Release, then write in the first pclk cycle
    @(negedge pclk);
    presetn = 1'b1;
    request_now = 1'b1;
    apb_write(ADDR_CONFIG, config_mem[0], 1'b0);
    note("APB reset released, first write served");

    // Every other register back at its reset value
    expect_read(ADDR_ID, ID_VALUE, '1);
    expect_read(ADDR_STATUS, 32'h0, STATUS_MASK);
    expect_read(ADDR_CONFIG, config_mem[0], CONFIG_MASK);
    expect_read(ADDR_NCO_FREQ, 32'h0, '1);
    expect_read(ADDR_NCO_DRIFT, 32'h0, '1);
    expect_read(ADDR_BURST_INTERVAL, BURST_INTERVAL_RESET, '1);
    for (int word = 0; word < 4; word++)
      expect_read(ADDR_RESULT0 + 12'(4 * word), 32'h0, '1);
    expect_read(ADDR_SWEEP_CYCLES, 32'h0, '1);
    expect_read(ADDR_DMRS_CYCLES, 32'h0, '1);

    // No result from the aborted search
    repeat (2000)
      @(posedge clk);
    if (beats_seen != 0 || irq)
      fail("the aborted search still reports");

    // Core keeps working
    configure(1'b1);
    start_search(1'b1);
    fork
      send_packets(0, 1);
    join_none
    finish_search();
    clear_done();

    // APB reset with a packet held, beat 0 released across the cycle in which the abort arrives
    load_zero_window();
    for (int delay = 0; delay < PRESETN_RELEASES; delay++)
      held_packet_end(1'b1, delay);
  endtask

  task automatic test_commands();
    logic [31:0] status;
    logic [31:0] sweep_reference;
    logic [31:0] dmrs_reference;
    load_case("basic");

    // Idle register behaviour
    expect_read(ADDR_ID, ID_VALUE, '1);
    expect_read(ADDR_COMMAND, 32'h0, '1);
    apb_transfer(1'b0, 12'h01C, '0, 1'b1, 32'h0, '1);
    apb_transfer(1'b0, 12'hFFC, '0, 1'b1, 32'h0, '1);
    apb_write(12'h038, 32'hFFFF_FFFF, 1'b1);
    expect_read(ADDR_CONFIG, CONFIG_RESET, '1);
    expect_read(ADDR_BURST_INTERVAL, BURST_INTERVAL_RESET, '1);

    // ABORT alone and START with ABORT are no starts
    configure(1'b1);
    apb_write(ADDR_COMMAND, COMMAND_ABORT, 1'b0);
    apb_write(ADDR_COMMAND, COMMAND_START | COMMAND_ABORT, 1'b0);
    repeat (100)
      @(posedge clk);
    read_status(status);
    if (status[STATUS_BUSY])
      fail($sformatf("STATUS %h after START with ABORT", status));
    note("idle commands checked");

    // Requests during a search
    start_search(1'b1);
    fork
      send_packets(0, 1);
    join_none
    wait (samples_moved >= 500);
    apb_write(ADDR_COMMAND, COMMAND_START, 1'b1);
    apb_write(ADDR_CONFIG, config_mem[0] ^ 32'h0000_0F04, 1'b1);
    apb_write(ADDR_NCO_FREQ, config_mem[1] ^ 32'h0001_0000, 1'b1);
    apb_write(ADDR_NCO_DRIFT, config_mem[2] ^ 32'h0000_0100, 1'b1);
    apb_write(ADDR_BURST_INTERVAL, config_mem[3] + 32'd1000, 1'b1);
    expect_read(ADDR_CONFIG, config_mem[0], CONFIG_MASK);
    expect_read(ADDR_NCO_FREQ, config_mem[1], '1);
    expect_read(ADDR_NCO_DRIFT, config_mem[2], '1);
    expect_read(ADDR_BURST_INTERVAL, config_mem[3], BURST_INTERVAL_MASK);
    note("start and configuration writes refused during the search");
    finish_search();

    // A new start drops irq, then abort in mid-sweep
    start_search(1'b0);
    fork
      send_packets(0, 1);
    join_none
    wait (packets_sent == 1);
    repeat (6000)
      @(posedge clk);
    apb_write(ADDR_COMMAND, COMMAND_ABORT, 1'b0);
    wait_status(32'h0, 32'h1, "BUSY to clear after ABORT");
    search_may_run = 1'b0;
    note("search aborted in mid-sweep");
    repeat (2000)
      @(posedge clk);
    if (beats_seen != 0 || irq)
      fail("the aborted search still reports");

    // Search after the abort, whose work figures the held packet below must report
    start_search(1'b1);
    fork
      send_packets(0, 1);
    join_none
    finish_search();
    read_work_figures(sweep_reference, dmrs_reference);
    if (sweep_reference[28:24] < 2 || sweep_reference[23:0] == 0 || dmrs_reference < DMRS_CYCLES_MIN)
      fail($sformatf("SWEEP_CYCLES %h and DMRS_CYCLES %0d after the search are no counts of its work",
                     sweep_reference, dmrs_reference));
    clear_done();

    // Packet of an aborted search completed after a new start
    held_result_restart(sweep_reference, dmrs_reference);

    // ABORT with a packet held, beat 0 released across the cycle in which the abort arrives
    load_zero_window();
    for (int delay = 0; delay < ABORT_RELEASES; delay++)
      held_packet_end(1'b0, delay);
  endtask

  task automatic test_partial();
    load_case("basic");
    configure(1'b1);

    // Short packet, then the window with 100 samples too many
    start_search(1'b1);
    fork
      begin
        send_samples(packet_start[0], 700, 1'b1);
        note("short packet of 700 samples sent");
        send_samples(packet_start[0], packet_length[0] + 100, 1'b1);
        note("long packet sent");
        send_packets(0, 1);
      end
    join_none
    finish_search();
    clear_done();

    // The next search drops the rest of the long packet first
    start_search(1'b1);
    finish_search();
    clear_done();
  endtask

  // A window of zero samples, which gives one found = 0 packet
  task automatic load_zero_window();
    load_case("basic");
    case_name = "zero_window";
    foreach (sample_mem[index])
      sample_mem[index] = '0;
    sample_mem[ZERO_WINDOW - 1][32] = 1'b1;
    packet_count = 1;
    packet_start[0] = 0;
    packet_length[0] = ZERO_WINDOW;
    foreach (expected_mem[index])
      expected_mem[index] = NO_BEAT;
    expected_mem[0] = 64'h0004_0000_0000_0000;
    expected_mem[1] = 64'h0;
    expected_beats = 2;
  endtask

  // Hold a result packet, end its search by ABORT or presetn, and release m_axis_tready
  // release_delay clk cycles after the first wait cycle of the ABORT write or after presetn falls
  task automatic held_packet_end(input bit by_presetn, input int release_delay);
    logic [31:0] status;
    string end_name;
    end_name = by_presetn ? "presetn" : "ABORT";
    m_axis_tready = 1'b0;
    configure(1'b0);
    start_search(1'b1);
    fork
      send_packets(0, 1);
    join_none
    wait (m_axis_tvalid === 1'b1);
    repeat (5)
      @(posedge clk);

    if (by_presetn) begin
      @(posedge pclk);
      #(pclk_period / 4.0);
      presetn = 1'b0;
      fork
        begin
          repeat (6)
            @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b1;
        end
      join_none
    end else begin
      fork
        apb_write(ADDR_COMMAND, COMMAND_ABORT, 1'b0);
      join_none
      do
        @(posedge pclk);
      while (!(psel && penable));
    end

    repeat (release_delay)
      @(posedge clk);
    @(negedge clk);
    m_axis_tready = 1'b1;

    // An offered packet is always completed, and nothing follows it
    repeat (40)
      @(posedge clk);
    if (beats_seen != 2)
      fail($sformatf("%s with the release %0d cycles after it: %0d of 2 beats of the offered packet moved",
                     end_name, release_delay, beats_seen));
    wait (presetn === 1'b1 && !request_pending);
    repeat (300)
      @(posedge clk);
    if (beats_seen != 2)
      fail("a beat follows the packet of an ended search");

    // The search either ended before the abort arrived or was aborted
    read_status(status);
    if (status[STATUS_BUSY])
      fail($sformatf("STATUS %h after the held packet completed", status));
    note($sformatf("held packet completed, %s with the release %0d cycles after it, search %s",
                   end_name, release_delay, irq ? "ended first" : "aborted"));
    if (irq) begin
      if (by_presetn)
        fail("irq is high after presetn");
      clear_done();
    end
    search_may_run = 1'b0;
  endtask

  task automatic read_work_figures(output logic [31:0] sweep, output logic [31:0] dmrs);
    apb_read(ADDR_SWEEP_CYCLES, 1'b0);
    sweep = response_data;
    apb_read(ADDR_DMRS_CYCLES, 1'b0);
    dmrs = response_data;
  endtask

  // Hold the found = 1 packet of a search, abort it, start a new search, then release the packet.
  // The new search gets no samples, so that its own sweep cannot reach the work counters before the
  // old packet has moved.
  task automatic held_result_restart(input logic [31:0] sweep_reference, input logic [31:0] dmrs_reference);
    logic [31:0] status;
    logic [31:0] sweep;
    logic [31:0] dmrs;
    watchdog_cycles = watchdog_cycles + BURST_CYCLES_MAX;
    m_axis_tready = 1'b0;
    configure(1'b0);
    start_search(1'b1);

    // Count one beat more, so that the held packet's last beat leaves the checks armed for the new search
    expect_total = expected_beats + 1;
    fork
      send_packets(0, 1);
    join_none
    wait (m_axis_tvalid === 1'b1);
    note("result packet offered and held");

    // Abort, then configure and start while the packet waits
    apb_write(ADDR_COMMAND, COMMAND_ABORT, 1'b0);
    wait_status(32'h0, 32'h1, "BUSY to clear after ABORT with a packet held");
    if (m_axis_tvalid !== 1'b1 || beats_seen != 0)
      fail("the held packet was dropped or moved by the ABORT");
    configure(1'b1);
    apb_write(ADDR_COMMAND, COMMAND_START, 1'b0);
    read_status(status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE])
      fail($sformatf("STATUS %h after a start with the old packet held, expected BUSY without DONE", status));
    note("search aborted and a new one started with the packet held");

    // Release the packet
    repeat (HELD_RESTART_CYCLES)
      @(posedge clk);
    @(negedge clk);
    m_axis_tready = 1'b1;
    repeat (40)
      @(posedge clk);
    if (beats_seen != expected_beats)
      fail($sformatf("%0d of %0d beats of the held packet moved after the new start", beats_seen, expected_beats));
    expect_total = expected_beats;
    note($sformatf("held packet moved %0d cycles after the new start", HELD_RESTART_CYCLES));

    // Registers show the held packet
    repeat (16)
      @(posedge pclk);
    check_result_registers(0);
    read_status(status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE] || status[5:3] != {expected_mem[0][49:48], expected_mem[0][15]})
      fail($sformatf("STATUS %h after the held packet moved, expected BUSY, FOUND %b, burst %0d",
                     status, expected_mem[0][15], expected_mem[0][49:48]));
    read_work_figures(sweep, dmrs);
    if (sweep !== sweep_reference || dmrs !== dmrs_reference)
      fail($sformatf("held packet moved after a new start: SWEEP_CYCLES %h and DMRS_CYCLES %0d, expected %h and %0d from the same search without the abort",
                     sweep, dmrs, sweep_reference, dmrs_reference));
    else
      note($sformatf("held packet reports its own work: %0d sweeps in %0d cycles, DMRS work %0d cycles",
                     sweep[28:24], sweep[23:0], dmrs));

    // Abort the new search
    apb_write(ADDR_COMMAND, COMMAND_ABORT, 1'b0);
    wait_status(32'h0, 32'h1, "BUSY to clear after ABORT of the new search");
    search_may_run = 1'b0;
    repeat (2000)
      @(posedge clk);
    if (beats_seen != expected_beats || irq)
      fail("the aborted search still reports");
    note("new search aborted");
  endtask

  // Begin a STATUS read or an NCO_FREQ write at the first pclk edge after irq rises.
  // The master drives the setup phase at the next falling pclk edge, which the slave samples at the
  // same rising edge as a setup phase driven at the first edge of either kind.
  task automatic access_at_irq(input bit write, input int try, output bit correct);
    logic [31:0] status;
    logic [31:0] frequency;
    bit refused;
    longint unsigned limit;
    realtime phase;
    configure(1'b0);
    start_search(1'b1);

    // Move the end of the search against pclk
    repeat (try)
      @(posedge clk);
    fork
      send_packets(0, 1);
    join_none
    limit = cycle + BURST_CYCLES_MAX;
    wait (irq === 1'b1 || cycle > limit);
    if (irq !== 1'b1)
      fail($sformatf("no irq within %0d cycles of the start", BURST_CYCLES_MAX));
    phase = $realtime - pclk_rise_time;

    if (write) begin
      frequency = config_mem[1] ^ (32'h0001_0000 + 32'(try));
      request_any_error = 1'b1;
      apb_write(ADDR_NCO_FREQ, frequency, 1'b0);
      refused = request_error;
      apb_read(ADDR_NCO_FREQ, 1'b0);
      correct = !refused && response_data == frequency;
      note($sformatf("try %0d, irq %0.2f ns after a rising pclk edge: NCO_FREQ write of %h ends %s, reads back %h%s",
                     try, phase, frequency, refused ? "with pslverr" : "OKAY", response_data, correct ? "" : ", wrong"));
    end else begin
      read_status(status);
      correct = (status & STATUS_MASK) == 32'h2;
      note($sformatf("try %0d, irq %0.2f ns after a rising pclk edge: STATUS reads %h%s",
                     try, phase, status, correct ? "" : ", wrong"));
    end

    finish_search();
    clear_done();
  endtask

  // Alternate reads and writes, each at its own phase, and judge them all at the end
  task automatic irq_edge_sweep();
    bit correct;
    int reads_wrong;
    int writes_wrong;
    watchdog_cycles = cycle + CASE_CYCLES_MAX;
    reads_wrong = 0;
    writes_wrong = 0;
    load_zero_window();
    for (int try = 0; try < IRQ_EDGE_TRIES; try++) begin
      access_at_irq(1'(try % 2), try, correct);
      if (!correct && try % 2 == 1)
        writes_wrong++;
      else if (!correct)
        reads_wrong++;
    end
    if (reads_wrong != 0 || writes_wrong != 0)
      fail($sformatf("accesses begun as irq rises see the search running: STATUS read wrong in %0d of %0d tries, NCO_FREQ write in %0d of %0d",
                     reads_wrong, IRQ_EDGE_TRIES / 2, writes_wrong, IRQ_EDGE_TRIES / 2));
    else
      note("STATUS reads and NCO_FREQ writes begun as irq rises see the search ended");
  endtask

  task automatic test_early_pss();
    int short_length;
    logic [31:0] phase;
    load_case("early_pss");
    configure(1'b1);

    // Find a short packet whose last taken sample leaves the NCO half a turn from the window start
    short_length = 600;
    phase = 32'(short_length - 1) * config_mem[1];
    while (phase[31:30] != 2'd2 && short_length < 1500) begin
      short_length = short_length + 1;
      phase = 32'(short_length - 1) * config_mem[1];
    end
    if (phase[31:30] != 2'd2 || config_mem[2] != 0)
      fail("case early_pss needs a nonzero NCO_FREQ and no NCO_DRIFT");

    // Send the early tlast after a pause and the whole packet right behind it, so that the restart takes one cycle
    start_search(1'b1);
    fork
      begin
        send_samples(packet_start[0], short_length - 1, 1'b0);
        repeat (100)
          @(negedge clk);
        send_samples(packet_start[0] + short_length - 1, 1, 1'b1);
        note($sformatf("short packet of %0d samples sent, NCO phase %h at its end", short_length, phase));
        send_packets(0, 1);
      end
    join_none
    finish_search();
    clear_done();
  endtask

  // Test sequence
  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // Power-on reset, with a falling edge so that every flop starts from its reset value
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8)
      @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    checks_armed = 1'b1;
    repeat (4)
      @(posedge pclk);
    note("reset done");

    case (test_name)
      "workload": begin
        realtime sweep_start;
        watchdog_cycles = 700000;
        pacing = PACE_REAL;

        // Mark the load states for the power run
        fork
          begin
            wait (samples_moved == 1);
            $display("FIGURE acquire_start_ns %0.1f", $realtime);
            wait (samples_moved > 0 && samples_moved == packet_length[0]);
            sweep_start = $realtime;
            $display("FIGURE acquire_end_ns %0.1f", sweep_start);
            $display("FIGURE sweep_start_ns %0.1f", sweep_start);
            wait (irq_allowed && irq === 1'b1);
            repeat (8)
              @(posedge clk);
            $display("FIGURE idle_start_ns %0.1f", $realtime);
          end
        join_none
        run_case("workload");
        report_sweep_cycles();
        $display("FIGURE sweep_end_ns %0.1f", sweep_start + clk_period * real'(response_data[23:0]));
        $display("FIGURE idle_end_ns %0.1f", $realtime);
      end
      "early_pss": begin
        watchdog_cycles = 300000;
        test_early_pss();
      end
      "backpressure": begin
        watchdog_cycles = 200000;
        pacing = PACE_RANDOM;
        random_result_ready = 1'b1;
        run_case("basic");
      end
      "reset_core": begin
        watchdog_cycles = 300000;
        test_reset_core();
      end
      "reset_apb": begin
        watchdog_cycles = 600000;
        test_reset_apb();
      end
      "commands": begin
        watchdog_cycles = 900000;
        test_commands();
      end
      "partial": begin
        watchdog_cycles = 300000;
        test_partial();
      end
      default:
        run_case_list(test_name);
    endcase

    note($sformatf("finished after %0d core cycles", cycle));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
