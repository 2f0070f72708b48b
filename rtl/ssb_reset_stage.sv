// Reset distribution stage

module ssb_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic synced_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic staged_n;

  // Release one cycle after the block synchronizer, in the same cycle in every unit
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      staged_n <= 1'b0;
    end else begin
      staged_n <= synced_n;
    end
  end

  // Bypass in scan mode so the tester controls every reset pin directly
  assign rst_out_n = scan_mode ? rst_in_n : staged_n;

endmodule
