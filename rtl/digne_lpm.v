// Longest-prefix-match slice: search lanes, four SRAM banks and an update engine.
module digne_lpm #(
  parameter LANES = 14
) (
  input          core_clk,
  input          core_rst_n,
  input          fabric_clk,
  input          fabric_rst_n,

  input          lookup_valid,
  output         lookup_ready,
  input  [63:0]  lookup_key,
  input  [11:0]  lookup_tag,

  output         result_valid,
  input          result_ready,
  output [11:0]  result_tag,
  output [12:0]  result_slot,
  output         result_hit,

  input          update_valid,
  output         update_ready,
  input  [1:0]   update_op,
  input  [63:0]  update_key,
  input  [6:0]   update_length,

  output         response_valid,
  input          response_ready,
  output [12:0]  response_slot,
  output [1:0]   response_status,

  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output [31:0]  ahb_hrdata,
  output         ahb_hreadyout,
  output         ahb_hresp,

  input  [11:0]  scan_in,
  output [11:0]  scan_out,
  input          scan_en,
  input          scan_mode
);

  localparam SLOT_BITS = 117;

  // RESETS
  wire core_reset;
  wire fabric_reset;
  wire fabric_reset_core;

  lpm_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  lpm_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .scan_mode (scan_mode),
    .reset     (fabric_reset)
  );

  // fabric reset seen in the core domain, for the register bridge
  lpm_reset_sync u_fabric_reset_core (
    .clk       (core_clk),
    .rst_n     (fabric_rst_n),
    .scan_mode (scan_mode),
    .reset     (fabric_reset_core)
  );

  // TREE STATE
  wire        root_valid;
  wire [13:0] root_link;
  wire        default_present;
  wire [12:0] default_slot;

  // LANES
  wire [LANES-1:0]           lane_idle;
  wire [LANES-1:0]           lane_start;
  wire [63:0]                start_key;
  wire [11:0]                start_tag;
  wire [LANES-1:0]           lane_request_load;
  wire [LANES-1:0]           lane_request_window;
  wire [LANES*13-1:0]        lane_request_slot;
  wire [LANES-1:0]           lane_granted;
  wire [LANES*2-1:0]         lane_bank_select;
  wire [LANES*SLOT_BITS-1:0] lane_read_data;
  wire [LANES-1:0]           lane_done;
  wire [LANES*12-1:0]        lane_result_tag;
  wire [LANES*13-1:0]        lane_result_slot;
  wire [LANES-1:0]           lane_result_hit;
  wire [LANES-1:0]           lane_take;
  wire                       result_held;
  wire                       result_accept;

  lpm_dispatch #(.LANES(LANES)) u_dispatch (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .lookup_valid (lookup_valid),
    .lookup_ready (lookup_ready),
    .lookup_key   (lookup_key),
    .lookup_tag   (lookup_tag),
    .lane_idle    (lane_idle),
    .lane_start   (lane_start),
    .start_key    (start_key),
    .start_tag    (start_tag)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      lpm_lane u_lane (
        .clk             (core_clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .start           (lane_start[lane]),
        .start_key       (start_key),
        .start_tag       (start_tag),
        .root_valid      (root_valid),
        .root_link       (root_link),
        .default_present (default_present),
        .default_slot    (default_slot),
        .request_load    (lane_request_load[lane]),
        .request_slot    (lane_request_slot[lane*13 +: 13]),
        .request_window  (lane_request_window[lane]),
        .granted         (lane_granted[lane]),
        .read_data       (lane_read_data[lane*SLOT_BITS +: SLOT_BITS]),
        .idle            (lane_idle[lane]),
        .done            (lane_done[lane]),
        .result_tag      (lane_result_tag[lane*12 +: 12]),
        .result_slot     (lane_result_slot[lane*13 +: 13]),
        .result_hit      (lane_result_hit[lane]),
        .take            (lane_take[lane])
      );
    end
  endgenerate

  // REQUEST REGISTERS AND BANK ARBITERS
  wire [LANES-1:0]   request_pending;
  wire [LANES*13-1:0] request_slot;
  wire [4*LANES-1:0] bank_grant;

  lpm_request #(.LANES(LANES)) u_request (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .load             (lane_request_load),
    .load_window      (lane_request_window),
    .load_slot        (lane_request_slot),
    .bank_grant       (bank_grant),
    .pending          (request_pending),
    .pending_slot     (request_slot),
    .lane_granted     (lane_granted),
    .lane_bank_select (lane_bank_select)
  );

  wire                 engine_request;
  wire [12:0]          engine_slot;
  wire                 engine_write;
  wire [2:0]           engine_columns;
  wire [SLOT_BITS-1:0] engine_write_data;
  wire [3:0]           engine_bank_grant;
  wire [1:0]           engine_bank_select;
  wire [SLOT_BITS-1:0] engine_read_data;

  wire [4*3-1:0]         sram_enable;
  wire [3:0]             sram_write;
  wire [4*11-1:0]        sram_address;
  wire [4*SLOT_BITS-1:0] sram_write_data;
  wire [4*SLOT_BITS-1:0] sram_read_data;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      lpm_bank_arbiter #(.LANES(LANES), .BANK(bank)) u_arbiter (
        .clk               (core_clk),
        .reset             (core_reset),
        .request_pending   (request_pending),
        .request_slot      (request_slot),
        .grant             (bank_grant[bank*LANES +: LANES]),
        .engine_request    (engine_request),
        .engine_slot       (engine_slot),
        .engine_write      (engine_write),
        .engine_columns    (engine_columns),
        .engine_write_data (engine_write_data),
        .engine_grant      (engine_bank_grant[bank]),
        .sram_enable       (sram_enable[bank*3 +: 3]),
        .sram_write        (sram_write[bank]),
        .sram_address      (sram_address[bank*11 +: 11]),
        .sram_write_data   (sram_write_data[bank*SLOT_BITS +: SLOT_BITS])
      );

      // columns A, B and C from west to east
      genvar column;
      for (column = 0; column < 3; column = column + 1) begin : g_column
        lpm_sram u_sram (
          .clk        (core_clk),
          .enable     (sram_enable[bank*3 + column]),
          .write      (sram_write[bank]),
          .address    (sram_address[bank*11 +: 11]),
          .write_data (sram_write_data[bank*SLOT_BITS + (2-column)*39 +: 39]),
          .read_data  (sram_read_data[bank*SLOT_BITS + (2-column)*39 +: 39])
        );
      end
    end
  endgenerate

  lpm_crossbar #(.LANES(LANES)) u_crossbar (
    .bank_read_data     (sram_read_data),
    .lane_bank_select   (lane_bank_select),
    .lane_read_data     (lane_read_data),
    .engine_bank_select (engine_bank_select),
    .engine_read_data   (engine_read_data)
  );

  // RESULTS
  lpm_result #(.LANES(LANES)) u_result (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .lane_done        (lane_done),
    .lane_result_tag  (lane_result_tag),
    .lane_result_slot (lane_result_slot),
    .lane_result_hit  (lane_result_hit),
    .lane_take        (lane_take),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_tag       (result_tag),
    .result_slot      (result_slot),
    .result_hit       (result_hit),
    .result_held      (result_held),
    .result_accept    (result_accept)
  );

  // UPDATE ENGINE
  wire [13:0] route_count;
  wire [13:0] high_water;
  wire [13:0] free_count;
  wire        engine_busy;

  lpm_update #(.LANES(LANES)) u_update (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .update_valid       (update_valid),
    .update_ready       (update_ready),
    .update_op          (update_op),
    .update_key         (update_key),
    .update_length      (update_length),
    .response_valid     (response_valid),
    .response_ready     (response_ready),
    .response_slot      (response_slot),
    .response_status    (response_status),
    .engine_request     (engine_request),
    .engine_slot        (engine_slot),
    .engine_write       (engine_write),
    .engine_columns     (engine_columns),
    .engine_write_data  (engine_write_data),
    .engine_grant       (|engine_bank_grant),
    .engine_bank_select (engine_bank_select),
    .engine_read_data   (engine_read_data),
    .root_valid         (root_valid),
    .root_link          (root_link),
    .default_present    (default_present),
    .default_slot       (default_slot),
    .lane_busy          (~lane_idle | lane_start),
    .lane_release       (lane_take),
    .result_held        (result_held),
    .result_accept      (result_accept),
    .route_count        (route_count),
    .high_water         (high_water),
    .free_count         (free_count),
    .busy               (engine_busy)
  );

  // REGISTER PORT
  wire        bridge_request;
  wire        bridge_write;
  wire [9:0]  bridge_word;
  wire [31:0] bridge_write_data;
  wire        bridge_acknowledge;
  wire [31:0] bridge_read_data;
  wire        bridge_error;

  lpm_ahb_port u_ahb_port (
    .clk                (fabric_clk),
    .reset              (fabric_reset),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_word        (bridge_word),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_error       (bridge_error)
  );

  lpm_regs #(.LANES(LANES)) u_regs (
    .clk                (core_clk),
    .reset              (core_reset),
    .fabric_reset       (fabric_reset_core),
    .scan_en            (scan_en),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_word        (bridge_word),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_error       (bridge_error),
    .lookup_accept      (lookup_valid & lookup_ready),
    .hit_accept         (result_accept & result_hit),
    .update_accept      (update_valid & update_ready),
    .lane_granted       (lane_granted),
    .route_count        (route_count),
    .high_water         (high_water),
    .free_count         (free_count),
    .engine_busy        (engine_busy),
    .root_valid         (root_valid),
    .default_present    (default_present)
  );

  // SCAN
  // chains are stitched after placement; the outputs stay low until then
  assign scan_out = 12'b0;

endmodule
