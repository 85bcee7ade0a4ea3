module quiet_shadow #(
  parameter MASK_BITS = 15
) (
  input                 clk,
  input                 reset,
  input                 scan_en,
  input                 create,
  input                 created,
  input [MASK_BITS-1:0] mask_q,
  input [MASK_BITS-1:0] mask_aged,
  input                 quiet_q
);

  // MUTANT QUIET FLAG
  // The flag sits behind the entry's own mask gate and is set at every creation.
  reg shadow_q;

  always @(posedge clk)
    if (created | (|mask_q) | reset | scan_en)
      shadow_q <= reset | created | ~|mask_aged;

  // LAST CYCLE
  reg create_last_q;
  reg created_last_q;

  always @(posedge clk) begin
    create_last_q <= create;
    created_last_q <= created;
  end

  // CHECKS
  // The control run asks for equality in the cycle after a creation as well, and must fail.
  always @* begin
    assume (!scan_en);
    if (shadow_q != quiet_q)
      assert (created_last_q && (|mask_q) && shadow_q && !quiet_q);
`ifdef CONTROL
    assert (shadow_q == quiet_q);
`else
    if (!create_last_q)
      assert (shadow_q == quiet_q);
`endif
  end

endmodule

bind lpm_alloc quiet_shadow #(
  .MASK_BITS (MASK_BITS)
) u_quiet_shadow (
  .clk       (clk),
  .reset     (reset),
  .scan_en   (scan_en),
  .create    (create),
  .created   (created[7]),
  .mask_q    (g_entry[7].mask_q),
  .mask_aged (g_entry[7].mask_aged),
  .quiet_q   (g_entry[7].quiet_q)
);
