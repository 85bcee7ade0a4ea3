// Result collector: moves finished lookups from the lanes to the result port.
module lpm_result #(
  parameter LANES = 14
) (
  input                 clk,
  input                 reset,
  input                 scan_en,

  input  [LANES-1:0]    lane_done,
  input  [LANES*12-1:0] lane_result_tag,
  input  [LANES*13-1:0] lane_result_slot,
  input  [LANES-1:0]    lane_result_hit,
  output [LANES-1:0]    lane_take,

  output                result_valid,
  input                 result_ready,
  output [11:0]         result_tag,
  output [12:0]         result_slot,
  output                result_hit,
  output                result_held,
  output                result_accept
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

  // LANES ABOVE A ONE-HOT LANE
  function [LANES-1:0] above;
    input [LANES-1:0] one_hot;
    integer index;
    reg     seen;
    begin
      seen = 1'b0;
      for (index = 0; index < LANES; index = index + 1) begin
        above[index] = seen;
        seen = seen | one_hot[index];
      end
    end
  endfunction

  // ROTATING PRIORITY
  reg  [LANES-1:0] priority_q;
  reg              valid_q;

  wire [LANES-1:0] upper_done = lane_done & priority_q;
  wire [LANES-1:0] upper_first = lowest(upper_done);
  wire [LANES-1:0] any_first = lowest(lane_done);
  wire [LANES-1:0] pick = (|upper_done) ? upper_first : any_first;

  assign result_valid = valid_q & ~reset;
  assign result_held = valid_q;
  assign result_accept = result_valid & result_ready;

  wire room = ~valid_q | result_accept;
  wire any_done = |lane_done;
  wire move = room & any_done;

  assign lane_take = pick & {LANES{room}};

  // The move depends on result_ready, which arrives late from the port. The
  // gates open whenever a lane is done, and the move selects the data.
  wire priority_clk;

  lpm_clock_gate u_priority_gate (
    .clk         (clk),
    .enable      (any_done | reset),
    .test_enable (scan_en),
    .gated_clk   (priority_clk)
  );

  (* data_enable *)
  always @(posedge priority_clk) begin
    if (reset)
      priority_q <= {LANES{1'b0}};
    else if (move)
      priority_q <= above(pick);
  end

  always @(posedge clk) begin
    if (reset)
      valid_q <= 1'b0;
    else
      valid_q <= move | (valid_q & ~result_accept);
  end

  // RESULT REGISTER
  reg [11:0] chosen_tag;
  reg [12:0] chosen_slot;
  reg        chosen_hit;
  integer    lane;

  always @* begin
    chosen_tag = 12'd0;
    chosen_slot = 13'd0;
    chosen_hit = 1'b0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      chosen_tag = chosen_tag | ({12{pick[lane]}} & lane_result_tag[lane*12 +: 12]);
      chosen_slot = chosen_slot | ({13{pick[lane]}} & lane_result_slot[lane*13 +: 13]);
      chosen_hit = chosen_hit | (pick[lane] & lane_result_hit[lane]);
    end
  end

  reg  [11:0] tag_q;
  reg  [12:0] slot_q;
  reg         hit_q;
  wire        result_clk;

  lpm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (any_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  (* data_enable *)
  always @(posedge result_clk) begin
    if (move) begin
      tag_q <= chosen_tag;
      slot_q <= chosen_slot;
      hit_q <= chosen_hit;
    end
  end

  assign result_tag = tag_q;
  assign result_slot = slot_q;
  assign result_hit = hit_q;

endmodule
