// Reset synchronizer giving an active-high reset synchronous to clk.
module lpm_reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output reset
);

  wire rst_n_sync;

  lpm_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // The pin drives the reset directly in scan mode, so that the tester controls it.
  assign reset = scan_mode ? ~rst_n : ~rst_n_sync;

endmodule
