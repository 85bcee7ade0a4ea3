// Four-state check that no handshake output is unknown once the resets are released.
`timescale 1ps/100fs

module digne_lpm_xcheck_tb;

  localparam real CORE_HALF = 559.9;
  localparam real FABRIC_HALF = 1250.0;
  localparam RESET_CYCLES = 8;        // fabric cycles, twice the least reset pulse
  localparam SETTLE_CYCLES = 4;       // fabric cycles after release before checking
  localparam RUN_CYCLES = 50;         // core cycles checked after release

  // PORTS
  reg         core_clk = 1'b0;
  reg         core_rst_n = 1'b0;
  reg         fabric_clk = 1'b0;
  reg         fabric_rst_n = 1'b0;

  reg         lookup_valid = 1'b0;
  wire        lookup_ready;
  reg  [63:0] lookup_key = 64'h0a01_0203_0000_0000;
  reg  [11:0] lookup_tag = 12'h5a5;

  wire        result_valid;
  reg         result_ready = 1'b1;
  wire [11:0] result_tag;
  wire [12:0] result_slot;
  wire        result_hit;

  reg         update_valid = 1'b0;
  wire        update_ready;
  reg  [1:0]  update_op = 2'd0;        // find
  reg  [63:0] update_key = 64'h0a01_0000_0000_0000;
  reg  [6:0]  update_length = 7'd16;

  wire        response_valid;
  reg         response_ready = 1'b1;
  wire [12:0] response_slot;
  wire [1:0]  response_status;

  reg         ahb_hsel = 1'b0;
  reg  [11:0] ahb_haddr = 12'h000;
  reg  [1:0]  ahb_htrans = 2'b00;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize = 3'b010;
  reg  [31:0] ahb_hwdata = 32'h0;
  reg         ahb_hready = 1'b1;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;

  reg  [11:0] scan_in = 12'h0;
  wire [11:0] scan_out;
  reg         scan_en = 1'b0;
  reg         scan_mode = 1'b0;

  digne_lpm dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_key      (lookup_key),
    .lookup_tag      (lookup_tag),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_tag      (result_tag),
    .result_slot     (result_slot),
    .result_hit      (result_hit),
    .update_valid    (update_valid),
    .update_ready    (update_ready),
    .update_op       (update_op),
    .update_key      (update_key),
    .update_length   (update_length),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_slot   (response_slot),
    .response_status (response_status),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  // OUTPUT TABLE
  // Controls may never be unknown while checking. Data may be unknown only while its valid is
  // low, and then it is counted for information.
  localparam OUTPUTS = 13;

  reg  [8*16-1:0] output_name [0:OUTPUTS-1];
  reg  [8*16-1:0] valid_name [0:OUTPUTS-1];
  integer         unknown_count [0:OUTPUTS-1];
  integer         excused_count [0:OUTPUTS-1];
  integer         first_unknown [0:OUTPUTS-1];
  integer         index;
  integer         samples = 0;
  integer         transfers = 0;
  integer         results = 0;
  integer         responses = 0;
  reg             checking = 1'b0;
  reg             read_answer = 1'b0;

  initial begin
    output_name[0] = "lookup_ready";     valid_name[0] = "";
    output_name[1] = "result_valid";     valid_name[1] = "";
    output_name[2] = "update_ready";     valid_name[2] = "";
    output_name[3] = "response_valid";   valid_name[3] = "";
    output_name[4] = "ahb_hreadyout";    valid_name[4] = "";
    output_name[5] = "ahb_hresp";        valid_name[5] = "";
    output_name[6] = "result_tag";       valid_name[6] = "result_valid";
    output_name[7] = "result_slot";      valid_name[7] = "result_valid";
    output_name[8] = "result_hit";       valid_name[8] = "result_valid";
    output_name[9] = "response_slot";    valid_name[9] = "response_valid";
    output_name[10] = "response_status"; valid_name[10] = "response_valid";
    output_name[11] = "ahb_hrdata";      valid_name[11] = "read answer";
    output_name[12] = "scan_out";        valid_name[12] = "scan_en";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown_count[index] = 0;
      excused_count[index] = 0;
      first_unknown[index] = 0;
    end
  end

  task note(input integer number, input unknown, input valid);
    begin
      if (unknown && valid !== 1'b0) begin
        if (unknown_count[number] == 0)
          first_unknown[number] = $time / 1000;
        unknown_count[number] = unknown_count[number] + 1;
      end else if (unknown) begin
        excused_count[number] = excused_count[number] + 1;
      end
    end
  endtask

  // SAMPLING
  // Core outputs are sampled in the middle of each core cycle and AHB outputs in the middle of
  // each fabric cycle, away from both clock edges.
  always @(negedge core_clk) begin
    if (checking) begin
      samples = samples + 1;
      results = results + (result_valid === 1'b1);
      responses = responses + (response_valid === 1'b1);
      note(0, ^lookup_ready === 1'bx, 1'b1);
      note(1, ^result_valid === 1'bx, 1'b1);
      note(2, ^update_ready === 1'bx, 1'b1);
      note(3, ^response_valid === 1'bx, 1'b1);
      note(6, ^result_tag === 1'bx, result_valid);
      note(7, ^result_slot === 1'bx, result_valid);
      note(8, ^result_hit === 1'bx, result_valid);
      note(9, ^response_slot === 1'bx, response_valid);
      note(10, ^response_status === 1'bx, response_valid);
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      note(4, ^ahb_hreadyout === 1'bx, 1'b1);
      note(5, ^ahb_hresp === 1'bx, 1'b1);
      note(11, ^ahb_hrdata === 1'bx, read_answer & ahb_hreadyout);
      note(12, ^scan_out === 1'bx, scan_en);
    end
  end

  // TRAFFIC
  // One lookup, one find and one AHB read of the ID word follow the release, so that every valid
  // rises once and its data is seen.
  task lookup_once;
    begin
      @(negedge core_clk) lookup_valid = 1'b1;
      @(posedge core_clk);
      while (lookup_ready !== 1'b1) @(posedge core_clk);
      #1 lookup_valid = 1'b0;
      transfers = transfers + 1;
    end
  endtask

  task find_once;
    begin
      @(negedge core_clk) update_valid = 1'b1;
      @(posedge core_clk);
      while (update_ready !== 1'b1) @(posedge core_clk);
      #1 update_valid = 1'b0;
      transfers = transfers + 1;
    end
  endtask

  task read_id;
    begin
      @(negedge fabric_clk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = 12'h000;
      @(posedge fabric_clk);
      while (ahb_hreadyout !== 1'b1) @(posedge fabric_clk);
      #1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      read_answer = 1'b1;
      @(posedge fabric_clk);
      while (ahb_hreadyout !== 1'b1) @(posedge fabric_clk);
      #1 read_answer = 1'b0;
      transfers = transfers + 1;
    end
  endtask

  // REPORT
  task report;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknown_count[index] && valid_name[index] == "")
        $display("UNKNOWN %0s %0d samples from %0d ns", output_name[index], unknown_count[index], first_unknown[index]);
      else if (unknown_count[index])
        $display("UNKNOWN %0s %0d samples with %0s not low from %0d ns", output_name[index], unknown_count[index],
                 valid_name[index], first_unknown[index]);
      if (excused_count[index])
        $display("EXCUSED %0s %0d samples with %0s low", output_name[index], excused_count[index], valid_name[index]);
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #300;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge fabric_clk);
    checking = 1'b1;
    fork
      lookup_once;
      find_once;
      read_id;
      repeat (RUN_CYCLES) @(posedge core_clk);
    join
    checking = 1'b0;
    report;
    $display("DONE %0d core samples, %0d transfers, %0d with result_valid, %0d with response_valid",
             samples, transfers, results, responses);
    $finish;
  end

  // A handshake that never completes leaves the run here instead of hanging.
  initial begin
    #((RESET_CYCLES + SETTLE_CYCLES + 200) * 2 * FABRIC_HALF);
    report;
    $display("TIMEOUT %0d of 3 transfers done", transfers);
    $finish;
  end

endmodule
