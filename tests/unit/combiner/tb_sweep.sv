// Lanes, combiner and ranking testbench

`timescale 1ns/1ps

module tb_sweep #(
  parameter int LANES = 24
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lanes_start = 1'b0;
  logic [1:0]  lanes_kind = '0;
  logic [1:0]  root = '0;
  logic [9:0]  cell_id = '0;
  logic        lmax8 = 1'b0;
  logic        comb_add = 1'b0;
  logic        comb_write = 1'b1;
  logic [1:0]  burst = '0;
  logic [2:0]  lead_drift = '0;
  logic        res_dmrs = 1'b0;
  logic        rank_clear = 1'b0;
  logic        dmrs_clear = 1'b0;
  logic        rank_enable = 1'b0;
  logic [3:0]  rank_slot = '0;
  logic        send = 1'b0;
  logic [63:0] send_fields = '0;
  logic        m_axis_tready = 1'b0;

  logic        wb1_en;
  logic [7:0]  wb1_addr;
  logic [63:0] wb1_rdata;
  logic        wb1_hold;
  logic        res_valid;
  logic [8:0]  res_index;
  logic [24:0] res_i;
  logic [24:0] res_q;
  logic        res_ready;
  logic        lanes_done;
  logic        lanes_busy;
  logic        mb_en    [4];
  logic        mb_we    [4];
  logic [8:0]  mb_addr  [4];
  logic [63:0] mb_wdata [4];
  logic [63:0] mb_wmask [4];
  logic [63:0] mb_rdata [4];
  logic        mw_a_valid;
  logic [11:0] mw_a_index;
  logic [31:0] mw_a_i;
  logic [31:0] mw_a_q;
  logic        mw_b_valid;
  logic [11:0] mw_b_index;
  logic [31:0] mw_b_i;
  logic [31:0] mw_b_q;
  logic        comb_busy;
  logic [3:0]  lead_slot;
  logic [8:0]  lead_h;
  logic [2:0]  lead_d;
  logic [31:0] lead_mag;
  logic [3:0]  dmrs_j;
  logic [31:0] dmrs_mag;
  logic [2:0]  dmrs_step;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        sent;
  logic        irq_set;
  logic        rank_busy;

  logic [63:0] wb1 [256];
  logic [63:0] words [2048];
  logic [31:0] settings [8];
  logic [63:0] banks [4][512];
  logic [63:0] initial_words [2048];
  logic [63:0] wb1_read;
  logic        wb1_pending;
  logic [63:0] bank_read [4];
  logic        bank_pending [4];
  int          read_cycle [4][512];
  int          read_parity = -1;
  int          cycle = 0;
  int          errors = 0;
  int          first_write = -1;
  int          last_write = -1;
  int          output_file;
  int          start_cycle;
  logic [63:0] held_data;
  logic        held_valid = 1'b0;
  int          beats = 0;
  string       path;

  always #4.255 clk = ~clk;

  ssb_lane_array #(
    .LANES (LANES)
  ) u_lanes (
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
    .busy        (lanes_busy)
  );

  ssb_combiner u_comb (
    .clk        (clk),
    .rst_n      (rst_n),
    .abort      (1'b0),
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
    .mb0_en     (mb_en[0]),
    .mb0_we     (mb_we[0]),
    .mb0_addr   (mb_addr[0]),
    .mb0_wdata  (mb_wdata[0]),
    .mb0_wmask  (mb_wmask[0]),
    .mb0_rdata  (mb_rdata[0]),
    .mb1_en     (mb_en[1]),
    .mb1_we     (mb_we[1]),
    .mb1_addr   (mb_addr[1]),
    .mb1_wdata  (mb_wdata[1]),
    .mb1_wmask  (mb_wmask[1]),
    .mb1_rdata  (mb_rdata[1]),
    .mb2_en     (mb_en[2]),
    .mb2_we     (mb_we[2]),
    .mb2_addr   (mb_addr[2]),
    .mb2_wdata  (mb_wdata[2]),
    .mb2_wmask  (mb_wmask[2]),
    .mb2_rdata  (mb_rdata[2]),
    .mb3_en     (mb_en[3]),
    .mb3_we     (mb_we[3]),
    .mb3_addr   (mb_addr[3]),
    .mb3_wdata  (mb_wdata[3]),
    .mb3_wmask  (mb_wmask[3]),
    .mb3_rdata  (mb_rdata[3]),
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

  ssb_rank u_rank (
    .clk           (clk),
    .rst_n         (rst_n),
    .abort         (1'b0),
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
    .lead_mag      (lead_mag),
    .dmrs_j        (dmrs_j),
    .dmrs_mag      (dmrs_mag),
    .dmrs_step     (dmrs_step),
    .send          (send),
    .send_fields   (send_fields),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .sent          (sent),
    .irq_set       (irq_set),
    .busy          (rank_busy)
  );

  // Model WB1 and the metric banks with the wrappers' two-cycle read
  always_ff @(posedge clk) begin
    cycle       <= cycle + 1;
    wb1_pending <= wb1_en;
    if (wb1_en) begin
      wb1_read <= wb1[wb1_addr];
    end
    if (wb1_pending) begin
      wb1_rdata <= wb1_read;
    end
    for (int bank = 0; bank < 4; bank++) begin
      bank_pending[bank] <= mb_en[bank] && !mb_we[bank];
      if (mb_en[bank] && mb_we[bank]) begin
        banks[bank][mb_addr[bank]] <= (banks[bank][mb_addr[bank]] & ~mb_wmask[bank]) | (mb_wdata[bank] & mb_wmask[bank]);
      end else if (mb_en[bank]) begin
        bank_read[bank] <= banks[bank][mb_addr[bank]];
      end
      if (bank_pending[bank]) begin
        mb_rdata[bank] <= bank_read[bank];
      end
    end
  end

  // Check the bank slots and the write-back delay
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (mb_en[bank] && !mb_we[bank]) begin
        read_cycle[bank][mb_addr[bank]] <= cycle;
        if (read_parity < 0) begin
          read_parity <= (cycle + bank) % 2;
        end else if ((cycle + bank) % 2 != read_parity) begin
          $display("FAIL tb_sweep: MB%0d read on the wrong cycle parity at %0d", bank, cycle);
          errors <= errors + 1;
        end
      end
      if (mb_en[bank] && mb_we[bank] && !comb_write) begin
        $display("FAIL tb_sweep: MB%0d word %0d written in a trial pass", bank, mb_addr[bank]);
        errors <= errors + 1;
      end
      if (mb_en[bank] && mb_we[bank] && comb_add) begin
        if (cycle - read_cycle[bank][mb_addr[bank]] > 7 || (cycle - read_cycle[bank][mb_addr[bank]]) % 2 != 1) begin
          $display("FAIL tb_sweep: MB%0d word %0d written %0d cycles after its read", bank, mb_addr[bank],
                   cycle - read_cycle[bank][mb_addr[bank]]);
          errors <= errors + 1;
        end
      end
    end
    if (wb1_en && !wb1_hold) begin
      $display("FAIL tb_sweep: WB1 read without wb1_hold at %0d", cycle);
      errors <= errors + 1;
    end
    if (mw_a_valid || mw_b_valid) begin
      if (first_write < 0) begin
        first_write <= cycle;
      end
      last_write <= cycle;
    end
  end

  // Check the result stream and take its beats with stalls
  always_ff @(posedge clk) begin
    m_axis_tready <= ($urandom_range(0, 2) == 0);
    if (held_valid && (!m_axis_tvalid || m_axis_tdata != held_data)) begin
      $display("FAIL tb_sweep: result beat changed before it moved at %0d", cycle);
      errors <= errors + 1;
    end
    held_valid <= m_axis_tvalid && !m_axis_tready;
    held_data  <= m_axis_tdata;
    if (m_axis_tvalid && m_axis_tready) begin
      $fwrite(output_file, "beat %0d %016x %0d\n", beats, m_axis_tdata, m_axis_tlast);
      beats <= beats + 1;
    end
  end

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic lanes_command(input logic [1:0] kind, input int word_set);
    for (int n = 0; n < 64; n++) begin
      wb1[128 + n] = words[64 * word_set + n];
    end
    @(negedge clk);
    lanes_kind  = kind;
    lanes_start = 1'b1;
    @(negedge clk);
    lanes_start = 1'b0;
    while (!lanes_done) begin
      @(negedge clk);
      if (cycle - start_cycle > 50000) begin
        $display("FAIL tb_sweep: lanes command %0d did not finish", kind);
        $finish;
      end
    end
  endtask

  task automatic wait_idle();
    @(negedge clk);
    while (comb_busy || lanes_busy || rank_busy) begin
      @(negedge clk);
    end
  endtask

  task automatic sweep(input int word_set, input logic add, input logic [1:0] burst_number);
    comb_add    = add;
    burst       = burst_number;
    res_dmrs    = 1'b0;
    rank_enable = 1'b1;
    pulse(rank_clear);
    first_write = -1;
    start_cycle = cycle + 1;
    lanes_command(2'd0, word_set);
    wait_idle();
    $display("sweep %0d: %0d cycles from lanes_start to the last write-back, %0d from first to last write-back",
             word_set, last_write - start_cycle + 1, last_write - first_write + 1);
    $fwrite(output_file, "cycles %0d %0d %0d\n", word_set, last_write - start_cycle + 1, last_write - first_write + 1);
    $fwrite(output_file, "lead %0d %0d %0d %0d\n", lead_slot, lead_h, lead_d, lead_mag);
  endtask

  initial begin
    if (!$value$plusargs("data=%s", path)) begin
      $display("FAIL tb_sweep: no +data folder");
      $finish;
    end
    $readmemh({path, "/settings.hex"}, settings);
    $readmemh({path, "/words.hex"}, words);
    $readmemh({path, "/banks.hex"}, initial_words);
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 512; word++) begin
        banks[bank][word] = initial_words[512 * bank + word];
      end
    end
    output_file = $fopen({path, "/results.txt"}, "w");
    root      = settings[0][1:0];
    cell_id   = settings[1][9:0];
    lmax8     = settings[2][0];
    rank_slot = settings[3][3:0];
    $display("LANES %0d root %0d cell %0d lmax8 %0d", LANES, root, cell_id, lmax8);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Detect sweep, then a track sweep
    sweep(0, 1'b0, 2'd0);
    sweep(1, 1'b1, settings[4][1:0]);

    // DMRS trial passes of the track burst, turned by the leading drift bin, which write no metric
    lead_drift  = lead_d;
    comb_add    = 1'b0;
    comb_write  = 1'b0;
    res_dmrs    = 1'b1;
    rank_enable = 1'b0;
    pulse(dmrs_clear);
    for (int step = 0; step < 8; step++) begin
      rank_slot = 4'(step);
      lanes_command(2'd1, 5 + 3 * step);
      lanes_command(2'd2, 6 + 3 * step);
      lanes_command(2'd3, 7 + 3 * step);
      wait_idle();
    end
    $display("trial passes done, step %0d", dmrs_step);
    $fwrite(output_file, "step %0d\n", dmrs_step);

    // DMRS pass at the chosen step
    rank_slot  = {1'b0, dmrs_step};
    comb_add   = settings[5][0];
    comb_write = 1'b1;
    pulse(dmrs_clear);
    lanes_command(2'd1, 2);
    lanes_command(2'd2, 3);
    lanes_command(2'd3, 4);
    wait_idle();
    $fwrite(output_file, "dmrs %0d %0d\n", dmrs_j, dmrs_mag);

    // Send the packet
    send_fields = settings[6] << 32 | settings[7] | 64'(dmrs_step) << 51;
    pulse(send);
    while (!sent) begin
      @(negedge clk);
    end
    $fwrite(output_file, "irq %0d\n", irq_set);
    wait_idle();

    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 508; word++) begin
        $fwrite(output_file, "bank %0d %0d %016x\n", bank, word, banks[bank][word]);
      end
    end
    $fclose(output_file);
    $display("beats %0d, protocol errors %0d", beats, errors);
    if (errors != 0) begin
      $display("FAIL tb_sweep: protocol");
    end
    $finish;
  end

endmodule
