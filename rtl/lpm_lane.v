// Search lane: walks one lookup from the root link to its result.
module lpm_lane (
  input          clk,
  input          reset,
  input          scan_en,

  input          start,
  input  [63:0]  start_key,
  input  [11:0]  start_tag,

  input          root_valid,
  input  [13:0]  root_link,
  input          default_present,
  input  [12:0]  default_slot,

  output         request_load,
  output [12:0]  request_slot,
  output         request_window,
  input          granted,
  input  [116:0] read_data,

  output         idle,
  output         done,
  output [11:0]  result_tag,
  output [12:0]  result_slot,
  output         result_hit,
  input          take
);

  // STATE
  reg idle_q;
  reg wait_q;                 // request issued, waiting for the grant
  reg step_q;                 // stage C of a walk step
  reg done_q;
  reg route_q;                // the slot read is a route, not a node word
  reg cover_q;                // the route read is a cover, not the leaf

  // LOOKUP REGISTERS
  reg  [63:0] key_q;
  reg  [11:0] tag_q;
  wire        lookup_clk;
  wire        begin_walk = idle_q & start;

  lpm_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (begin_walk),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always @(posedge lookup_clk) begin
    key_q <= start_key;
    tag_q <= start_tag;
  end

  // READ REGISTER
  reg  [116:0] read_q;
  wire         read_clk;

  lpm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_q <= read_data;
  end

  // SLOT FIELDS
  wire [5:0]  test_position = read_q[116:111];
  wire [13:0] left_link     = read_q[110:97];
  wire [13:0] right_link    = read_q[96:83];
  wire [63:0] prefix        = read_q[82:19];
  wire [5:0]  length_code   = read_q[18:13];
  wire [12:0] cover_slot    = read_q[12:0];

  // NODE STEP
  wire        key_bit = key_q[~test_position];         // position t is key bit 63 - t
  wire [13:0] child_link = key_bit ? right_link : left_link;

  // LEADING AGREEMENT
  wire [63:0] difference = key_q ^ prefix;

  wire        zero_32 = ~|difference[63:32];
  wire [31:0] part_32 = zero_32 ? difference[31:0] : difference[63:32];
  wire        zero_16 = ~|part_32[31:16];
  wire [15:0] part_16 = zero_16 ? part_32[15:0] : part_32[31:16];
  wire        zero_8 = ~|part_16[15:8];
  wire [7:0]  part_8 = zero_8 ? part_16[7:0] : part_16[15:8];
  wire        zero_4 = ~|part_8[7:4];
  wire [3:0]  part_4 = zero_4 ? part_8[3:0] : part_8[7:4];
  wire        zero_2 = ~|part_4[3:2];
  wire [1:0]  part_2 = zero_2 ? part_4[1:0] : part_4[3:2];
  wire        zero_1 = ~part_2[1];
  wire        full_agreement = zero_1 & ~part_2[0];
  wire [6:0]  agreement = full_agreement ? 7'd64 : {1'b0, zero_32, zero_16, zero_8, zero_4, zero_2, zero_1};

  reg  [6:0]  agreement_q;
  wire        agreement_clk;
  wire        leaf_step = step_q & route_q & ~cover_q;

  lpm_clock_gate u_agreement_gate (
    .clk         (clk),
    .enable      (leaf_step),
    .test_enable (scan_en),
    .gated_clk   (agreement_clk)
  );

  always @(posedge agreement_clk) begin
    agreement_q <= agreement;
  end

  // LENGTH TEST
  // The leaf test masks the key difference with the route length instead
  // of comparing against the agreement count, which is a longer path.
  wire [63:0] length_mask = {64{1'b1}} << ~length_code;
  wire        leaf_match = ~|(difference & length_mask);
  wire        cover_match = {1'b0, length_code} < agreement_q;
  wire        route_match = cover_q ? cover_match : leaf_match;

  // NEXT STEP
  reg  [12:0] slot_q;         // slot read, then the result slot
  reg         hit_q;

  wire node_step = step_q & ~route_q;
  wire route_step = step_q & route_q;
  wire chain_end = cover_slot == slot_q;
  wire found = route_step & route_match;
  wire follow_cover = route_step & ~route_match & ~chain_end;
  wire fall_back = (begin_walk & ~root_valid) | (route_step & ~route_match & chain_end);
  wire finish = found | fall_back;

  assign request_load = (begin_walk & root_valid) | node_step | follow_cover;
  assign request_slot = node_step ? child_link[12:0] : (step_q ? cover_slot : root_link[12:0]);

  // CONTROL
  always @(posedge clk) begin
    if (reset) begin
      idle_q <= 1'b1;
      wait_q <= 1'b0;
      step_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      idle_q <= (idle_q & ~start) | (done_q & take);
      wait_q <= request_load | (wait_q & ~granted);
      step_q <= wait_q & granted;
      done_q <= finish | (done_q & ~take);
    end
  end

  // SLOT AND RESULT
  // Every request sets the hit flag, so a route found in stage C is already
  // the result and needs no load. Only the fallback loads a result. The read
  // kind flags ride in the same group and matter only in wait and step.
  // The load settles late in stage C, after the route match. The gate opens
  // for the whole window in which a load can come, and the load itself
  // selects the data, so it meets a flop's setup instead of the gate's.
  wire [12:0] fallback_slot = default_present ? default_slot : 13'd0;
  wire        slot_load = request_load | fall_back;
  wire        slot_clk;

  assign request_window = idle_q | step_q;

  lpm_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (request_window),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  (* data_enable *)
  always @(posedge slot_clk) begin
    if (slot_load) begin
      slot_q <= request_load ? request_slot : fallback_slot;
      hit_q <= request_load | default_present;
      route_q <= node_step ? child_link[13] : (step_q | root_link[13]);
      cover_q <= route_step;
    end
  end

  assign idle = idle_q;
  assign done = done_q;
  assign result_tag = tag_q;
  assign result_slot = slot_q;
  assign result_hit = hit_q;

endmodule
