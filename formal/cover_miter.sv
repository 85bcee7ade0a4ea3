module cover_miter (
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
  input          granted,
  input  [116:0] read_data,
  input          take
);

  // OUTPUTS
  wire        request_load [0:1];
  wire [12:0] request_slot [0:1];
  wire        request_window [0:1];
  wire        idle [0:1];
  wire        done [0:1];
  wire [11:0] result_tag [0:1];
  wire [12:0] result_slot [0:1];
  wire        result_hit [0:1];

  // LANES
  lpm_lane u_original (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .start           (start),
    .start_key       (start_key),
    .start_tag       (start_tag),
    .root_valid      (root_valid),
    .root_link       (root_link),
    .default_present (default_present),
    .default_slot    (default_slot),
    .request_load    (request_load[0]),
    .request_slot    (request_slot[0]),
    .request_window  (request_window[0]),
    .granted         (granted),
    .read_data       (read_data),
    .idle            (idle[0]),
    .done            (done[0]),
    .result_tag      (result_tag[0]),
    .result_slot     (result_slot[0]),
    .result_hit      (result_hit[0]),
    .take            (take)
  );

  lpm_lane_cover_toggle u_mutant (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .start           (start),
    .start_key       (start_key),
    .start_tag       (start_tag),
    .root_valid      (root_valid),
    .root_link       (root_link),
    .default_present (default_present),
    .default_slot    (default_slot),
    .request_load    (request_load[1]),
    .request_slot    (request_slot[1]),
    .request_window  (request_window[1]),
    .granted         (granted),
    .read_data       (read_data),
    .idle            (idle[1]),
    .done            (done[1]),
    .result_tag      (result_tag[1]),
    .result_slot     (result_slot[1]),
    .result_hit      (result_hit[1]),
    .take            (take)
  );

  // SCAN HELD LOW
  // The control run leaves scan_en free and must fail, because scan_en opens the slot gate during the wait.
`ifndef CONTROL
  always @*
    assume (!scan_en);
`endif

  // EQUAL OUTPUTS
  always @* begin
    assert (request_load[0] == request_load[1]);
    assert (request_slot[0] == request_slot[1]);
    assert (request_window[0] == request_window[1]);
    assert (idle[0] == idle[1]);
    assert (done[0] == done[1]);
    assert (result_tag[0] == result_tag[1]);
    assert (result_slot[0] == result_slot[1]);
    assert (result_hit[0] == result_hit[1]);
  end

endmodule
