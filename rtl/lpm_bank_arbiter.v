// Bank arbiter: grants one access a cycle and drives the bank's macro pins.
module lpm_bank_arbiter #(
  parameter LANES = 14,
  parameter BANK = 0
) (
  input                  clk,
  input                  reset,

  input  [LANES-1:0]     request_pending,
  input  [LANES*13-1:0]  request_slot,
  output [LANES-1:0]     grant,

  input                  engine_request,
  input  [12:0]          engine_slot,
  input                  engine_write,
  input  [2:0]           engine_columns,
  input  [116:0]         engine_write_data,
  output                 engine_grant,

  output [2:0]           sram_enable,
  output                 sram_write,
  output [10:0]          sram_address,
  output [116:0]         sram_write_data
);

  localparam [1:0] OWN_PHASE = BANK;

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

  // ENGINE PHASE
  reg  [1:0] phase_q;
  reg        engine_turn_q;
  wire [1:0] phase_next = phase_q + 2'd1;

  always @(posedge clk) begin
    if (reset) begin
      phase_q <= 2'd0;
      engine_turn_q <= (OWN_PHASE == 2'd0);
    end else begin
      phase_q <= phase_next;
      engine_turn_q <= (phase_next == OWN_PHASE);
    end
  end

  // CANDIDATES
  wire [LANES-1:0] candidate;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_candidate
      assign candidate[lane] = request_pending[lane] & (request_slot[lane*13 +: 2] == OWN_PHASE);
    end
  endgenerate

  wire engine_candidate = engine_request & (engine_slot[1:0] == OWN_PHASE);
  wire engine_first = engine_candidate & engine_turn_q;

  // ROTATING PRIORITY
  // The priority register marks the lanes after the last granted one. It has
  // no clock gate because the arbiter has no scan enable.
  reg  [LANES-1:0] priority_q;
  wire [LANES-1:0] upper_candidate = candidate & priority_q;
  wire [LANES-1:0] upper_first = lowest(upper_candidate);
  wire [LANES-1:0] any_first = lowest(candidate);
  wire [LANES-1:0] lane_first = (|upper_candidate) ? upper_first : any_first;

  assign grant = lane_first & {LANES{~engine_first}};
  assign engine_grant = engine_candidate & (engine_turn_q | ~|candidate);

  always @(posedge clk) begin
    if (reset)
      priority_q <= {LANES{1'b0}};
    else if (|grant)
      priority_q <= above(grant);
  end

  // MACRO PINS
  reg [10:0] address;
  integer    index;

  always @* begin
    address = {11{engine_grant}} & engine_slot[12:2];
    for (index = 0; index < LANES; index = index + 1)
      address = address | ({11{grant[index]}} & request_slot[index*13 + 2 +: 11]);
  end

  wire lane_read = |grant;
  wire [2:0] engine_enable = engine_write ? engine_columns : 3'b111;

  assign sram_address = address;
  assign sram_enable = {3{lane_read}} | ({3{engine_grant}} & engine_enable);
  assign sram_write = engine_grant & engine_write;
  assign sram_write_data = engine_write_data;

endmodule
