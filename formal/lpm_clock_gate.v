// Latch and AND in place of the kit's ICG cell, so that formalff -declockgate turns every gated register into a load enable on clk.
module lpm_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  reg open;

  always @*
    if (!clk)
      open = enable | test_enable;

  assign gated_clk = clk & open;

endmodule
