// Read crossbar from the four bank buses to the lanes and the update engine.
module lpm_crossbar #(
  parameter LANES = 14
) (
  input  [4*117-1:0]     bank_read_data,
  input  [LANES*2-1:0]   lane_bank_select,
  output [LANES*117-1:0] lane_read_data,
  input  [1:0]           engine_bank_select,
  output [116:0]         engine_read_data
);

  wire [116:0] bank_0 = bank_read_data[0 +: 117];
  wire [116:0] bank_1 = bank_read_data[117 +: 117];
  wire [116:0] bank_2 = bank_read_data[234 +: 117];
  wire [116:0] bank_3 = bank_read_data[351 +: 117];

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [1:0] select = lane_bank_select[lane*2 +: 2];

      assign lane_read_data[lane*117 +: 117] = select[1] ? (select[0] ? bank_3 : bank_2)
                                                         : (select[0] ? bank_1 : bank_0);
    end
  endgenerate

  assign engine_read_data = engine_bank_select[1] ? (engine_bank_select[0] ? bank_3 : bank_2)
                                                  : (engine_bank_select[0] ? bank_1 : bank_0);

endmodule
