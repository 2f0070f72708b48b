// Reset synchronizer

module ssb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic synced_n;

  ssb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (synced_n)
  );

  // Bypass in scan mode so the tester controls every reset pin directly
  assign rst_out_n = scan_mode ? rst_in_n : synced_n;

endmodule
