// Two-flop synchronizer for a level that crosses into clk.
module lpm_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  // No reset, so that the output keeps following d while the domain is in reset.
  reg [WIDTH-1:0] sync_meta;
  reg [WIDTH-1:0] sync_q;

  always @(posedge clk) begin
    sync_meta <= d;
    sync_q    <= sync_meta;
  end

  assign q = sync_q;

endmodule
