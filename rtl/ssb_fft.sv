// SSB 256-point FFT

module ssb_fft (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fft_start,
  input  logic [10:0] fft_timing,
  input  logic [15:0] fft_freq,
  input  logic [15:0] fft_offset,
  input  logic [1:0]  fft_kind,
  input  logic [1:0]  fft_nu,
  input  logic        abort,
  input  logic        wb1_hold,
  output logic        sb_free,
  output logic        fft_done,
  output logic        busy,

  output logic        sb0_en,
  output logic [8:0]  sb0_addr,
  input  logic [63:0] sb0_rdata,
  output logic        sb1_en,
  output logic [8:0]  sb1_addr,
  input  logic [63:0] sb1_rdata,

  output logic        wb0_en,
  output logic        wb0_we,
  output logic [7:0]  wb0_addr,
  output logic [63:0] wb0_wdata,
  output logic [63:0] wb0_wmask,
  input  logic [63:0] wb0_rdata,
  output logic        wb1_en,
  output logic        wb1_we,
  output logic [7:0]  wb1_addr,
  output logic [63:0] wb1_wdata,
  output logic [63:0] wb1_wmask,
  input  logic [63:0] wb1_rdata
);

  typedef struct packed {
    logic [2:0] stage;
    logic [6:0] count;
    logic [6:0] twiddle;
    logic [6:0] write_addr;
    logic       bank_swap;
    logic       odd_sample;
    logic       re_a_valid;
    logic [6:0] re_a_index;
    logic       re_b_valid;
    logic [6:0] re_b_index;
  } tag_t;

  typedef enum logic [1:0] {
    SLOT_TWIDDLE,
    SLOT_SAMPLE_A,
    SLOT_SAMPLE_B
  } slot_t;

  // Insert a zero at bit 7 - stage
  function automatic logic [7:0] position_of(input logic [6:0] pair, input logic [2:0] stage);
    logic [2:0] split;
    split = 3'd7 - stage;
    for (int k = 0; k < 8; k++) begin
      if (k < int'(split)) begin
        position_of[k] = pair[k];
      end else if (k == int'(split)) begin
        position_of[k] = 1'b0;
      end else begin
        position_of[k] = pair[k-1];
      end
    end
  endfunction

  // Put count bit 0 at bit 6 - stage so that partner butterflies follow each other
  function automatic logic [6:0] pair_of(input logic [6:0] count, input logic [2:0] stage);
    int split;
    split = 6 - int'(stage);
    for (int k = 0; k < 7; k++) begin
      if (k < split) begin
        pair_of[k] = count[k+1];
      end else if (k == split) begin
        pair_of[k] = count[0];
      end else begin
        pair_of[k] = count[k];
      end
    end
  endfunction

  // Drop bit 6 - stage to address the next stage's pair
  function automatic logic [6:0] next_pair_of(input logic [7:0] position, input logic [2:0] stage);
    int split;
    split = 6 - int'(stage);
    for (int k = 0; k < 7; k++) begin
      if (k < split) begin
        next_pair_of[k] = position[k];
      end else begin
        next_pair_of[k] = position[k+1];
      end
    end
  endfunction

  // Map a bin to its RE, {valid, index}
  function automatic logic [7:0] element_of(input logic [7:0] bin, input logic [1:0] kind, input logic [1:0] nu);
    logic [7:0] carrier;
    logic [6:0] quarter;
    logic       on_comb;
    carrier = bin + 8'd120;
    quarter = {1'b0, carrier[7:2]};
    on_comb = (carrier[1:0] == nu);
    element_of = '0;
    case (kind)
      2'd0: begin
        if (carrier >= 8'd56 && carrier <= 8'd182) begin
          element_of = {1'b1, 7'(carrier - 8'd56)};
        end
      end
      2'd2: begin
        if (on_comb && carrier < 8'd48) begin
          element_of = {1'b1, quarter};
        end else if (on_comb && carrier >= 8'd192 && carrier < 8'd240) begin
          element_of = {1'b1, quarter - 7'd36};
        end
      end
      default: begin
        if (on_comb && carrier < 8'd240) begin
          element_of = {1'b1, quarter};
        end
      end
    endcase
  endfunction

  logic [10:0] timing;
  logic [15:0] step;
  logic [15:0] offset;
  logic [1:0]  kind;
  logic [1:0]  nu;
  logic        phase_init;
  logic [15:0] phase_a;
  logic [15:0] phase_b;
  logic [15:0] phase_delta;

  logic        running;
  logic        issuing;
  logic        bubble;
  logic [1:0]  pace;
  logic [2:0]  stage;
  logic [6:0]  count;
  logic        issue;
  logic        drained;
  logic        empty;

  logic [6:0]  pair;
  logic [7:0]  position;
  logic [7:0]  span_mask;
  logic [10:0] sample;
  logic [8:0]  sample_addr;
  logic [6:0]  bin_low;
  logic [7:0]  element_a;
  logic [7:0]  element_b;
  tag_t        issue_tag;

  logic        request_valid;
  logic        wait_valid;
  logic        data_valid;
  logic        second_valid;
  logic        twiddle_valid;
  logic        input_valid;
  logic        middle_valid;
  logic        output_valid;
  logic        result_valid;
  slot_t       input_slot;
  slot_t       middle_slot;
  slot_t       output_slot;
  slot_t       result_slot;
  tag_t        request_tag;
  tag_t        wait_tag;
  tag_t        data_tag;
  tag_t        input_tag;
  tag_t        middle_tag;
  tag_t        output_tag;
  tag_t        result_tag;

  logic [31:0] rotated_a;

  logic        load_multiplier;
  slot_t       load_slot;
  tag_t        load_tag;
  logic [63:0] load_word;
  logic        load_sample_a;
  logic        load_twiddle;
  logic        load_wb0;
  logic        load_wb1;
  logic [3:0]  pick_sample;
  logic [3:0]  next_pick;
  logic [31:0] picked_sample;
  logic        next_sample_a;
  logic        next_sample_b;
  logic        next_twiddle;
  logic [15:0] phase_ahead;
  logic [15:0] table_phase;
  logic [7:0]  table_offset;
  logic [8:0]  table_mirror;
  logic [10:0] table_near;
  logic [10:0] table_far;
  logic [1:0]  quadrant;
  logic [10:0] near_value;
  logic [10:0] far_value;
  logic signed [11:0] near_signed;
  logic signed [11:0] far_signed;
  logic signed [11:0] table_cos;
  logic signed [11:0] table_sin;
  logic signed [15:0] out_a_i;
  logic signed [15:0] out_a_q;
  logic signed [15:0] out_b_i;
  logic signed [15:0] out_b_q;
  logic [31:0] out_a;
  logic [31:0] out_b;
  logic        butterfly_out;

  logic [31:0] hold_a;
  logic [31:0] hold_b;
  logic        pending_valid;
  logic        pending_bank;
  logic [7:0]  pending_addr;
  logic [63:0] pending_data;
  logic [63:0] pending_mask;
  logic        write_valid;
  logic        write_bank;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        pending_set;
  logic [7:0]  pending_set_addr;
  logic [63:0] pending_set_data;
  logic [63:0] pending_set_mask;
  logic        read_wb0;
  logic        read_wb1;
  logic        write_wb0;
  logic        write_wb1;
  logic        unused_bits;

  // Transform parameters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing <= '0;
      step   <= '0;
      offset <= '0;
      kind   <= '0;
      nu     <= '0;
    end else if (fft_start && !busy) begin
      timing <= fft_timing;
      step   <= {fft_freq[15], fft_freq[15:1]};
      offset <= fft_offset;
      kind   <= fft_kind;
      nu     <= fft_nu;
    end
  end

  // Rotator phases, step * sample index plus the offset
  assign phase_delta = data_tag.count[0] ? 16'(step - (step << 6)) : 16'(step << 6);
  assign phase_b = phase_a + 16'(step << 7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_init <= 1'b0;
      phase_a    <= '0;
    end else begin
      phase_init <= fft_start && !busy && !abort;
      if (phase_init) begin
        phase_a <= 16'(step * {5'b0, timing}) + offset;
      end else if (second_valid) begin
        phase_a <= phase_a + phase_delta;
      end
    end
  end

  // A stage may start while the last pending word is still to be written, because its
  // first read reaches the bank one cycle after that write
  assign drained = !(request_valid || wait_valid || data_valid || second_valid ||
                     input_valid || middle_valid || output_valid || result_valid);
  assign empty   = drained && !pending_valid;

  // Stage 0 issues every third cycle, because its butterfly takes the shared multiplier
  // for two rotations and one twiddle
  assign issue = running && issuing && !bubble && (stage != 3'd0 || pace == 2'd0);

  // Stage sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      issuing  <= 1'b0;
      bubble   <= 1'b0;
      pace     <= '0;
      stage    <= '0;
      count    <= '0;
      fft_done <= 1'b0;
    end else if (abort) begin
      running  <= 1'b0;
      issuing  <= 1'b0;
      bubble   <= 1'b0;
      pace     <= '0;
      fft_done <= 1'b0;
    end else begin
      fft_done <= 1'b0;
      bubble   <= issue && element_a[7] && element_b[7];
      pace     <= (pace == 2'd2 || !issuing) ? 2'd0 : pace + 2'd1;
      if (fft_start && !busy) begin
        running <= 1'b1;
        issuing <= 1'b1;
        stage   <= '0;
        count   <= '0;
      end else if (issue) begin
        count <= count + 7'd1;
        if (count == 7'd127) begin
          issuing <= 1'b0;
        end
      end else if (running && !issuing && stage == 3'd7) begin
        if (empty) begin
          running  <= 1'b0;
          fft_done <= 1'b1;
        end
      end else if (running && !issuing && drained) begin
        if (!wb1_hold) begin
          issuing <= 1'b1;
          stage   <= stage + 3'd1;
          count   <= '0;
        end
      end
    end
  end

  // Hold busy through the done pulse so that the unit clock gate stays open to clear it
  assign busy = running || fft_done;

  // Butterfly addressing
  assign pair      = pair_of(count, stage);
  assign position  = position_of(pair, stage);
  assign span_mask = (8'd128 >> stage) - 8'd1;

  // Stage 0 takes samples t + i and t + i + 128, which always sit in different banks
  assign sample      = timing + {3'b0, position};
  assign sample_addr = {sample[10:8], sample[6:1]};

  // Last stage REs
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      bin_low[k] = count[6-k];
    end
  end

  assign element_a = (stage == 3'd7) ? element_of({1'b0, bin_low}, kind, nu) : 8'd0;
  assign element_b = (stage == 3'd7) ? element_of({1'b1, bin_low}, kind, nu) : 8'd0;

  always_comb begin
    issue_tag            = '0;
    issue_tag.stage      = stage;
    issue_tag.count      = count;
    issue_tag.twiddle    = 7'((position & span_mask) << stage);
    issue_tag.write_addr = next_pair_of(position, stage);
    issue_tag.bank_swap  = sample[7];
    issue_tag.odd_sample = sample[0];
    issue_tag.re_a_valid = element_a[7];
    issue_tag.re_a_index = element_a[6:0];
    issue_tag.re_b_valid = element_b[7];
    issue_tag.re_b_index = element_b[6:0];
  end

  // Symbol buffer reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb0_en   <= 1'b0;
      sb1_en   <= 1'b0;
      sb0_addr <= '0;
      sb1_addr <= '0;
    end else begin
      sb0_en <= issue && (stage == 3'd0) && !abort;
      sb1_en <= issue && (stage == 3'd0) && !abort;
      if (issue && stage == 3'd0) begin
        sb0_addr <= sample[7] ? {sample_addr[8:6] + 3'd1, sample_addr[5:0]} : sample_addr;
        sb1_addr <= sample_addr;
      end
    end
  end

  // Tag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      wait_valid    <= 1'b0;
      data_valid    <= 1'b0;
      second_valid  <= 1'b0;
      input_valid   <= 1'b0;
      middle_valid  <= 1'b0;
      output_valid  <= 1'b0;
      result_valid  <= 1'b0;
    end else if (abort) begin
      request_valid <= 1'b0;
      wait_valid    <= 1'b0;
      data_valid    <= 1'b0;
      second_valid  <= 1'b0;
      input_valid   <= 1'b0;
      middle_valid  <= 1'b0;
      output_valid  <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      request_valid <= issue;
      wait_valid    <= request_valid;
      data_valid    <= wait_valid;
      second_valid  <= data_valid && (data_tag.stage == 3'd0);
      input_valid   <= load_multiplier;
      middle_valid  <= input_valid;
      output_valid  <= middle_valid;
      result_valid  <= output_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_tag <= '0;
      wait_tag    <= '0;
      data_tag    <= '0;
      input_tag   <= '0;
      middle_tag  <= '0;
      output_tag  <= '0;
      result_tag  <= '0;
      input_slot  <= SLOT_TWIDDLE;
      middle_slot <= SLOT_TWIDDLE;
      output_slot <= SLOT_TWIDDLE;
      result_slot <= SLOT_TWIDDLE;
    end else begin
      if (issue) begin
        request_tag <= issue_tag;
      end
      if (request_valid) begin
        wait_tag <= request_tag;
      end
      if (wait_valid) begin
        data_tag <= wait_tag;
      end
      if (load_multiplier) begin
        input_tag  <= load_tag;
        input_slot <= load_slot;
      end
      if (input_valid) begin
        middle_tag  <= input_tag;
        middle_slot <= input_slot;
      end
      if (middle_valid) begin
        output_tag  <= middle_tag;
        output_slot <= middle_slot;
      end
      if (output_valid) begin
        result_tag  <= output_tag;
        result_slot <= output_slot;
      end
    end
  end

  // Next multiplier slot, in the priority order of the slots below
  assign next_sample_a = wait_valid && (wait_tag.stage == 3'd0);
  assign next_sample_b = data_valid && (data_tag.stage == 3'd0);
  assign next_twiddle  = output_valid && (output_slot == SLOT_SAMPLE_B);

  // Register the slot and word selects a cycle ahead, because the word select does not
  // fit in the load cycle behind the tag decode. The selects keep the priority of the
  // slots below, so exactly one word reaches the butterfly.
  always_comb begin
    next_pick = '0;
    if (next_sample_a) begin
      next_pick[{wait_tag.bank_swap, wait_tag.odd_sample}] = 1'b1;
    end else if (next_sample_b) begin
      next_pick[{!data_tag.bank_swap, data_tag.odd_sample}] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_sample_a <= 1'b0;
      load_twiddle  <= 1'b0;
      load_wb0      <= 1'b0;
      load_wb1      <= 1'b0;
      pick_sample   <= '0;
    end else begin
      load_sample_a <= next_sample_a && !abort;
      load_twiddle  <= next_twiddle && !next_sample_a && !next_sample_b && !abort;
      load_wb0      <= wait_valid && (wait_tag.stage != 3'd0) && wait_tag.stage[0] &&
                       !next_sample_b && !next_twiddle && !abort;
      load_wb1      <= wait_valid && (wait_tag.stage != 3'd0) && !wait_tag.stage[0] &&
                       !next_sample_b && !next_twiddle && !abort;
      pick_sample   <= abort ? 4'd0 : next_pick;
    end
  end

  // Select the table phase two cycles ahead of the load and register the raw table
  // values a cycle ahead, because the lookup and the quadrant fold do not fit in one
  // cycle. The first sample phase is taken before phase_a steps, so the step of a
  // second sample leaving in the same cycle is added here.
  assign phase_ahead = second_valid ? phase_a + phase_delta : phase_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_phase <= '0;
    end else if (request_valid && request_tag.stage == 3'd0) begin
      table_phase <= phase_ahead;
    end else if (wait_valid && wait_tag.stage == 3'd0) begin
      table_phase <= phase_b;
    end else if (middle_valid && middle_slot == SLOT_SAMPLE_B) begin
      table_phase <= {1'b0, middle_tag.twiddle, 8'h00};
    end else if (request_valid) begin
      table_phase <= {1'b0, request_tag.twiddle, 8'h00};
    end
  end

  // Quarter-wave lookup
  assign table_offset = table_phase[13:6];
  assign table_mirror = 9'd256 - {1'b0, table_offset};

  ssb_sine_table u_near (
    .index ({1'b0, table_offset}),
    .value (near_value)
  );

  ssb_sine_table u_far (
    .index (table_mirror),
    .value (far_value)
  );

  // Hold the raw values for the load cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_near <= '0;
      table_far  <= '0;
      quadrant   <= '0;
    end else if (wait_valid || next_sample_b || next_twiddle) begin
      table_near <= near_value;
      table_far  <= far_value;
      quadrant   <= table_phase[15:14];
    end
  end

  // Fold the quarter wave into the four quadrants
  assign near_signed = {1'b0, table_near};
  assign far_signed  = {1'b0, table_far};

  always_comb begin
    case (quadrant)
      2'd0: begin
        table_sin = near_signed;
        table_cos = far_signed;
      end
      2'd1: begin
        table_sin = far_signed;
        table_cos = -near_signed;
      end
      2'd2: begin
        table_sin = -near_signed;
        table_cos = -far_signed;
      end
      default: begin
        table_sin = -far_signed;
        table_cos = near_signed;
      end
    endcase
  end

  // Multiplier slots
  assign picked_sample = ({32{pick_sample[0]}} & sb0_rdata[31:0]) | ({32{pick_sample[1]}} & sb0_rdata[63:32]) |
                         ({32{pick_sample[2]}} & sb1_rdata[31:0]) | ({32{pick_sample[3]}} & sb1_rdata[63:32]);

  always_comb begin
    load_multiplier = data_valid || second_valid || twiddle_valid;
    load_slot       = SLOT_TWIDDLE;
    load_tag        = data_tag;
    load_word       = ({64{load_wb0}} & wb0_rdata) | ({64{load_wb1}} & wb1_rdata) |
                      ({64{load_twiddle}} & {out_b, rotated_a}) | {32'h0, picked_sample};
    if (load_sample_a) begin
      load_slot = SLOT_SAMPLE_A;
    end else if (second_valid) begin
      load_slot = SLOT_SAMPLE_B;
    end else if (twiddle_valid) begin
      load_tag = result_tag;
    end
  end

  ssb_fft_butterfly u_butterfly (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (load_multiplier),
    .in_rotate (load_slot != SLOT_TWIDDLE),
    .a_i       (load_word[15:0]),
    .a_q       (load_word[31:16]),
    .b_i       (load_word[47:32]),
    .b_q       (load_word[63:48]),
    .cosine    (table_cos),
    .sine      (table_sin),
    .out_a_i   (out_a_i),
    .out_a_q   (out_a_q),
    .out_b_i   (out_b_i),
    .out_b_q   (out_b_q)
  );

  assign out_a = {out_a_q, out_a_i};
  assign out_b = {out_b_q, out_b_i};
  assign butterfly_out = result_valid && (result_slot == SLOT_TWIDDLE);

  // Give a stage 0 twiddle the free third slot as the rotated second sample leaves
  assign twiddle_valid = result_valid && (result_slot == SLOT_SAMPLE_B);

  // Rotated first sample of a stage 0 pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_a <= '0;
    end else if (result_valid && result_slot == SLOT_SAMPLE_A) begin
      rotated_a <= out_b;
    end
  end

  // Reorder and RE packing
  always_comb begin
    write_valid      = 1'b0;
    write_bank       = 1'b0;
    write_addr       = '0;
    write_data       = '0;
    write_mask       = '1;
    pending_set      = 1'b0;
    pending_set_addr = '0;
    pending_set_data = '0;
    pending_set_mask = '1;
    if (pending_valid) begin
      write_valid = 1'b1;
      write_bank  = pending_bank;
      write_addr  = pending_addr;
      write_data  = pending_data;
      write_mask  = pending_mask;
    end else if (butterfly_out && result_tag.stage != 3'd7) begin
      if (result_tag.count[0]) begin
        write_valid      = 1'b1;
        write_bank       = result_tag.stage[0];
        write_addr       = {1'b0, result_tag.write_addr};
        write_data       = {out_a, hold_a};
        pending_set      = 1'b1;
        pending_set_addr = {1'b0, result_tag.write_addr} + (8'd64 >> result_tag.stage);
        pending_set_data = {out_b, hold_b};
      end
    end else if (butterfly_out) begin
      write_bank = 1'b1;
      if (result_tag.re_a_valid) begin
        write_valid = 1'b1;
        write_addr  = {2'b10, result_tag.re_a_index[6:1]};
        write_data  = {out_a, out_a};
        write_mask  = result_tag.re_a_index[0] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};
        if (result_tag.re_b_valid) begin
          pending_set      = 1'b1;
          pending_set_addr = {2'b10, result_tag.re_b_index[6:1]};
          pending_set_data = {out_b, out_b};
          pending_set_mask = result_tag.re_b_index[0] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};
        end
      end else if (result_tag.re_b_valid) begin
        write_valid = 1'b1;
        write_addr  = {2'b10, result_tag.re_b_index[6:1]};
        write_data  = {out_b, out_b};
        write_mask  = result_tag.re_b_index[0] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_a        <= '0;
      hold_b        <= '0;
      pending_valid <= 1'b0;
      pending_bank  <= 1'b0;
      pending_addr  <= '0;
      pending_data  <= '0;
      pending_mask  <= '0;
    end else begin
      if (butterfly_out && result_tag.stage != 3'd7 && !result_tag.count[0]) begin
        hold_a <= out_a;
        hold_b <= out_b;
      end
      pending_valid <= pending_set && !abort;
      if (pending_set) begin
        pending_bank <= write_bank;
        pending_addr <= pending_set_addr;
        pending_data <= pending_set_data;
        pending_mask <= pending_set_mask;
      end
    end
  end

  // Work bank ports
  assign read_wb0  = issue && (stage != 3'd0) && stage[0];
  assign read_wb1  = issue && (stage != 3'd0) && !stage[0];
  assign write_wb0 = write_valid && !write_bank;
  assign write_wb1 = write_valid && write_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb0_en    <= 1'b0;
      wb0_we    <= 1'b0;
      wb0_addr  <= '0;
      wb0_wdata <= '0;
      wb0_wmask <= '0;
    end else begin
      wb0_en <= (read_wb0 || write_wb0) && !abort;
      if (read_wb0) begin
        wb0_we   <= 1'b0;
        wb0_addr <= {1'b0, pair};
      end else if (write_wb0) begin
        wb0_we    <= 1'b1;
        wb0_addr  <= write_addr;
        wb0_wdata <= write_data;
        wb0_wmask <= write_mask;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb1_en    <= 1'b0;
      wb1_we    <= 1'b0;
      wb1_addr  <= '0;
      wb1_wdata <= '0;
      wb1_wmask <= '0;
    end else begin
      wb1_en <= (read_wb1 || write_wb1) && !abort;
      if (read_wb1) begin
        wb1_we   <= 1'b0;
        wb1_addr <= {1'b0, pair};
      end else if (write_wb1) begin
        wb1_we    <= 1'b1;
        wb1_addr  <= write_addr;
        wb1_wdata <= write_data;
        wb1_wmask <= write_mask;
      end
    end
  end

  assign unused_bits = ^{fft_freq[0], table_phase[5:0], result_tag.bank_swap, result_tag.odd_sample};

  // Free the symbol buffer once the last stage-0 word is captured
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_free <= 1'b0;
    end else begin
      sb_free <= second_valid && (data_tag.count == 7'd127) && !abort;
    end
  end

endmodule
