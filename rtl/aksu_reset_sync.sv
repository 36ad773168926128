// Reset synchronizer

module aksu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_n;

  // Both edges of the pin pass two plain flops, so assertion and release
  // reach the synchronous resets only at clock edges.
  aksu_sync u_sync (
    .clk(clk),
    .d(rst_pin_n),
    .q(synced_n)
  );

  assign rst_n = synced_n | test_mode;

endmodule
