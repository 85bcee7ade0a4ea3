// AHB-Lite slave that carries each word access across to the core clock.
module lpm_ahb_port (
  input         clk,
  input         reset,
  input         scan_en,

  input         ahb_hsel,
  input  [11:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output [31:0] ahb_hrdata,
  output        ahb_hreadyout,
  output        ahb_hresp,

  output        bridge_request,
  output        bridge_write,
  output [9:0]  bridge_word,
  output [31:0] bridge_write_data,
  input         bridge_acknowledge,
  input  [31:0] bridge_read_data,
  input         bridge_error
);

  localparam IDLE         = 3'd0;
  localparam DATA         = 3'd1;   // first data-phase cycle, write data taken
  localparam SEND         = 3'd2;   // request toggled once the bridge is settled
  localparam WAIT         = 3'd3;
  localparam ANSWER       = 3'd4;
  localparam ERROR_FIRST  = 3'd5;
  localparam ERROR_SECOND = 3'd6;

  reg  [2:0]  state;
  reg  [2:0]  state_next;
  reg         ready_out;
  reg         error_out;
  reg         request_toggle;
  reg         write_held;
  reg  [9:0]  word_held;
  reg  [31:0] write_data_held;
  reg  [31:0] response_data;
  reg         response_error;

  // ADDRESS PHASE DECODE
  wire start   = ahb_hsel & ahb_htrans[1] & ahb_hready & ready_out;
  wire is_word = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

  // RESET HISTORY
  reg reset_held;
  reg reset_held_twice;
  reg start_q;

  wire reset_long = reset & reset_held & reset_held_twice;

  always @(posedge clk) begin
    reset_held       <= reset;
    reset_held_twice <= reset_held;
    start_q          <= start;
  end

  // ACKNOWLEDGE
  wire acknowledge_sync;

  lpm_sync u_acknowledge_sync (
    .clk (clk),
    .d   (bridge_acknowledge),
    .q   (acknowledge_sync)
  );

  // The bridge is settled when the acknowledge has caught up with the request.
  // SEND waits for this too, because after a fabric reset the acknowledge can
  // still be on its way back to the request's reset value.
  wire settled = acknowledge_sync == request_toggle;

  // STATE MACHINE
  always @(*) begin
    state_next = state;
    case (state)
      IDLE,
      ERROR_SECOND: begin
        if (start & is_word)
          state_next = DATA;
        else if (start)
          state_next = ERROR_FIRST;
        else
          state_next = IDLE;
      end
      DATA:
        state_next = SEND;
      SEND: begin
        if (settled)
          state_next = WAIT;
      end
      WAIT: begin
        if (settled)
          state_next = ANSWER;
      end
      ANSWER: begin
        if (response_error)
          state_next = ERROR_FIRST;
        else
          state_next = IDLE;
      end
      ERROR_FIRST:
        state_next = ERROR_SECOND;
      default:
        state_next = IDLE;
    endcase

    // In reset an access in flight is dropped without a response and the port
    // turns ready, so that HREADYOUT is high (AHB-Lite: during reset every
    // slave holds HREADYOUT high). An error response already under way ends,
    // and a new address phase, which the bus can start only once its reset
    // has ended while this one still runs, is refused with ERROR. From the
    // third reset cycle on, the state follows from the last two address
    // phases alone. That gives the same states and lets a power-up value
    // leave the state flops, which a four-state gate-level simulation needs.
    if (reset) begin
      if (reset_long)
        state_next = start ? ERROR_FIRST : (start_q ? ERROR_SECOND : IDLE);
      else if (state == ERROR_FIRST)
        state_next = ERROR_SECOND;
      else if (start)
        state_next = ERROR_FIRST;
      else
        state_next = IDLE;
    end
  end

  always @(posedge clk) begin
    state     <= state_next;
    ready_out <= (state_next == IDLE) | (state_next == ERROR_SECOND);
    error_out <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
  end

  // REQUEST TOGGLE
  wire request_send = (state == SEND) & settled;

  always @(posedge clk) begin
    request_toggle <= ~reset & (request_toggle ^ request_send);
  end

  // ADDRESS REGISTER
  wire address_load = start & is_word & ~reset;
  wire address_clk;

  // An address phase is taken only while ready_out is high, so the gate
  // follows that flop and the bus inputs select the data.
  lpm_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (ready_out),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  (* data_enable *)
  always @(posedge address_clk) begin
    if (address_load) begin
      word_held  <= ahb_haddr[11:2];
      write_held <= ahb_hwrite;
    end
  end

  // WRITE DATA REGISTER
  wire data_load = (state == DATA) & write_held;
  wire data_clk;

  lpm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    write_data_held <= ahb_hwdata;
  end

  // RESPONSE REGISTER
  // The core side holds its read data and error steady from before its
  // acknowledge toggles, so both are taken here without further checks.
  wire response_load = (state == WAIT) & settled;
  wire response_clk;

  lpm_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    response_data  <= bridge_read_data;
    response_error <= bridge_error;
  end

  // OUTPUTS
  assign ahb_hrdata        = response_data;
  assign ahb_hreadyout     = ready_out;
  assign ahb_hresp         = error_out;
  assign bridge_request    = request_toggle;
  assign bridge_write      = write_held;
  assign bridge_word       = word_held;
  assign bridge_write_data = write_data_held;

endmodule
