// SRAM wrapper and sine table testbench

`timescale 1ns/1ps

module tb_wrappers;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;
  logic [63:0] rdata;

  logic [63:0] shadow [0:511];
  logic [63:0] expected_data;
  logic        expected_valid;
  logic [63:0] held;
  int          errors = 0;
  int          reads = 0;

  logic [15:0]        phase;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  always #4.255 clk = ~clk;

  ssb_sram_512x64 u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .en      (en),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .wmask   (wmask),
    .rdata   (rdata)
  );

  ssb_sincos u_sincos (
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  function automatic int quarter(input int k);
    quarter = $rtoi($floor(2047.0 * $sin(2.0 * 3.14159265358979323846 * k / 1024.0) + 0.5));
  endfunction

  function automatic int reference_sine(input int index);
    int q;
    int k;
    q = index / 256;
    k = index % 256;
    case (q)
      0: reference_sine = quarter(k);
      1: reference_sine = quarter(256 - k);
      2: reference_sine = -quarter(k);
      default: reference_sine = -quarter(256 - k);
    endcase
  endfunction

  initial begin
    // Check every table index with random low phase bits
    $display("sincos: checking 1024 phases");
    for (int i = 0; i < 1024; i++) begin
      phase = {i[9:0], 6'($urandom)};
      #1;
      if (sine !== 12'(reference_sine(i)) || cosine !== 12'(reference_sine((i + 256) % 1024))) begin
        errors++;
        if (errors < 10) $display("sincos mismatch at %0d: sin %0d cos %0d", i, sine, cosine);
      end
    end

    // Fill the macro with known data
    $display("sram: writing 512 words");
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int a = 0; a < 512; a++) begin
      shadow[a] = {$urandom, $urandom};
      en    <= 1'b1;
      we    <= 1'b1;
      addr  <= 9'(a);
      wdata <= shadow[a];
      wmask <= '1;
      @(posedge clk);
    end
    en <= 1'b0;
    expected_valid = 1'b0;
    held = 'x;

    // Mix masked writes, reads and idle cycles
    $display("sram: random traffic");
    for (int n = 0; n < 4000; n++) begin
      int choice;
      logic [8:0] a;
      choice = $urandom_range(0, 2);
      a = 9'($urandom);
      en    <= (choice != 0);
      we    <= (choice == 2);
      addr  <= a;
      wdata <= {$urandom, $urandom};
      wmask <= {$urandom, $urandom};
      @(posedge clk);

      // Expect the read of the previous request, two cycles after it was presented
      #0.1;
      if (expected_valid) begin
        held = expected_data;
        reads++;
      end
      if (held !== 'x) begin
        if (rdata !== held) begin
          errors++;
          if (errors < 10) $display("sram mismatch at step %0d: %h expected %h", n, rdata, held);
        end
      end
      expected_valid = en && !we;
      expected_data  = shadow[addr];
      if (en && we) shadow[addr] = (shadow[addr] & ~wmask) | (wdata & wmask);
    end

    $display("sram: %0d reads checked", reads);
    if (errors == 0) $display("PASS tb_wrappers");
    else $display("FAIL tb_wrappers: %0d errors", errors);
    $finish;
  end

endmodule
