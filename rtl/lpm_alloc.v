// Slot allocator: high-water counter, free list, quarantine and update barrier.
module lpm_alloc #(
  parameter LANES = 14
) (
  input              clk,
  input              reset,
  input              scan_en,

  input  [LANES-1:0] lane_busy,
  input  [LANES-1:0] lane_release,
  input              result_held,
  input              result_accept,

  input              take_new,
  output             new_available,
  output [12:0]      new_slot,

  input              push,
  input  [12:0]      push_slot,
  input              pop,
  input  [12:0]      pop_next,
  output [12:0]      free_head,

  input              create,
  input  [12:0]      create_slot,
  input              create_node,
  output             pair_available,
  input  [12:0]      query_slot,
  output             node_pending,
  output             retire_ready,
  output [12:0]      retire_slot,
  output             retire_node,
  input              retire_take,

  input              expose,
  output             barrier_busy,

  input              sweep_clear,
  input              sweep_step,
  output [12:0]      sweep_slot,
  output             sweep_end,

  output [13:0]      high_water,
  output [13:0]      free_count
);

  localparam ENTRIES = 8;
  localparam MASK_BITS = LANES + 1;

  // LOWEST SET BIT
  function [ENTRIES-1:0] lowest;
    input [ENTRIES-1:0] request;
    integer index;
    reg     below;
    begin
      below = 1'b0;
      for (index = 0; index < ENTRIES; index = index + 1) begin
        lowest[index] = request[index] & ~below;
        below = below | request[index];
      end
    end
  endfunction

  // ALLOCATION NUMBER TO SLOT
  // The bank bits fold the whole number so that tables loaded in key order
  // spread their upper nodes over all four banks.
  function [12:0] spread;
    input [13:0] number;
    reg   [1:0]  bank;
    begin
      bank = number[1:0] ^ number[3:2] ^ number[5:4] ^ number[7:6]
           ^ number[9:8] ^ number[11:10] ^ {1'b0, number[12]};
      spread = {number[12:2], bank};
    end
  endfunction

  // IN-FLIGHT MASKS
  // A new mask is the in-flight set of the next cycle. A lane that hands its
  // result over in this cycle may start again at once, so its bit is kept and
  // drops when the lane goes idle.
  wire [MASK_BITS-1:0] snapshot = {(result_held & ~result_accept) | (|lane_release), lane_busy};
  wire                 snapshot_quiet = ~|snapshot;

  function [MASK_BITS-1:0] aged;
    input [MASK_BITS-1:0] mask;
    input [LANES-1:0]     holding;
    input [LANES-1:0]     taken;
    input                 accept;
    begin
      aged[LANES-1:0] = mask[LANES-1:0] & holding & ~taken;
      aged[LANES] = (mask[LANES] & ~accept) | (|(mask[LANES-1:0] & taken));
    end
  endfunction

  // HIGH-WATER COUNTER
  reg  [13:0] high_water_q;
  wire        high_water_clk;

  lpm_clock_gate u_high_water_gate (
    .clk         (clk),
    .enable      (take_new | reset),
    .test_enable (scan_en),
    .gated_clk   (high_water_clk)
  );

  always @(posedge high_water_clk) begin
    if (reset)
      high_water_q <= 14'd0;
    else
      high_water_q <= high_water_q + 14'd1;
  end

  assign new_available = ~high_water_q[13];
  assign new_slot = spread(high_water_q);
  assign high_water = high_water_q;

  // FREE LIST
  reg  [12:0] head_q;
  reg  [13:0] count_q;
  wire        free_clk;

  lpm_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (push | pop | reset),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  // a pop comes from its own engine state, so it picks the direction
  always @(posedge free_clk) begin
    if (reset) begin
      head_q <= 13'd0;
      count_q <= 14'd0;
    end else if (pop) begin
      head_q <= pop_next;
      count_q <= count_q - 14'd1;
    end else begin
      head_q <= push_slot;
      count_q <= count_q + 14'd1;
    end
  end

  assign free_head = head_q;
  assign free_count = count_q;

  // SWEEP NUMBER
  reg  [13:0] sweep_q;
  wire        sweep_clk;

  lpm_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_clear | sweep_step),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always @(posedge sweep_clk) begin
    if (sweep_clear)
      sweep_q <= 14'd0;
    else
      sweep_q <= sweep_q + 14'd1;
  end

  assign sweep_slot = spread(sweep_q);
  assign sweep_end = sweep_q == high_water_q;

  // QUARANTINE
  reg  [ENTRIES-1:0] valid_q;
  wire [ENTRIES-1:0] node;                 // node word only, not the whole slot
  wire [ENTRIES-1:0] ready;
  wire [ENTRIES-1:0] query_hit;
  wire [ENTRIES*13-1:0] slot_bus;

  wire [ENTRIES-1:0] free = ~valid_q;
  wire [ENTRIES-1:0] first_free = lowest(free);
  wire [ENTRIES-1:0] first_ready = lowest(ready);

  // A whole-slot entry takes over a pending node-word entry of the same slot.
  // The engine makes whole-slot entries only for the slot it queries, so the
  // query compare finds that entry.
  // The engine sets the queried slot at least a cycle before it asks, and no
  // entry changes in that cycle, so a registered compare is current.
  reg  [ENTRIES-1:0] query_q;

  always @(posedge clk) begin
    query_q <= query_hit;
  end

  wire [ENTRIES-1:0] chosen = (~create_node & |query_q) ? lowest(query_q) : first_free;
  wire [ENTRIES-1:0] created = chosen & {ENTRIES{create}};
  wire [ENTRIES-1:0] retired = first_ready & {ENTRIES{retire_take}};

  always @(posedge clk) begin
    if (reset)
      valid_q <= {ENTRIES{1'b0}};
    else
      valid_q <= (valid_q & ~retired) | created;
  end

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      reg  [12:0]          slot_q;
      reg                  node_q;
      reg  [MASK_BITS-1:0] mask_q;
      reg                  quiet_q;          // mask is clear, kept to shorten the retire path
      wire                 slot_clk;
      wire                 mask_clk;
      wire [MASK_BITS-1:0] mask_aged = aged(mask_q, lane_busy, lane_release, result_accept);
      wire [MASK_BITS-1:0] mask_next = created[entry] ? snapshot : mask_aged;
      wire                 quiet_next = created[entry] ? snapshot_quiet : ~|mask_aged;

      lpm_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (created[entry]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_q <= create_slot;
        node_q <= create_node;
      end

      lpm_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (created[entry] | (|mask_q) | reset),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
      );

      always @(posedge mask_clk) begin
        if (reset) begin
          mask_q <= {MASK_BITS{1'b0}};
          quiet_q <= 1'b1;
        end else begin
          mask_q <= mask_next;
          quiet_q <= quiet_next;
        end
      end

      assign ready[entry] = valid_q[entry] & quiet_q;
      assign node[entry] = node_q;
      assign query_hit[entry] = valid_q[entry] & node_q & (slot_q == query_slot);
      assign slot_bus[entry*13 +: 13] = slot_q;
    end
  endgenerate

  // RETIREMENT CHOICE
  reg [12:0] chosen_slot;
  reg        chosen_node;
  integer    index;

  always @* begin
    chosen_slot = 13'd0;
    chosen_node = 1'b0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      chosen_slot = chosen_slot | ({13{first_ready[index]}} & slot_bus[index*13 +: 13]);
      chosen_node = chosen_node | (first_ready[index] & node[index]);
    end
  end

  assign retire_ready = |ready;
  assign retire_slot = chosen_slot;
  assign retire_node = chosen_node;
  assign node_pending = |query_q;
  assign pair_available = |(free & ~first_free);

  // UPDATE BARRIER
  reg  [MASK_BITS-1:0] barrier_q;
  reg                  barrier_quiet_q;
  wire                 barrier_clk;
  wire [MASK_BITS-1:0] barrier_aged = aged(barrier_q, lane_busy, lane_release, result_accept);
  wire [MASK_BITS-1:0] barrier_next = expose ? snapshot : barrier_aged;

  lpm_clock_gate u_barrier_gate (
    .clk         (clk),
    .enable      (expose | (|barrier_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (barrier_clk)
  );

  always @(posedge barrier_clk) begin
    if (reset) begin
      barrier_q <= {MASK_BITS{1'b0}};
      barrier_quiet_q <= 1'b1;
    end else begin
      barrier_q <= barrier_next;
      barrier_quiet_q <= ~|barrier_next;
    end
  end

  assign barrier_busy = ~barrier_quiet_q;

endmodule
