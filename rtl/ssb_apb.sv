// APB slave and register file

module ssb_apb (
  // APB side
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Core side
  input  logic         clk,
  input  logic         core_rst_n,
  output logic         cmd_start,
  output logic         cmd_abort,
  output logic         cmd_done_clear,
  output logic         apb_in_reset,
  output logic [1:0]   cfg_bursts,
  output logic         cfg_lmax8,
  output logic [4:0]   cfg_pss_shift,
  output logic [31:0]  cfg_nco_freq,
  output logic [31:0]  cfg_nco_drift,
  output logic [23:0]  cfg_burst_interval,
  input  logic         core_busy,
  input  logic         core_done,
  input  logic         result_update,
  input  logic [180:0] result_data,
  output logic         irq
);

  localparam logic [9:0] WORD_ID             = 10'h000;
  localparam logic [9:0] WORD_COMMAND        = 10'h001;
  localparam logic [9:0] WORD_STATUS         = 10'h002;
  localparam logic [9:0] WORD_CONFIG         = 10'h003;
  localparam logic [9:0] WORD_NCO_FREQ       = 10'h004;
  localparam logic [9:0] WORD_NCO_DRIFT      = 10'h005;
  localparam logic [9:0] WORD_BURST_INTERVAL = 10'h006;
  localparam logic [9:0] WORD_RESULT0        = 10'h008;
  localparam logic [9:0] WORD_RESULT1        = 10'h009;
  localparam logic [9:0] WORD_RESULT2        = 10'h00A;
  localparam logic [9:0] WORD_RESULT3        = 10'h00B;
  localparam logic [9:0] WORD_SWEEP_CYCLES   = 10'h00C;
  localparam logic [9:0] WORD_DMRS_CYCLES    = 10'h00D;

  localparam logic [31:0] ID_VALUE             = 32'h1DD5_0100;
  localparam logic [4:0]  PSS_SHIFT_RESET      = 5'd16;
  localparam logic [23:0] BURST_INTERVAL_RESET = 24'd76800;

  // pclk domain

  logic core_rst_pclk_n;
  logic link_rst_n;

  // Bring the core reset into pclk, asserted at once
  ssb_reset_sync u_core_rst_pclk (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_pclk_n)
  );

  // Command requests and status copies also clear while the core is in reset,
  // so no request can be left standing for the core to see after its release.
  assign link_rst_n = apb_rst_n & core_rst_pclk_n;

  // Transfer phases
  logic access;
  logic second_wait;
  logic respond;
  logic core_reset_meta;
  logic core_reset_sampled;
  logic busy;
  logic done;
  logic busy_meta;
  logic done_meta;
  logic busy_sampled;
  logic done_sampled;

  assign access  = psel & penable;
  assign respond = access & second_wait & ~pready;

  // Sample the core-reset flag, BUSY and DONE in the first wait cycle
  // BUSY and DONE come from flops that the core reset clears at once, asynchronously to pclk, so
  // they pass through a flop like the flag before the write decision, pslverr and prdata use them.
  // These flops carry no reset, because an access that starts in the first pclk cycle after
  // presetn rises is seen before apb_rst_n is released.
  always_ff @(posedge pclk) begin
    second_wait     <= access & ~pready & ~second_wait;
    core_reset_meta <= ~core_rst_pclk_n;
    busy_meta       <= busy;
    done_meta       <= done;
    if (access & ~pready & ~second_wait) begin
      core_reset_sampled <= core_reset_meta;
      busy_sampled       <= busy_meta;
      done_sampled       <= done_meta;
    end
  end

  // Handshake state
  logic start_req;
  logic abort_req;
  logic clear_req;
  logic start_ack;
  logic abort_ack;
  logic clear_ack;
  logic busy_seen;
  logic done_seen;
  logic start_seen;
  logic abort_seen;
  logic clear_seen;

  ssb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_start_ack (
    .clk (pclk), .rst_n (link_rst_n), .d (start_seen), .q (start_ack)
  );

  ssb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_abort_ack (
    .clk (pclk), .rst_n (link_rst_n), .d (abort_seen), .q (abort_ack)
  );

  ssb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_clear_ack (
    .clk (pclk), .rst_n (link_rst_n), .d (clear_seen), .q (clear_ack)
  );

  ssb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_busy_seen (
    .clk (pclk), .rst_n (link_rst_n), .d (core_busy), .q (busy_seen)
  );

  ssb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_done_seen (
    .clk (pclk), .rst_n (link_rst_n), .d (core_done), .q (done_seen)
  );

  logic start_pending;
  logic abort_pending;
  logic clear_pending;

  assign start_pending = start_req | start_ack;
  assign abort_pending = abort_req | abort_ack;
  assign clear_pending = clear_req | clear_ack;

  // A start stays pending until its acknowledge has fallen again. By then the
  // synchronized core_busy is already high, so BUSY has no gap.
  assign busy = start_pending | busy_seen;
  assign done = done_seen & ~start_pending & ~clear_pending;

  // Show the end of a search to the core
  // irq waits for this flag, so that a STATUS read or a configuration write that starts as irq
  // rises already samples BUSY 0 and DONE 1 in its first wait cycle.
  logic ended_shown;

  always_ff @(posedge pclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ended_shown <= 1'b0;
    end else begin
      ended_shown <= done & ~busy;
    end
  end

  // Register decode
  logic [9:0] word;
  logic       write_command;
  logic       write_status;
  logic       write_config;
  logic       write_nco_freq;
  logic       write_nco_drift;
  logic       write_burst_interval;
  logic       listed;
  logic       config_word;

  assign word = paddr[11:2];

  always_comb begin
    case (word)
      WORD_ID, WORD_COMMAND, WORD_STATUS, WORD_CONFIG, WORD_NCO_FREQ, WORD_NCO_DRIFT,
      WORD_BURST_INTERVAL, WORD_RESULT0, WORD_RESULT1, WORD_RESULT2, WORD_RESULT3,
      WORD_SWEEP_CYCLES, WORD_DMRS_CYCLES: listed = 1'b1;
      default: listed = 1'b0;
    endcase
  end

  assign config_word = (word == WORD_CONFIG) | (word == WORD_NCO_FREQ) | (word == WORD_NCO_DRIFT)
                     | (word == WORD_BURST_INTERVAL);

  // Write effects
  logic start_asked;
  logic abort_asked;
  logic start_refused;
  logic command_refused;
  logic config_refused;
  logic config_write;

  assign start_asked     = pwdata[0] & ~pwdata[1];
  assign abort_asked     = pwdata[1];
  assign start_refused   = start_asked & busy_sampled;
  assign command_refused = core_reset_sampled | start_refused;
  assign config_refused  = busy_sampled;

  assign write_command  = respond & pwrite & (word == WORD_COMMAND) & ~command_refused;
  assign write_status   = respond & pwrite & (word == WORD_STATUS);
  assign config_write   = respond & pwrite & config_word & ~config_refused;

  assign write_config         = config_write & (word == WORD_CONFIG);
  assign write_nco_freq       = config_write & (word == WORD_NCO_FREQ);
  assign write_nco_drift      = config_write & (word == WORD_NCO_DRIFT);
  assign write_burst_interval = config_write & (word == WORD_BURST_INTERVAL);

  // Configuration registers
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      cfg_bursts         <= 2'd0;
      cfg_lmax8          <= 1'b0;
      cfg_pss_shift      <= PSS_SHIFT_RESET;
      cfg_nco_freq       <= 32'd0;
      cfg_nco_drift      <= 32'd0;
      cfg_burst_interval <= BURST_INTERVAL_RESET;
    end else begin
      if (write_config) begin
        cfg_bursts    <= pwdata[1:0];
        cfg_lmax8     <= pwdata[2];
        cfg_pss_shift <= pwdata[12:8];
      end
      if (write_nco_freq) begin
        cfg_nco_freq <= pwdata;
      end
      if (write_nco_drift) begin
        cfg_nco_drift <= pwdata;
      end
      if (write_burst_interval) begin
        cfg_burst_interval <= pwdata[23:0];
      end
    end
  end

  // Raise command requests and drop each once the core has seen it
  always_ff @(posedge pclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      start_req <= 1'b0;
      abort_req <= 1'b0;
      clear_req <= 1'b0;
    end else begin
      if (start_ack) begin
        start_req <= 1'b0;
      end else if (write_command & start_asked & ~start_pending) begin
        start_req <= 1'b1;
      end

      if (abort_ack) begin
        abort_req <= 1'b0;
      end else if (write_command & abort_asked & busy & ~abort_pending) begin
        abort_req <= 1'b1;
      end

      if (clear_ack) begin
        clear_req <= 1'b0;
      end else if (write_status & pwdata[1] & done & ~core_reset_sampled) begin
        clear_req <= 1'b1;
      end
    end
  end

  // Result words from the core
  logic         result_req_seen;
  logic         result_req_last;
  logic         result_req;
  logic [180:0] result_hold;
  logic [127:0] result_words;
  logic [28:0]  sweep_cycles;
  logic [23:0]  dmrs_cycles;

  ssb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_result_req_seen (
    .clk (pclk), .rst_n (apb_rst_n), .d (result_req), .q (result_req_seen)
  );

  // The held words are stable from before result_req rises until it falls
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      result_req_last <= 1'b0;
      result_words    <= '0;
      sweep_cycles    <= '0;
      dmrs_cycles     <= '0;
    end else begin
      result_req_last <= result_req_seen;
      if (result_req_seen & ~result_req_last) begin
        result_words <= result_hold[127:0];
        sweep_cycles <= result_hold[156:128];
        dmrs_cycles  <= result_hold[180:157];
      end
    end
  end

  // Read data
  logic [31:0] status_word;
  logic [31:0] read_value;

  assign status_word = {26'd0, result_words[49:48], result_words[15], core_reset_sampled,
                        done_sampled & ~core_reset_sampled, busy_sampled & ~core_reset_sampled};

  always_comb begin
    case (word)
      WORD_ID:             read_value = ID_VALUE;
      WORD_STATUS:         read_value = status_word;
      WORD_CONFIG:         read_value = {19'd0, cfg_pss_shift, 5'd0, cfg_lmax8, cfg_bursts};
      WORD_NCO_FREQ:       read_value = cfg_nco_freq;
      WORD_NCO_DRIFT:      read_value = cfg_nco_drift;
      WORD_BURST_INTERVAL: read_value = {8'd0, cfg_burst_interval};
      WORD_RESULT0:        read_value = result_words[31:0];
      WORD_RESULT1:        read_value = result_words[63:32];
      WORD_RESULT2:        read_value = result_words[95:64];
      WORD_RESULT3:        read_value = result_words[127:96];
      WORD_SWEEP_CYCLES:   read_value = {3'd0, sweep_cycles};
      WORD_DMRS_CYCLES:    read_value = {8'd0, dmrs_cycles};
      default:             read_value = 32'd0;
    endcase
  end

  // Response
  logic write_refused;

  assign write_refused = ((word == WORD_COMMAND) & command_refused) | (config_word & config_refused);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      pready  <= respond;
      pslverr <= respond & (~listed | (pwrite & write_refused));
      if (respond) begin
        prdata <= pwrite ? 32'd0 : read_value;
      end
    end
  end

  // clk domain

  // Bring the APB reset level into the core
  ssb_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_apb_in_reset (
    .clk (clk), .rst_n (core_rst_n), .d (~apb_rst_n), .q (apb_in_reset)
  );

  ssb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_start_seen (
    .clk (clk), .rst_n (core_rst_n), .d (start_req), .q (start_seen)
  );

  ssb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_abort_seen (
    .clk (clk), .rst_n (core_rst_n), .d (abort_req), .q (abort_seen)
  );

  ssb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_clear_seen (
    .clk (clk), .rst_n (core_rst_n), .d (clear_req), .q (clear_seen)
  );

  // Turn each rising request into one pulse
  logic start_seen_last;
  logic abort_seen_last;
  logic clear_seen_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_seen_last <= 1'b0;
      abort_seen_last <= 1'b0;
      clear_seen_last <= 1'b0;
    end else begin
      start_seen_last <= start_seen;
      abort_seen_last <= abort_seen;
      clear_seen_last <= clear_seen;
    end
  end

  assign cmd_start      = start_seen & ~start_seen_last;
  assign cmd_abort      = abort_seen & ~abort_seen_last;
  assign cmd_done_clear = clear_seen & ~clear_seen_last;

  // Raise irq once DONE is set on both sides
  logic ended_seen;

  ssb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ended_seen (
    .clk (clk), .rst_n (core_rst_n), .d (ended_shown), .q (ended_seen)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= core_done & ended_seen;
    end
  end

  // Result handshake
  logic result_ack;

  ssb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_result_ack (
    .clk (clk), .rst_n (core_rst_n), .d (result_req_seen), .q (result_ack)
  );

  // Drop the request while the APB side is in reset, so that no old result
  // is copied into the registers after presetn rises.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_req <= 1'b0;
    end else if (apb_in_reset | result_ack) begin
      result_req <= 1'b0;
    end else if (result_update & ~result_req & ~result_ack) begin
      result_req <= 1'b1;
    end
  end

  // The copy has no reset, so a core reset during the crossing cannot change
  // words that the pclk side may be taking.
  always_ff @(posedge clk) begin
    if (result_update & ~result_req & ~result_ack & ~apb_in_reset) begin
      result_hold <= result_data;
    end
  end

endmodule
