// Lane request registers, placed beside the bank arbiters.
module lpm_request #(
  parameter LANES = 14
) (
  input                  clk,
  input                  reset,
  input                  scan_en,

  input  [LANES-1:0]     load,
  input  [LANES-1:0]     load_window,
  input  [LANES*13-1:0]  load_slot,
  input  [4*LANES-1:0]   bank_grant,

  output [LANES-1:0]     pending,
  output [LANES*13-1:0]  pending_slot,
  output [LANES-1:0]     lane_granted,
  output [LANES*2-1:0]   lane_bank_select
);

  wire [LANES-1:0] granted_now = bank_grant[0 +: LANES]
                               | bank_grant[LANES +: LANES]
                               | bank_grant[2*LANES +: LANES]
                               | bank_grant[3*LANES +: LANES];

  // PENDING AND GRANT
  reg [LANES-1:0] pending_q;
  reg [LANES-1:0] granted_q;

  always @(posedge clk) begin
    if (reset) begin
      pending_q <= {LANES{1'b0}};
      granted_q <= {LANES{1'b0}};
    end else begin
      pending_q <= load | (pending_q & ~granted_now);
      granted_q <= granted_now;
    end
  end

  // SLOT REGISTERS
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_slot
      reg  [12:0] slot_q;
      wire        slot_clk;

      // The load comes late from the lane's stage C, so it selects the data
      // while the gate follows the lane's load window.
      lpm_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (load_window[lane]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      (* data_enable *)
      always @(posedge slot_clk) begin
        if (load[lane])
          slot_q <= load_slot[lane*13 +: 13];
      end

      assign pending_slot[lane*13 +: 13] = slot_q;
    end
  endgenerate

  // BANK SELECT
  // The copy follows the slot registers one cycle late with no enable. A
  // slot register changes only in stage C, so during stage M the copy holds
  // the bank of the granted request.
  reg [LANES*2-1:0] bank_q;

  integer index;
  always @(posedge clk) begin
    for (index = 0; index < LANES; index = index + 1)
      bank_q[index*2 +: 2] <= pending_slot[index*13 +: 2];
  end

  assign pending = pending_q;
  assign lane_granted = granted_q;
  assign lane_bank_select = bank_q;

endmodule
