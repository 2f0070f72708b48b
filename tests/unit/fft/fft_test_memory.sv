// Behavioural single-port SRAM

module fft_test_memory #(
  parameter int ADDR = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            en,
  input  logic            we,
  input  logic [ADDR-1:0] addr,
  input  logic [63:0]     wdata,
  input  logic [63:0]     wmask,
  output logic [63:0]     rdata
);

  logic [63:0] mem [0:(1 << ADDR) - 1];
  logic [63:0] macro_out;
  logic        read_pending;

  // Match the wrapper: data two cycles after the request, held until the next read
  always_ff @(posedge clk) begin
    if (en && we) begin
      mem[addr] <= (mem[addr] & ~wmask) | (wdata & wmask);
    end
    if (en && !we) begin
      macro_out <= mem[addr];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rdata        <= '0;
    end else begin
      read_pending <= en && !we;
      if (read_pending) begin
        rdata <= macro_out;
      end
    end
  end

  logic unused;
  assign unused = scan_en;

endmodule
