// Iddingsite-SSB top level

module iddingsite_ssb #(
  parameter int LANES = 21
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        irq,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  ssb_reset_sync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  ssb_reset_sync u_apb_rst (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // Unit resets
  // Each unit gets its own release flop, so that no reset net spans the block.
  logic ctrl_rst_n;
  logic capture_rst_n;
  logic pss_rst_n;
  logic fft_rst_n;
  logic lanes_rst_n;
  logic comb_rst_n;
  logic rank_rst_n;

  ssb_reset_stage u_ctrl_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .synced_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ctrl_rst_n)
  );

  ssb_reset_stage u_capture_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .synced_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (capture_rst_n)
  );

  ssb_reset_stage u_pss_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .synced_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (pss_rst_n)
  );

  ssb_reset_stage u_fft_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .synced_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fft_rst_n)
  );

  ssb_reset_stage u_lanes_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .synced_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (lanes_rst_n)
  );

  ssb_reset_stage u_comb_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .synced_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (comb_rst_n)
  );

  ssb_reset_stage u_rank_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .synced_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rank_rst_n)
  );

  // Registers and crossings
  logic         cmd_start;
  logic         cmd_abort;
  logic         cmd_done_clear;
  logic         apb_in_reset;
  logic [1:0]   cfg_bursts;
  logic         cfg_lmax8;
  logic [4:0]   cfg_pss_shift;
  logic [31:0]  cfg_nco_freq;
  logic [31:0]  cfg_nco_drift;
  logic [23:0]  cfg_burst_interval;
  logic         core_busy;
  logic         core_done;
  logic         result_update;
  logic [180:0] result_data;

  ssb_apb u_apb (
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .cmd_start          (cmd_start),
    .cmd_abort          (cmd_abort),
    .cmd_done_clear     (cmd_done_clear),
    .apb_in_reset       (apb_in_reset),
    .cfg_bursts         (cfg_bursts),
    .cfg_lmax8          (cfg_lmax8),
    .cfg_pss_shift      (cfg_pss_shift),
    .cfg_nco_freq       (cfg_nco_freq),
    .cfg_nco_drift      (cfg_nco_drift),
    .cfg_burst_interval (cfg_burst_interval),
    .core_busy          (core_busy),
    .core_done          (core_done),
    .result_update      (result_update),
    .result_data        (result_data),
    .irq                (irq)
  );

  // Control
  logic        gate_capture;
  logic        gate_pss;
  logic        gate_fft;
  logic        gate_lanes;
  logic        gate_comb;
  logic        gate_rank;
  logic        abort;
  logic        nco_init;
  logic        capture_start;
  logic        gap_start;
  logic        capture_done;
  logic        capture_restart;
  logic        gap_done;
  logic        capture_busy;
  logic        pss_start;
  logic        track;
  logic [1:0]  locked_root;
  logic [10:0] prev_timing;
  logic [4:0]  pss_shift;
  logic        pss_done;
  logic        pss_busy;
  logic [4:0]  cand_count;
  logic [3:0]  cand_slot;
  logic [10:0] cand_timing;
  logic [1:0]  cand_root;
  logic [15:0] cand_freq;
  logic [10:0] track_timing;
  logic        fft_start;
  logic [10:0] fft_timing;
  logic [15:0] fft_freq;
  logic [15:0] fft_offset;
  logic [1:0]  fft_kind;
  logic [1:0]  fft_nu;
  logic        fft_done;
  logic        fft_busy;
  logic        sb_read;
  logic        lanes_start;
  logic [1:0]  lanes_kind;
  logic [1:0]  lanes_root;
  logic [9:0]  cell_id;
  logic        lmax8;
  logic        lanes_done;
  logic        lanes_busy;
  logic        comb_add;
  logic        comb_write;
  logic [1:0]  burst;
  logic [2:0]  lead_drift;
  logic        res_dmrs;
  logic        comb_busy;
  logic        metric_write;
  logic        rank_clear;
  logic        dmrs_clear;
  logic        rank_enable;
  logic [3:0]  rank_slot;
  logic [3:0]  lead_slot;
  logic [8:0]  lead_h;
  logic [2:0]  lead_d;
  logic [2:0]  dmrs_step;
  logic        rank_busy;
  logic        send;
  logic        send_found;
  logic [1:0]  send_root;
  logic [10:0] send_timing;
  logic [15:0] send_freq;
  logic [2:0]  send_step;
  logic [1:0]  send_burst;
  logic        send_final;
  logic        sent;

  ssb_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (ctrl_rst_n),
    .cmd_start      (cmd_start),
    .cmd_abort      (cmd_abort),
    .cmd_done_clear (cmd_done_clear),
    .apb_in_reset   (apb_in_reset),
    .cfg_bursts     (cfg_bursts),
    .cfg_lmax8      (cfg_lmax8),
    .cfg_pss_shift  (cfg_pss_shift),
    .core_busy      (core_busy),
    .core_done      (core_done),
    .result_update  (result_update),
    .result_data    (result_data),
    .gate_capture   (gate_capture),
    .gate_pss       (gate_pss),
    .gate_fft       (gate_fft),
    .gate_lanes     (gate_lanes),
    .gate_comb      (gate_comb),
    .gate_rank      (gate_rank),
    .abort          (abort),
    .s_axis_tvalid  (s_axis_tvalid),
    .nco_init       (nco_init),
    .capture_start  (capture_start),
    .gap_start      (gap_start),
    .capture_done   (capture_done),
    .gap_done       (gap_done),
    .capture_busy   (capture_busy),
    .pss_start      (pss_start),
    .track          (track),
    .locked_root    (locked_root),
    .prev_timing    (prev_timing),
    .pss_shift      (pss_shift),
    .pss_done       (pss_done),
    .pss_busy       (pss_busy),
    .cand_count     (cand_count),
    .cand_slot      (cand_slot),
    .cand_timing    (cand_timing),
    .cand_root      (cand_root),
    .cand_freq      (cand_freq),
    .track_timing   (track_timing),
    .fft_start      (fft_start),
    .fft_timing     (fft_timing),
    .fft_freq       (fft_freq),
    .fft_offset     (fft_offset),
    .fft_kind       (fft_kind),
    .fft_nu         (fft_nu),
    .fft_done       (fft_done),
    .fft_busy       (fft_busy),
    .sb_read        (sb_read),
    .lanes_start    (lanes_start),
    .lanes_kind     (lanes_kind),
    .lanes_root     (lanes_root),
    .cell_id        (cell_id),
    .lmax8          (lmax8),
    .lanes_done     (lanes_done),
    .lanes_busy     (lanes_busy),
    .comb_add       (comb_add),
    .comb_write     (comb_write),
    .burst          (burst),
    .lead_drift     (lead_drift),
    .res_dmrs       (res_dmrs),
    .comb_busy      (comb_busy),
    .metric_write   (metric_write),
    .rank_clear     (rank_clear),
    .dmrs_clear     (dmrs_clear),
    .rank_enable    (rank_enable),
    .rank_slot      (rank_slot),
    .lead_slot      (lead_slot),
    .lead_h         (lead_h),
    .lead_d         (lead_d),
    .dmrs_step      (dmrs_step),
    .rank_busy      (rank_busy),
    .send           (send),
    .send_found     (send_found),
    .send_root      (send_root),
    .send_timing    (send_timing),
    .send_freq      (send_freq),
    .send_step      (send_step),
    .send_burst     (send_burst),
    .send_final     (send_final),
    .sent           (sent),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast)
  );

  // Unit clock gates
  logic clk_capture;
  logic clk_pss;
  logic clk_fft;
  logic clk_lanes;
  logic clk_comb;
  logic clk_rank;

  ssb_clock_gate u_gate_capture (
    .clk (clk), .enable (gate_capture), .test_enable (scan_en), .gclk (clk_capture)
  );

  ssb_clock_gate u_gate_pss (
    .clk (clk), .enable (gate_pss), .test_enable (scan_en), .gclk (clk_pss)
  );

  ssb_clock_gate u_gate_fft (
    .clk (clk), .enable (gate_fft), .test_enable (scan_en), .gclk (clk_fft)
  );

  ssb_clock_gate u_gate_lanes (
    .clk (clk), .enable (gate_lanes), .test_enable (scan_en), .gclk (clk_lanes)
  );

  ssb_clock_gate u_gate_comb (
    .clk (clk), .enable (gate_comb), .test_enable (scan_en), .gclk (clk_comb)
  );

  ssb_clock_gate u_gate_rank (
    .clk (clk), .enable (gate_rank), .test_enable (scan_en), .gclk (clk_rank)
  );

  // Capture and NCO
  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_last;
  logic        sample_ready;
  logic        capture_sb_en;
  logic        capture_sb_bank;
  logic [8:0]  capture_sb_addr;
  logic [63:0] capture_sb_wdata;

  ssb_capture u_capture (
    .clk                (clk_capture),
    .rst_n              (capture_rst_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .nco_init           (nco_init),
    .cfg_nco_freq       (cfg_nco_freq),
    .cfg_nco_drift      (cfg_nco_drift),
    .cfg_burst_interval (cfg_burst_interval),
    .capture_start      (capture_start),
    .gap_start          (gap_start),
    .abort              (abort),
    .capture_done       (capture_done),
    .capture_restart    (capture_restart),
    .gap_done           (gap_done),
    .busy               (capture_busy),
    .sample_valid       (sample_valid),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .sample_last        (sample_last),
    .sample_ready       (sample_ready),
    .sb_en              (capture_sb_en),
    .sb_bank            (capture_sb_bank),
    .sb_addr            (capture_sb_addr),
    .sb_wdata           (capture_sb_wdata)
  );

  // PSS correlator
  ssb_pss u_pss (
    .clk          (clk_pss),
    .rst_n        (pss_rst_n),
    .pss_start    (pss_start),
    .track        (track),
    .locked_root  (locked_root),
    .prev_timing  (prev_timing),
    .pss_shift    (pss_shift),
    .abort        (abort),
    .restart      (capture_restart),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_last  (sample_last),
    .sample_ready (sample_ready),
    .pss_done     (pss_done),
    .busy         (pss_busy),
    .cand_count   (cand_count),
    .cand_slot    (cand_slot),
    .cand_timing  (cand_timing),
    .cand_root    (cand_root),
    .cand_freq    (cand_freq),
    .track_timing (track_timing)
  );

  // Symbol buffer, written by the capture and read by the FFT, never both at once
  logic        fft_sb0_en;
  logic [8:0]  fft_sb0_addr;
  logic        fft_sb1_en;
  logic [8:0]  fft_sb1_addr;
  logic        sb0_write;
  logic        sb1_write;
  logic [63:0] sb0_rdata;
  logic [63:0] sb1_rdata;

  assign sb0_write = capture_sb_en & ~capture_sb_bank;
  assign sb1_write = capture_sb_en & capture_sb_bank;
  assign sb_read   = fft_sb0_en | fft_sb1_en;

  ssb_sram_512x64 u_sb0 (
    .clk     (clk),
    .rst_n   (capture_rst_n),
    .scan_en (scan_en),
    .en      (sb0_write | fft_sb0_en),
    .we      (sb0_write),
    .addr    (sb0_write ? capture_sb_addr : fft_sb0_addr),
    .wdata   (capture_sb_wdata),
    .wmask   ({64{1'b1}}),
    .rdata   (sb0_rdata)
  );

  ssb_sram_512x64 u_sb1 (
    .clk     (clk),
    .rst_n   (capture_rst_n),
    .scan_en (scan_en),
    .en      (sb1_write | fft_sb1_en),
    .we      (sb1_write),
    .addr    (sb1_write ? capture_sb_addr : fft_sb1_addr),
    .wdata   (capture_sb_wdata),
    .wmask   ({64{1'b1}}),
    .rdata   (sb1_rdata)
  );

  // FFT and its work banks
  logic        wb1_hold;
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
  logic        lanes_wb1_en;
  logic [7:0]  lanes_wb1_addr;
  logic [63:0] wb1_rdata;

  ssb_fft u_fft (
    .clk        (clk_fft),
    .rst_n      (fft_rst_n),
    .fft_start  (fft_start),
    .fft_timing (fft_timing),
    .fft_freq   (fft_freq),
    .fft_offset (fft_offset),
    .fft_kind   (fft_kind),
    .fft_nu     (fft_nu),
    .abort      (abort),
    .wb1_hold   (wb1_hold),
    .sb_free    (),
    .fft_done   (fft_done),
    .busy       (fft_busy),
    .sb0_en     (fft_sb0_en),
    .sb0_addr   (fft_sb0_addr),
    .sb0_rdata  (sb0_rdata),
    .sb1_en     (fft_sb1_en),
    .sb1_addr   (fft_sb1_addr),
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

  ssb_sram_256x64 u_wb0 (
    .clk     (clk_fft),
    .rst_n   (fft_rst_n),
    .scan_en (scan_en),
    .en      (wb0_en),
    .we      (wb0_we),
    .addr    (wb0_addr),
    .wdata   (wb0_wdata),
    .wmask   (wb0_wmask),
    .rdata   (wb0_rdata)
  );

  // WB1 belongs to the lanes while they hold it
  ssb_sram_256x64 u_wb1 (
    .clk     (clk_fft),
    .rst_n   (fft_rst_n),
    .scan_en (scan_en),
    .en      (wb1_hold ? lanes_wb1_en : fft_wb1_en),
    .we      (~wb1_hold & fft_wb1_we),
    .addr    (wb1_hold ? lanes_wb1_addr : fft_wb1_addr),
    .wdata   (fft_wb1_wdata),
    .wmask   (fft_wb1_wmask),
    .rdata   (wb1_rdata)
  );

  // Hypothesis lanes
  logic        res_valid;
  logic [8:0]  res_index;
  logic [24:0] res_i;
  logic [24:0] res_q;
  logic        res_ready;

  ssb_lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk         (clk_lanes),
    .rst_n       (lanes_rst_n),
    .abort       (abort),
    .lanes_start (lanes_start),
    .lanes_kind  (lanes_kind),
    .root        (lanes_root),
    .cell_id     (cell_id),
    .lmax8       (lmax8),
    .wb1_en      (lanes_wb1_en),
    .wb1_addr    (lanes_wb1_addr),
    .wb1_rdata   (wb1_rdata),
    .wb1_hold    (wb1_hold),
    .res_valid   (res_valid),
    .res_index   (res_index),
    .res_i       (res_i),
    .res_q       (res_q),
    .res_ready   (res_ready),
    .lanes_done  (lanes_done),
    .busy        (lanes_busy)
  );

  // Metric combiner and banks
  logic        mb0_en;
  logic        mb0_we;
  logic [8:0]  mb0_addr;
  logic [63:0] mb0_wdata;
  logic [63:0] mb0_wmask;
  logic [63:0] mb0_rdata;
  logic        mb1_en;
  logic        mb1_we;
  logic [8:0]  mb1_addr;
  logic [63:0] mb1_wdata;
  logic [63:0] mb1_wmask;
  logic [63:0] mb1_rdata;
  logic        mb2_en;
  logic        mb2_we;
  logic [8:0]  mb2_addr;
  logic [63:0] mb2_wdata;
  logic [63:0] mb2_wmask;
  logic [63:0] mb2_rdata;
  logic        mb3_en;
  logic        mb3_we;
  logic [8:0]  mb3_addr;
  logic [63:0] mb3_wdata;
  logic [63:0] mb3_wmask;
  logic [63:0] mb3_rdata;
  logic        mw_a_valid;
  logic [11:0] mw_a_index;
  logic [31:0] mw_a_i;
  logic [31:0] mw_a_q;
  logic        mw_b_valid;
  logic [11:0] mw_b_index;
  logic [31:0] mw_b_i;
  logic [31:0] mw_b_q;

  assign metric_write = mw_a_valid | mw_b_valid;

  ssb_combiner u_comb (
    .clk        (clk_comb),
    .rst_n      (comb_rst_n),
    .abort      (abort),
    .comb_add   (comb_add),
    .comb_write (comb_write),
    .burst      (burst),
    .lead_drift (lead_drift),
    .res_valid  (res_valid),
    .res_index  (res_index),
    .res_i      (res_i),
    .res_q      (res_q),
    .res_dmrs   (res_dmrs),
    .res_ready  (res_ready),
    .mb0_en     (mb0_en),
    .mb0_we     (mb0_we),
    .mb0_addr   (mb0_addr),
    .mb0_wdata  (mb0_wdata),
    .mb0_wmask  (mb0_wmask),
    .mb0_rdata  (mb0_rdata),
    .mb1_en     (mb1_en),
    .mb1_we     (mb1_we),
    .mb1_addr   (mb1_addr),
    .mb1_wdata  (mb1_wdata),
    .mb1_wmask  (mb1_wmask),
    .mb1_rdata  (mb1_rdata),
    .mb2_en     (mb2_en),
    .mb2_we     (mb2_we),
    .mb2_addr   (mb2_addr),
    .mb2_wdata  (mb2_wdata),
    .mb2_wmask  (mb2_wmask),
    .mb2_rdata  (mb2_rdata),
    .mb3_en     (mb3_en),
    .mb3_we     (mb3_we),
    .mb3_addr   (mb3_addr),
    .mb3_wdata  (mb3_wdata),
    .mb3_wmask  (mb3_wmask),
    .mb3_rdata  (mb3_rdata),
    .mw_a_valid (mw_a_valid),
    .mw_a_index (mw_a_index),
    .mw_a_i     (mw_a_i),
    .mw_a_q     (mw_a_q),
    .mw_b_valid (mw_b_valid),
    .mw_b_index (mw_b_index),
    .mw_b_i     (mw_b_i),
    .mw_b_q     (mw_b_q),
    .busy       (comb_busy)
  );

  ssb_sram_512x64 u_mb0 (
    .clk (clk_comb), .rst_n (comb_rst_n), .scan_en (scan_en), .en (mb0_en), .we (mb0_we),
    .addr (mb0_addr), .wdata (mb0_wdata), .wmask (mb0_wmask), .rdata (mb0_rdata)
  );

  ssb_sram_512x64 u_mb1 (
    .clk (clk_comb), .rst_n (comb_rst_n), .scan_en (scan_en), .en (mb1_en), .we (mb1_we),
    .addr (mb1_addr), .wdata (mb1_wdata), .wmask (mb1_wmask), .rdata (mb1_rdata)
  );

  ssb_sram_512x64 u_mb2 (
    .clk (clk_comb), .rst_n (comb_rst_n), .scan_en (scan_en), .en (mb2_en), .we (mb2_we),
    .addr (mb2_addr), .wdata (mb2_wdata), .wmask (mb2_wmask), .rdata (mb2_rdata)
  );

  ssb_sram_512x64 u_mb3 (
    .clk (clk_comb), .rst_n (comb_rst_n), .scan_en (scan_en), .en (mb3_en), .we (mb3_we),
    .addr (mb3_addr), .wdata (mb3_wdata), .wmask (mb3_wmask), .rdata (mb3_rdata)
  );

  // Ranking and result stream
  logic [63:0] send_fields;

  assign send_fields = {10'd0, send_step, send_final, send_burst, send_freq, send_timing, send_root, 3'd0, send_found, 15'd0};

  ssb_rank u_rank (
    .clk           (clk_rank),
    .rst_n         (rank_rst_n),
    .abort         (abort),
    .rank_clear    (rank_clear),
    .dmrs_clear    (dmrs_clear),
    .rank_enable   (rank_enable),
    .rank_slot     (rank_slot),
    .lmax8         (lmax8),
    .mw_a_valid    (mw_a_valid),
    .mw_a_index    (mw_a_index),
    .mw_a_i        (mw_a_i),
    .mw_a_q        (mw_a_q),
    .mw_b_valid    (mw_b_valid),
    .mw_b_index    (mw_b_index),
    .mw_b_i        (mw_b_i),
    .mw_b_q        (mw_b_q),
    .lead_slot     (lead_slot),
    .lead_h        (lead_h),
    .lead_d        (lead_d),
    .lead_mag      (),
    .dmrs_j        (),
    .dmrs_mag      (),
    .dmrs_step     (dmrs_step),
    .send          (send),
    .send_fields   (send_fields),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .sent          (sent),
    .irq_set       (),
    .busy          (rank_busy)
  );

endmodule
