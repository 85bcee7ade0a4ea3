module leaf_shadow (
  input         clk,
  input         scan_en,
  input         granted,
  input [116:0] read_data,
  input         idle_q,
  input         wait_q,
  input         step_q,
  input         done_q,
  input         route_q,
  input         cover_q,
  input [63:0]  prefix,
  input [5:0]   length_code,
  input [6:0]   agreement,
  input [6:0]   agreement_q
);

  // READ ENVIRONMENT
  wire [5:0]  next_code = read_data[18:13];
  wire [63:0] next_prefix = read_data[82:19];
  wire [63:0] next_mask = {64{1'b1}} << ~next_code;
  wire        cover_grant = wait_q & granted & route_q & cover_q;

  // A cover read returns a shorter route that is a prefix of the route read before it, which is
  // the chain rule of the tree. The control run drops the prefix half and must fail.
  always @* begin
    assume (!scan_en);
    assume (!granted || wait_q);
    if (cover_grant) begin
      assume (next_code < length_code);
`ifndef CONTROL
      assume (((next_prefix ^ prefix) & next_mask) == 64'd0);
`endif
    end
  end

  // MUTANT AGREEMENT REGISTER
  reg [6:0] shadow_q;

  always @(posedge clk)
    shadow_q <= agreement;

  // CHECKS
  wire [3:0] flags = {idle_q, wait_q, step_q, done_q};
  wire       cover_wait = wait_q & route_q & cover_q;
  wire       cover_step = step_q & route_q & cover_q;

  always @* begin
    assert ((flags & (flags - 4'd1)) == 4'd0);
    if (cover_wait) begin
      assert (agreement == agreement_q);
      assert ({1'b0, length_code} >= agreement_q);
      assert (shadow_q == agreement_q);
    end
    if (cover_step)
      assert (shadow_q == agreement_q);
  end

endmodule

bind lpm_lane leaf_shadow u_leaf_shadow (.*);
