// Lookup input register and hand-off to the lowest idle lane.
module lpm_dispatch #(
  parameter LANES = 14
) (
  input              clk,
  input              reset,
  input              scan_en,

  input              lookup_valid,
  output             lookup_ready,
  input  [63:0]      lookup_key,
  input  [11:0]      lookup_tag,

  input  [LANES-1:0] lane_idle,
  output [LANES-1:0] lane_start,
  output [63:0]      start_key,
  output [11:0]      start_tag
);

  // LOWEST SET BIT
  function [LANES-1:0] lowest;
    input [LANES-1:0] request;
    integer index;
    reg     below;
    begin
      below = 1'b0;
      for (index = 0; index < LANES; index = index + 1) begin
        lowest[index] = request[index] & ~below;
        below = below | request[index];
      end
    end
  endfunction

  // HANDSHAKE
  reg valid_q;
  reg ready_q;

  wire accept = lookup_valid & lookup_ready;
  wire hand_off = valid_q & (|lane_idle);
  wire valid_next = accept | (valid_q & ~hand_off);

  // The ready flop resets high so that a lookup can be taken in the first
  // cycle after reset. The gate below keeps it low while reset is asserted.
  always @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      valid_q <= valid_next;
      ready_q <= ~valid_next;
    end
  end

  assign lookup_ready = ready_q & ~reset;

  // INPUT REGISTER
  reg  [63:0] key_q;
  reg  [11:0] tag_q;
  wire        input_clk;

  // The gate follows the registered ready, and the handshake from the port
  // selects the data, so that no port path ends on the gate.
  lpm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  (* data_enable *)
  always @(posedge input_clk) begin
    if (accept) begin
      key_q <= lookup_key;
      tag_q <= lookup_tag;
    end
  end

  // LANE START
  assign lane_start = lowest(lane_idle) & {LANES{valid_q}};
  assign start_key = key_q;
  assign start_tag = tag_q;

endmodule
