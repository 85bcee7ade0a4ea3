// Status and counter registers, reached from the AHB port through the toggle bridge.
module lpm_regs #(
  parameter LANES = 14
) (
  input         clk,
  input         reset,
  input         fabric_reset,
  input         scan_en,

  input         bridge_request,
  input         bridge_write,
  input  [9:0]  bridge_word,
  input  [31:0] bridge_write_data,
  output        bridge_acknowledge,
  output [31:0] bridge_read_data,
  output        bridge_error,

  input         lookup_accept,
  input         hit_accept,
  input         update_accept,
  input  [LANES-1:0] lane_granted,
  input  [13:0] route_count,
  input  [13:0] high_water,
  input  [13:0] free_count,
  input         engine_busy,
  input         root_valid,
  input         default_present
);

  // REGISTER MAP (word addresses)
  localparam [9:0] WORD_ID           = 10'd0;
  localparam [9:0] WORD_CONFIG       = 10'd1;
  localparam [9:0] WORD_STATUS       = 10'd2;
  localparam [9:0] WORD_ROUTE_COUNT  = 10'd3;
  localparam [9:0] WORD_HIGH_WATER   = 10'd4;
  localparam [9:0] WORD_FREE_COUNT   = 10'd5;
  localparam [9:0] WORD_LOOKUP_COUNT = 10'd6;
  localparam [9:0] WORD_HIT_COUNT    = 10'd7;
  localparam [9:0] WORD_UPDATE_COUNT = 10'd8;
  localparam [9:0] WORD_SCRATCH      = 10'd9;
  localparam [9:0] WORD_READ_COUNT   = 10'd10;

  localparam [31:0] ID_VALUE   = 32'h4C504D31;
  localparam [4:0]  LANE_COUNT = LANES;
  localparam [31:0] CONFIG_VALUE = {2'b00, 14'd8192, 5'b00000, 3'd4, 3'b000, LANE_COUNT};

  reg         request_seen;
  reg         request_taken;
  reg         acknowledge_toggle;
  reg  [3:0]  fabric_reset_hold;
  reg         request_write;
  reg  [9:0]  request_word;
  reg  [31:0] request_write_data;
  reg         request_refused;
  reg  [31:0] answer_data;
  reg         answer_error;
  reg  [31:0] read_value;
  reg         lookup_event;
  reg         hit_event;
  reg         update_event;
  reg  [31:0] lookup_count;
  reg  [31:0] hit_count;
  reg  [31:0] update_count;
  reg  [31:0] scratch;
  reg  [3:0]  read_event;
  reg  [31:0] read_count;
  reg  [3:0]  reads_now;
  integer     lane;

  // REQUEST HANDSHAKE
  wire request_sync;

  lpm_sync u_request_sync (
    .clk (clk),
    .d   (bridge_request),
    .q   (request_sync)
  );

  // The bridge acts on nothing while either side is in reset. The fabric
  // reset is held four cycles longer, because the request toggle falls a few
  // fabric cycles after that reset asserts and must not be seen as an access.
  wire quiet = reset | fabric_reset | (|fabric_reset_hold);

  // The toggles run free, also in reset, so that a request is answered
  // exactly once and none is left behind to be replayed when a reset ends.
  // The acknowledge trails the request by two cycles to leave the answer
  // one cycle to settle.
  always @(posedge clk) begin
    fabric_reset_hold  <= {fabric_reset_hold[2:0], fabric_reset};
    request_seen       <= request_sync;
    request_taken      <= request_seen;
    acknowledge_toggle <= request_taken;
  end

  wire request_new     = request_sync ^ request_seen;
  wire request_pending = request_seen ^ request_taken;

  // REQUEST CAPTURE
  wire capture_clk;

  lpm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (request_new),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    request_write      <= bridge_write;
    request_word       <= bridge_word;
    request_write_data <= bridge_write_data;
    request_refused    <= quiet;
  end

  // ACCESS
  wire refused        = request_refused | quiet;
  wire register_write = request_pending & request_write & ~refused;
  wire lookup_clear   = register_write & (request_word == WORD_LOOKUP_COUNT);
  wire hit_clear      = register_write & (request_word == WORD_HIT_COUNT);
  wire update_clear   = register_write & (request_word == WORD_UPDATE_COUNT);
  wire scratch_write  = register_write & (request_word == WORD_SCRATCH);
  wire read_clear     = register_write & (request_word == WORD_READ_COUNT);

  always @(*) begin
    case (request_word)
      WORD_ID:           read_value = ID_VALUE;
      WORD_CONFIG:       read_value = CONFIG_VALUE;
      WORD_STATUS:       read_value = {29'd0, default_present, root_valid, engine_busy};
      WORD_ROUTE_COUNT:  read_value = {18'd0, route_count};
      WORD_HIGH_WATER:   read_value = {18'd0, high_water};
      WORD_FREE_COUNT:   read_value = {18'd0, free_count};
      WORD_LOOKUP_COUNT: read_value = lookup_count;
      WORD_HIT_COUNT:    read_value = hit_count;
      WORD_UPDATE_COUNT: read_value = update_count;
      WORD_SCRATCH:      read_value = scratch;
      WORD_READ_COUNT:   read_value = read_count;
      default:           read_value = 32'd0;
    endcase
  end

  // ANSWER
  wire answer_clk;

  lpm_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (request_pending),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always @(posedge answer_clk) begin
    answer_data  <= read_value;
    answer_error <= refused;
  end

  // EVENT COUNTERS
  always @(posedge clk) begin
    lookup_event <= lookup_accept & ~reset;
    hit_event    <= hit_accept & ~reset;
    update_event <= update_accept & ~reset;
  end

  wire lookup_clk;
  wire hit_clk;
  wire update_clk;

  lpm_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (reset | lookup_clear | lookup_event),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always @(posedge lookup_clk) begin
    if (reset | lookup_clear)
      lookup_count <= 32'd0;
    else
      lookup_count <= lookup_count + 32'd1;
  end

  lpm_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (reset | hit_clear | hit_event),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always @(posedge hit_clk) begin
    if (reset | hit_clear)
      hit_count <= 32'd0;
    else
      hit_count <= hit_count + 32'd1;
  end

  lpm_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (reset | update_clear | update_event),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always @(posedge update_clk) begin
    if (reset | update_clear)
      update_count <= 32'd0;
    else
      update_count <= update_count + 32'd1;
  end

  // LOOKUP READS
  always @(*) begin
    reads_now = 4'd0;
    for (lane = 0; lane < LANES; lane = lane + 1)
      reads_now = reads_now + {3'd0, lane_granted[lane]};
  end

  always @(posedge clk) begin
    if (reset)
      read_event <= 4'd0;
    else
      read_event <= reads_now;
  end

  wire read_clk;

  lpm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset | read_clear | (|read_event)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    if (reset | read_clear)
      read_count <= 32'd0;
    else
      read_count <= read_count + {28'd0, read_event};
  end

  // SCRATCH
  wire scratch_clk;

  lpm_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (reset | scratch_write),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always @(posedge scratch_clk) begin
    if (reset)
      scratch <= 32'd0;
    else
      scratch <= request_write_data;
  end

  // OUTPUTS
  assign bridge_acknowledge = acknowledge_toggle;
  assign bridge_read_data   = answer_data;
  assign bridge_error       = answer_error;

endmodule
