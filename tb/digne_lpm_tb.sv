`timescale 1ns/1ps

`define CHECK(condition, message) \
  begin \
    checks++; \
    if (!(condition)) fail(message); \
  end

module digne_lpm_tb;

  // DESIGN CONSTANTS
  localparam int CAPACITY = 8192;
  localparam int QUARANTINE_ENTRIES = 8;

  localparam bit [1:0] OP_FIND     = 2'd0;
  localparam bit [1:0] OP_INSERT   = 2'd1;
  localparam bit [1:0] OP_DELETE   = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  localparam bit [1:0] STATUS_DONE   = 2'd0;
  localparam bit [1:0] STATUS_EXISTS = 2'd1;
  localparam bit [1:0] STATUS_ABSENT = 2'd2;
  localparam bit [1:0] STATUS_FULL   = 2'd3;

  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CONFIG       = 12'h004;
  localparam bit [11:0] REG_STATUS       = 12'h008;
  localparam bit [11:0] REG_ROUTE_COUNT  = 12'h00C;
  localparam bit [11:0] REG_HIGH_WATER   = 12'h010;
  localparam bit [11:0] REG_FREE_COUNT   = 12'h014;
  localparam bit [11:0] REG_LOOKUP_COUNT = 12'h018;
  localparam bit [11:0] REG_HIT_COUNT    = 12'h01C;
  localparam bit [11:0] REG_UPDATE_COUNT = 12'h020;
  localparam bit [11:0] REG_SCRATCH      = 12'h024;
  localparam bit [11:0] REG_READ_COUNT   = 12'h028;

  localparam bit [31:0] ID_VALUE = 32'h4C504D31;

  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_BUSY   = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
  localparam bit [1:0] HTRANS_SEQ    = 2'b11;
  localparam bit [2:0] HSIZE_WORD    = 3'b010;

  // RUN SETTINGS
  string       test_name = "basic";
  int unsigned seed = 1;
  real         core_period = 1.1198;
  real         fabric_period = 2.5;
  real         watchdog_ns = 1.0e6;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b0;

  logic        lookup_valid = 1'b0;
  wire         lookup_ready;
  logic [63:0] lookup_key = '0;
  logic [11:0] lookup_tag = '0;

  wire         result_valid;
  logic        result_ready = 1'b0;
  wire  [11:0] result_tag;
  wire  [12:0] result_slot;
  wire         result_hit;

  logic        update_valid = 1'b0;
  wire         update_ready;
  logic [1:0]  update_op = '0;
  logic [63:0] update_key = '0;
  logic [6:0]  update_length = '0;

  wire         response_valid;
  logic        response_ready = 1'b0;
  wire  [12:0] response_slot;
  wire  [1:0]  response_status;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;

  // A single slave sits on the bus, so HREADY follows its own HREADYOUT unless
  // the bench plays another slave's wait state.
  logic        other_slave_wait = 1'b0;
  assign ahb_hready = other_slave_wait ? 1'b0 : ahb_hreadyout;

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

  // CHECK ACCOUNTING
  longint unsigned checks = 0;
  longint unsigned failures = 0;
  longint          core_cycle = 0;
  longint          fabric_cycle = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30)
      $display("CHECK FAILED at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (failures == 30)
      $display("further failures are counted but not printed");
  endfunction

  function automatic void abort(string message);
    $display("checks %0d, failures %0d", checks, failures);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0s] %0s", test_name, message);
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator so that a run repeats exactly whatever
  // the simulator does with $urandom.
  bit [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // KEYS AND ROUTES
  typedef bit [70:0] route_t;  // {length, prefix}

  function automatic bit [63:0] prefix_mask(int length);
    if (length <= 0)
      return 64'd0;
    if (length >= 64)
      return {64{1'b1}};
    return ~({64{1'b1}} >> length);
  endfunction

  function automatic route_t route_of(bit [63:0] key, int length);
    return {7'(length), key & prefix_mask(length)};
  endfunction

  function automatic int route_length(route_t route);
    return int'(route[70:64]);
  endfunction

  function automatic bit [63:0] route_prefix(route_t route);
    return route[63:0];
  endfunction

  function automatic bit route_matches(route_t route, bit [63:0] key);
    return route_prefix(route) == (key & prefix_mask(route_length(route)));
  endfunction

  function automatic string route_name(route_t route);
    return $sformatf("%016h/%0d", route_prefix(route), route_length(route));
  endfunction

  function automatic bit [63:0] ipv4(int a, int b, int c, int d);
    return {8'(a), 8'(b), 8'(c), 8'(d), 32'd0};
  endfunction

  function automatic int leading_zeros(bit [63:0] value);
    for (int position = 0; position < 64; position++)
      if (value[63 - position])
        return position;
    return 64;
  endfunction

  // Random key sharing the first `shared` bits with `base`.
  function automatic bit [63:0] key_below(bit [63:0] base, int shared);
    return (base & prefix_mask(shared)) | (random64() & ~prefix_mask(shared));
  endfunction

  // SCOREBOARD TABLE
  int     slot_of_route[route_t];
  route_t route_in_slot[int];
  route_t present_routes[$];
  bit     slot_ever_used[CAPACITY];
  int     slots_ever_used = 0;

  typedef struct {
    bit     insert;
    route_t route;
    int     slot;
  } change_t;

  change_t history[$];  // history[v] turns table version v into v + 1

  // CLASSES FOR THE READ COUNT MODEL
  bit [63:0] class_key[$];
  int        class_length[$];
  bit        classes_stale = 1'b1;

  function automatic void table_add(route_t route, int slot);
    slot_of_route[route] = slot;
    route_in_slot[slot] = route;
    present_routes.push_back(route);
    if (!slot_ever_used[slot]) begin
      slot_ever_used[slot] = 1'b1;
      slots_ever_used++;
    end
    history.push_back('{insert: 1'b1, route: route, slot: slot});
    classes_stale = 1'b1;
  endfunction

  function automatic void table_remove(route_t route);
    int slot = slot_of_route[route];
    slot_of_route.delete(route);
    route_in_slot.delete(slot);
    foreach (present_routes[index])
      if (present_routes[index] == route) begin
        present_routes.delete(index);
        break;
      end
    history.push_back('{insert: 1'b0, route: route, slot: slot});
    classes_stale = 1'b1;
  endfunction

  function automatic int route_count();
    return slot_of_route.num();
  endfunction

  function automatic bit default_present();
    return slot_of_route.exists(route_of(64'd0, 0));
  endfunction

  function automatic void build_classes();
    int longest[bit [63:0]];
    class_key.delete();
    class_length.delete();
    foreach (slot_of_route[route]) begin
      int length = route_length(route);
      if (length == 0)
        continue;
      if (!longest.exists(route_prefix(route)) || longest[route_prefix(route)] < length)
        longest[route_prefix(route)] = length;
    end
    foreach (longest[key]) begin
      class_key.push_back(key);
      class_length.push_back(longest[key]);
    end
    classes_stale = 1'b0;
  endfunction

  // Memory reads of a lookup on the present table: one per tree node on the
  // path, one for the leaf route and one per covering route fallen back to.
  // The path-compressed tree over the classes is unique, so the count is too.
  function automatic int expected_reads(bit [63:0] key);
    int        members[$];
    int        kept[$];
    int        depth = 0;
    int        leaf;
    int        agree;
    int        length;
    int        reads;
    bit [63:0] difference;
    int        position;
    bit        found;
    if (classes_stale)
      build_classes();
    if (class_key.size() == 0)
      return 0;
    foreach (class_key[index])
      members.push_back(index);
    while (members.size() > 1) begin
      difference = 64'd0;
      foreach (members[index])
        difference |= class_key[members[index]] ^ class_key[members[0]];
      position = leading_zeros(difference);
      kept.delete();
      foreach (members[index])
        if (class_key[members[index]][63 - position] == key[63 - position])
          kept.push_back(members[index]);
      members = kept;
      depth++;
    end
    leaf = members[0];
    agree = leading_zeros(key ^ class_key[leaf]);
    length = class_length[leaf];
    reads = depth + 1;
    while (length > agree) begin
      found = 1'b0;
      for (int shorter = length - 1; shorter >= 1; shorter--)
        if (slot_of_route.exists(route_of(class_key[leaf], shorter))) begin
          length = shorter;
          found = 1'b1;
          break;
        end
      if (!found)
        break;
      reads++;
    end
    return reads;
  endfunction

  // LAST RESULT OF EACH TAG
  bit last_hit_of_tag[4096];
  int last_slot_of_tag[4096];

  // LOOKUPS IN FLIGHT
  bit        pending[4096];
  bit [63:0] pending_key[4096];
  int        pending_version[4096];
  longint    pending_serial[4096];
  longint    pending_cycle[4096];
  int        pending_reads[4096];
  bit        pending_timed[4096];
  int        pending_count = 0;
  longint    lookup_serial = 0;

  // Slots freed by a delete, with the lookups that were in flight before the
  // delete was taken and still owe their results.
  typedef struct {
    int     slot;
    longint serial_limit;
    int     waiting;
  } hold_t;

  hold_t holds[$];

  // A result that can only be the hit on an insert still in flight, kept
  // until that insert answers.
  typedef struct {
    route_t route;
    int     slot;
  } confirm_t;

  confirm_t confirms[$];

  // COMMANDS
  typedef struct {
    int     id;
    bit [1:0] op;
    bit [63:0] key;
    bit [6:0] length;
    longint accept_cycle;
    longint serial_at_accept;
  } command_t;

  command_t command_queue[$];
  command_t command_offered;
  command_t commands_taken[$];
  int       commands_pushed = 0;
  int       responses_seen = 0;
  int       command_status[int];
  int       command_slot[int];
  longint   command_response_cycle[int];
  longint   command_accept_cycle[int];

  // EVENT COUNTS SINCE THE LAST CORE RESET
  longint lookups_taken = 0;
  longint results_taken = 0;
  longint results_total = 0;
  longint hits_taken = 0;
  longint updates_taken = 0;
  longint reads_expected = 0;
  bit     track_reads = 1'b0;

  // Counts since the last register clear, only used while traffic is quiet.
  longint lookup_count_base = 0;
  longint hit_count_base = 0;
  longint update_count_base = 0;
  longint read_count_base = 0;

  // LATENCY RECORD
  int     latency_checked = 0;
  int     latency_exact = 0;
  int     latency_worst_margin = -1000;
  bit     check_latency = 1'b0;

  // COLLECTOR FAIRNESS
  bit     fairness_watch = 1'b0;
  int     fairness_limit = 0;
  int     fairness_worst = 0;

  // BANK SYMMETRY RECORD
  bit     symmetry_watch = 1'b0;
  longint symmetry_first = -1;
  longint symmetry_serial_base = 0;
  longint symmetry_taken_at[int];
  longint symmetry_result_at[int];

  // RESULT ANALYSIS FOR DIRECTED CASES
  bit     watch_key_enable = 1'b0;
  bit [63:0] watch_key_mask = '0;
  bit [63:0] watch_key_value = '0;
  int     watch_hits[int];
  int     watch_misses = 0;

  // SCOREBOARD RESET
  function automatic void clear_scoreboard();
    slot_of_route.delete();
    route_in_slot.delete();
    present_routes.delete();
    for (int slot = 0; slot < CAPACITY; slot++)
      slot_ever_used[slot] = 1'b0;
    slots_ever_used = 0;
    history.delete();
    classes_stale = 1'b1;
    for (int tag = 0; tag < 4096; tag++)
      pending[tag] = 1'b0;
    pending_count = 0;
    holds.delete();
    confirms.delete();
    commands_taken.delete();
    lookups_taken = 0;
    results_taken = 0;
    hits_taken = 0;
    updates_taken = 0;
    reads_expected = 0;
    lookup_count_base = 0;
    hit_count_base = 0;
    update_count_base = 0;
    read_count_base = 0;
  endfunction

  // LOOKUP RESULT CHECK
  // The result must be the answer of one table version between the one seen
  // when the lookup was taken and the one after every command taken before
  // the result. The versions are walked backwards from the present table.
  function automatic void answer_of(int present[65], output bit hit, output int slot, output int length);
    hit = 1'b0;
    slot = 0;
    length = -1;
    for (int candidate = 64; candidate >= 0; candidate--)
      if (present[candidate] != -1) begin
        hit = 1'b1;
        slot = present[candidate];
        length = candidate;
        return;
      end
  endfunction

  function automatic void check_result(int tag, bit hit, int slot);
    bit [63:0] key = pending_key[tag];
    int        present[65];
    int        speculative[65];
    bit        answer_hit;
    int        answer_slot;
    int        answer_length;
    bit        matched = 1'b0;
    int        allowed[$];  // slot of each allowed answer, -1 for a miss
    string     allowed_text = "";
    command_t  command;
    route_t    route;
    bit        pending_insert;

    for (int length = 0; length <= 64; length++) begin
      route = route_of(key, length);
      present[length] = slot_of_route.exists(route) ? slot_of_route[route] : -1;
    end

    // the command in flight may already be in effect
    pending_insert = 1'b0;
    if (commands_taken.size() > 0) begin
      command = commands_taken[0];
      route = route_of(command.key, command.length);
      if (command.length <= 64 && command.op != OP_RESERVED && route_matches(route, key)) begin
        speculative = present;
        if (command.op == OP_DELETE)
          speculative[command.length] = -1;
        if (command.op == OP_INSERT && present[command.length] == -1 && route_count() < CAPACITY)
          speculative[command.length] = -2;
        answer_of(speculative, answer_hit, answer_slot, answer_length);
        pending_insert = answer_slot == -2;
        allowed.push_back(pending_insert ? -2 : answer_hit ? answer_slot : -1);
        matched = !pending_insert && answer_hit == hit && answer_slot == slot;
      end
    end

    answer_of(present, answer_hit, answer_slot, answer_length);
    allowed.push_back(answer_hit ? answer_slot : -1);
    matched |= answer_hit == hit && answer_slot == slot;

    for (int version = history.size() - 1; !matched && version >= pending_version[tag]; version--) begin
      change_t change = history[version];
      if (route_matches(change.route, key)) begin
        present[route_length(change.route)] = change.insert ? -1 : change.slot;
        answer_of(present, answer_hit, answer_slot, answer_length);
        allowed.push_back(answer_hit ? answer_slot : -1);
        matched = answer_hit == hit && answer_slot == slot;
      end
    end

    // Only a hit that no known version explains is taken as the new route
    // of the insert in flight, whose slot is not known until it answers.
    if (!matched && pending_insert && hit && !route_in_slot.exists(slot)) begin
      matched = 1'b1;
      confirms.push_back('{route: route_of(commands_taken[0].key, commands_taken[0].length), slot: slot});
    end

    if (!matched) begin
      foreach (allowed[index])
        allowed_text = {allowed_text, allowed[index] == -1 ? " miss" :
                        allowed[index] == -2 ? " new-route" : $sformatf(" %0d", allowed[index])};
      fail($sformatf("lookup tag %0d key %016h: result hit %0d slot %0d, allowed:%0s",
                     tag, key, hit, slot, allowed_text));
    end
    checks++;

    if (watch_key_enable && (key & watch_key_mask) == watch_key_value) begin
      if (hit)
        watch_hits[slot] = watch_hits.exists(slot) ? watch_hits[slot] + 1 : 1;
      else
        watch_misses++;
    end
  endfunction

  // COMMAND RESPONSE CHECK
  // Commands run one at a time in order, so each answer follows from the
  // table as all earlier commands left it.
  function automatic void check_response(command_t command, int status, int slot);
    route_t route = route_of(command.key, command.length);
    string  what = $sformatf("command %0d (op %0d %0s)", command.id, command.op,
                             command.length <= 64 ? route_name(route) : $sformatf("length %0d", command.length));
    bit     present;

    command_status[command.id] = status;
    command_slot[command.id] = slot;

    // an insert whose new route a lookup has already reported
    if (command.op == OP_INSERT)
      foreach (confirms[index]) begin
        `CHECK(status == STATUS_DONE && confirms[index].route == route && confirms[index].slot == slot,
               $sformatf("%0s answered %0d/%0d but a lookup had already hit its route with slot %0d",
                         what, status, slot, confirms[index].slot))
      end
    confirms.delete();

    if (command.op == OP_RESERVED || command.length > 64) begin
      `CHECK(status == STATUS_ABSENT && slot == 0,
             $sformatf("%0s: expected absent/0, got %0d/%0d", what, status, slot))
      return;
    end

    present = slot_of_route.exists(route);
    case (command.op)
      OP_FIND: begin
        if (present)
          `CHECK(status == STATUS_EXISTS && slot == slot_of_route[route],
                 $sformatf("%0s: expected exists/%0d, got %0d/%0d", what, slot_of_route[route], status, slot))
        else
          `CHECK(status == STATUS_ABSENT && slot == 0,
                 $sformatf("%0s: expected absent/0, got %0d/%0d", what, status, slot))
      end
      OP_INSERT: begin
        if (present)
          `CHECK(status == STATUS_EXISTS && slot == slot_of_route[route],
                 $sformatf("%0s: expected exists/%0d, got %0d/%0d", what, slot_of_route[route], status, slot))
        else if (route_count() >= CAPACITY)
          `CHECK(status == STATUS_FULL && slot == 0,
                 $sformatf("%0s: table holds %0d routes, expected full/0, got %0d/%0d", what, route_count(), status, slot))
        else begin
          `CHECK(status == STATUS_DONE,
                 $sformatf("%0s: table holds %0d routes, expected done, got %0d/%0d", what, route_count(), status, slot))
          if (status == STATUS_DONE) begin
            `CHECK(!route_in_slot.exists(slot),
                   $sformatf("%0s: slot %0d is still held by %0s", what, slot,
                             route_in_slot.exists(slot) ? route_name(route_in_slot[slot]) : ""))
            foreach (holds[index])
              `CHECK(holds[index].slot != slot || holds[index].waiting == 0,
                     $sformatf("%0s: slot %0d reused while %0d lookups from before its delete have not delivered their results",
                               what, slot, holds[index].waiting))
            if (!route_in_slot.exists(slot))
              table_add(route, slot);
          end
        end
      end
      OP_DELETE: begin
        if (present) begin
          int freed = slot_of_route[route];
          int waiting = 0;
          `CHECK(status == STATUS_DONE && slot == freed,
                 $sformatf("%0s: expected done/%0d, got %0d/%0d", what, freed, status, slot))
          table_remove(route);
          for (int tag = 0; tag < 4096; tag++)
            if (pending[tag] && pending_serial[tag] < command.serial_at_accept)
              waiting++;
          if (waiting > 0)
            holds.push_back('{slot: freed, serial_limit: command.serial_at_accept, waiting: waiting});
        end
        else
          `CHECK(status == STATUS_ABSENT && slot == 0,
                 $sformatf("%0s: expected absent/0, got %0d/%0d", what, status, slot))
      end
      default: ;
    endcase
  endfunction

  // SOURCE AND SINK SETTINGS
  typedef enum int {
    STREAM_NONE,
    STREAM_LIST,
    STREAM_RANDOM,
    STREAM_WORKLOAD,
    STREAM_RANGE
  } stream_t;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM
  } ready_mode_t;

  bit [63:0]   lookup_queue[$];
  stream_t     lookup_stream = STREAM_NONE;
  int          lookup_gap_percent = 0;
  int          update_gap_percent = 0;
  ready_mode_t result_ready_mode = READY_HIGH;
  ready_mode_t response_ready_mode = READY_HIGH;
  int          result_ready_percent = 100;
  int          response_ready_percent = 100;
  int          next_tag = 0;

  bit [63:0]   stream_keys[$];      // STREAM_LIST draws from these
  bit [63:0]   anchors[$];          // shared upper bits for the random runs
  bit [63:0]   chain_base[$];       // workload chains
  bit [63:0]   range_base = '0;     // STREAM_RANGE: keys below a prefix
  int          range_length = 0;

  // CORE RESET WINDOW
  // The window in which no transfer may complete is known from the pin: it
  // starts at the third core edge after the pin falls and ends with the
  // second edge after it rises.
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  bit     core_in_reset = 1'b1;
  bit     core_ready_for_checks = 1'b0;
  longint core_reset_end_cycle = 0;
  longint first_lookup_after_reset = -1;
  longint first_update_after_reset = -1;

  // HANDSHAKE EVENTS FOR THE DRIVERS
  bit lookup_fired = 1'b0;
  bit update_fired = 1'b0;

  // PREVIOUS OUTPUT STATE FOR STABILITY CHECKS
  bit        result_waiting = 1'b0;
  bit [25:0] result_waiting_payload = '0;
  bit        response_waiting = 1'b0;
  bit [14:0] response_waiting_payload = '0;

  longint last_result_cycle = 0;
  int     stall_limit = 60000;

  // CORE MONITOR
  function automatic void monitor_core();
    int       tag;
    int       margin;
    command_t command;

    core_cycle++;

    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end
    else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
    end

    if (!core_rst_n && core_low_edges == 3) begin
      core_in_reset = 1'b1;
      clear_scoreboard();
      result_waiting = 1'b0;
      response_waiting = 1'b0;
    end
    if (core_rst_n && core_in_reset && core_high_edges == 2) begin
      core_reset_end_cycle = core_cycle;
      first_lookup_after_reset = -1;
      first_update_after_reset = -1;
    end

    lookup_fired = 1'b0;
    update_fired = 1'b0;

    if (core_in_reset) begin
      if (core_ready_for_checks) begin
        `CHECK(!(lookup_valid && lookup_ready === 1'b1) && !(update_valid && update_ready === 1'b1) &&
               !(result_valid === 1'b1 && result_ready) && !(response_valid === 1'b1 && response_ready),
               $sformatf("a transfer completed while the core is in reset (lookup %b%b update %b%b result %b%b response %b%b)",
                         lookup_valid, lookup_ready, update_valid, update_ready,
                         result_valid, result_ready, response_valid, response_ready))
      end
      if (core_rst_n && core_high_edges >= 2) begin
        core_in_reset = 1'b0;
        core_ready_for_checks = 1'b1;
        last_result_cycle = core_cycle;
      end
    end
    else begin
      `CHECK(!$isunknown({lookup_ready, update_ready, result_valid, response_valid}),
             $sformatf("handshake output unknown: lookup_ready %b update_ready %b result_valid %b response_valid %b",
                       lookup_ready, update_ready, result_valid, response_valid))

      // stability of offered results and responses
      if (result_waiting)
        `CHECK(result_valid === 1'b1 && {result_tag, result_slot, result_hit} == result_waiting_payload,
               "a result was withdrawn or changed before result_ready took it")
      if (response_waiting)
        `CHECK(response_valid === 1'b1 && {response_slot, response_status} == response_waiting_payload,
               "a response was withdrawn or changed before response_ready took it")
      result_waiting = result_valid === 1'b1 && !result_ready;
      result_waiting_payload = {result_tag, result_slot, result_hit};
      response_waiting = response_valid === 1'b1 && !response_ready;
      response_waiting_payload = {response_slot, response_status};

      // response
      if (response_valid === 1'b1 && response_ready) begin
        `CHECK(!$isunknown({response_slot, response_status}), "response payload unknown")
        if (commands_taken.size() == 0)
          fail($sformatf("response %0d/%0d with no command outstanding", response_status, response_slot));
        else begin
          command = commands_taken.pop_front();
          command_response_cycle[command.id] = core_cycle;
          check_response(command, response_status, response_slot);
          responses_seen++;
        end
      end

      // result
      if (result_valid === 1'b1 && result_ready) begin
        tag = result_tag;
        last_result_cycle = core_cycle;
        `CHECK(!$isunknown({result_tag, result_slot, result_hit}), "result payload unknown")
        if (!pending[tag])
          fail($sformatf("result with tag %0d, which is not outstanding", tag));
        else begin
          check_result(tag, result_hit, result_slot);
          if (pending_timed[tag] && lookup_serial == pending_serial[tag] + 1) begin
            margin = (3 * pending_reads[tag] + 4) - int'(core_cycle - pending_cycle[tag]);
            latency_checked++;
            if (margin == 1)
              latency_exact++;
            if (latency_worst_margin == -1000 || margin < latency_worst_margin)
              latency_worst_margin = margin;
            `CHECK(margin >= 0, $sformatf("lookup tag %0d of %0d reads took %0d cycles, above 3n + 4",
                                          tag, pending_reads[tag], core_cycle - pending_cycle[tag]))
          end
          if (fairness_watch) begin
            int later_pending = 0;
            int overtaken;
            for (int other = 0; other < 4096; other++)
              if (pending[other] && pending_serial[other] > pending_serial[tag])
                later_pending++;
            overtaken = int'(lookup_serial - 1 - pending_serial[tag]) - later_pending;
            if (overtaken > fairness_worst)
              fairness_worst = overtaken;
            `CHECK(overtaken <= fairness_limit,
                   $sformatf("lookup tag %0d was overtaken by %0d later lookups, above %0d", tag, overtaken, fairness_limit))
          end
          if (symmetry_watch)
            symmetry_result_at[int'(pending_serial[tag] - symmetry_serial_base)] = core_cycle - symmetry_first;
          foreach (holds[index])
            if (pending_serial[tag] < holds[index].serial_limit)
              holds[index].waiting--;
          for (int index = holds.size() - 1; index >= 0; index--)
            if (holds[index].waiting <= 0)
              holds.delete(index);
          pending[tag] = 1'b0;
          pending_count--;
          results_taken++;
          results_total++;
          if (result_hit)
            hits_taken++;
        end
      end

      // command taken
      if (update_valid && update_ready === 1'b1) begin
        command = command_offered;
        update_fired = 1'b1;
        `CHECK(commands_taken.size() == 0, "a command was taken before the previous response was accepted")
        command.accept_cycle = core_cycle;
        command.serial_at_accept = lookup_serial;
        command_accept_cycle[command.id] = core_cycle;
        commands_taken.push_back(command);
        updates_taken++;
        if (first_update_after_reset < 0)
          first_update_after_reset = core_cycle;
      end

      // lookup taken
      if (lookup_valid && lookup_ready === 1'b1) begin
        tag = lookup_tag;
        lookup_fired = 1'b1;
        `CHECK(!pending[tag], $sformatf("bench reused tag %0d", tag))
        pending[tag] = 1'b1;
        pending_key[tag] = lookup_key;
        pending_version[tag] = history.size();
        pending_serial[tag] = lookup_serial;
        pending_cycle[tag] = core_cycle;
        pending_reads[tag] = -1;
        // a lookup alone in the slice, with the engine idle, meets no bank wait
        pending_timed[tag] = check_latency && pending_count == 0 && lookup_queue.size() == 0 &&
                             lookup_stream == STREAM_NONE && commands_taken.size() == 0 && !update_valid;
        if (symmetry_watch) begin
          if (symmetry_first < 0)
            symmetry_first = core_cycle;
          symmetry_taken_at[int'(lookup_serial - symmetry_serial_base)] = core_cycle - symmetry_first;
        end
        if (track_reads || pending_timed[tag]) begin
          pending_reads[tag] = expected_reads(lookup_key);
          reads_expected += pending_reads[tag];
        end
        lookup_serial++;
        pending_count++;
        lookups_taken++;
        if (first_lookup_after_reset < 0)
          first_lookup_after_reset = core_cycle;
      end

      if (!result_ready || pending_count == 0)
        last_result_cycle = core_cycle;
      if (core_cycle - last_result_cycle > stall_limit)
        abort($sformatf("no result for %0d cycles with %0d lookups outstanding", stall_limit, pending_count));
    end
  endfunction

  always @(posedge core_clk)
    monitor_core();

  // CORE DRIVERS
  function automatic int take_tag();
    for (int attempt = 0; attempt < 4096; attempt++) begin
      int tag = next_tag;
      next_tag = (next_tag + 1) % 4096;
      if (!pending[tag])
        return tag;
    end
    abort("no free lookup tag");
    return 0;
  endfunction

  function automatic bit [63:0] workload_key();
    bit [63:0] base = chain_base[random_below(chain_base.size())];
    int        position = random_range(28, 44);
    while (position < 63 && base[63 - position])
      position++;
    return base ^ (64'd1 << (63 - position));
  endfunction

  function automatic bit [63:0] random_lookup_key();
    int choice = random_below(100);
    if (choice < 50 && present_routes.size() > 0) begin
      route_t route = present_routes[random_below(present_routes.size())];
      return key_below(route_prefix(route), route_length(route));
    end
    if (choice < 85 && anchors.size() > 0)
      return key_below(anchors[random_below(anchors.size())], random_range(0, 64));
    return random64();
  endfunction

  function automatic bit [63:0] next_stream_key();
    case (lookup_stream)
      STREAM_LIST:     return stream_keys[random_below(stream_keys.size())];
      STREAM_RANDOM:   return random_lookup_key();
      STREAM_WORKLOAD: return workload_key();
      STREAM_RANGE:    return key_below(range_base, range_length);
      default:         return random64();
    endcase
  endfunction

  function automatic bit ready_value(ready_mode_t mode, int percent);
    case (mode)
      READY_HIGH:   return 1'b1;
      READY_LOW:    return 1'b0;
      default:      return chance(percent);
    endcase
  endfunction

  function automatic void drive_core();
    // lookup source
    if (lookup_fired)
      lookup_valid = 1'b0;
    if (!lookup_valid && !(lookup_fired && chance(lookup_gap_percent))) begin
      if (lookup_queue.size() > 0 || lookup_stream != STREAM_NONE) begin
        lookup_key = lookup_queue.size() > 0 ? lookup_queue.pop_front() : next_stream_key();
        lookup_tag = 12'(take_tag());
        lookup_valid = 1'b1;
      end
    end

    // command source
    if (update_fired)
      update_valid = 1'b0;
    if (!update_valid && command_queue.size() > 0 && !chance(update_gap_percent)) begin
      command_offered = command_queue.pop_front();
      update_op = command_offered.op;
      update_key = command_offered.key;
      update_length = command_offered.length;
      update_valid = 1'b1;
    end

    result_ready = ready_value(result_ready_mode, result_ready_percent);
    response_ready = ready_value(response_ready_mode, response_ready_percent);
  endfunction

  // FABRIC RESET WINDOW
  int  fabric_low_edges = 0;
  int  fabric_high_edges = 0;
  bit  fabric_in_reset = 1'b1;
  bit  fabric_ready_for_checks = 1'b0;

  // AHB MASTER
  typedef struct {
    int        id;
    bit        write;
    bit [11:0] address;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit [31:0] data;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  int           ahb_next_id = 0;
  bit           ahb_pipelined = 1'b0;

  bit           ahb_done[int];
  bit           ahb_aborted[int];
  bit [31:0]    ahb_read_data[int];
  bit           ahb_error[int];
  int           ahb_waits[int];
  realtime      ahb_start_time[int];
  realtime      ahb_end_time[int];
  longint       ahb_start_lookups[int];
  longint       ahb_end_lookups[int];
  longint       ahb_start_hits[int];
  longint       ahb_end_hits[int];
  longint       ahb_start_updates[int];
  longint       ahb_end_updates[int];
  longint       ahb_start_core_cycle[int];
  longint       ahb_end_core_cycle[int];

  bit           ahb_address_busy = 1'b0;
  ahb_request_t ahb_address_request;
  bit           ahb_data_busy = 1'b0;
  ahb_request_t ahb_data_request;
  int           ahb_data_waits = 0;
  bit           ahb_error_first = 1'b0;

  int           ahb_okay_count = 0;
  int           ahb_okay_min_waits = 1000;
  int           ahb_okay_max_waits = 0;

  function automatic void ahb_finish(ahb_request_t request, bit aborted, bit [31:0] data, bit error, int waits);
    ahb_done[request.id] = 1'b1;
    ahb_aborted[request.id] = aborted;
    ahb_read_data[request.id] = data;
    ahb_error[request.id] = error;
    ahb_waits[request.id] = waits;
    ahb_end_time[request.id] = $realtime;
    ahb_end_lookups[request.id] = lookups_taken;
    ahb_end_hits[request.id] = hits_taken;
    ahb_end_updates[request.id] = updates_taken;
    ahb_end_core_cycle[request.id] = core_cycle;
    if (!aborted && !error) begin
      ahb_okay_count++;
      if (waits < ahb_okay_min_waits)
        ahb_okay_min_waits = waits;
      if (waits > ahb_okay_max_waits)
        ahb_okay_max_waits = waits;
    end
  endfunction

  // FABRIC MONITOR
  function automatic void monitor_fabric();
    fabric_cycle++;

    if (!fabric_rst_n) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
    end
    else begin
      fabric_low_edges = 0;
      if (fabric_high_edges < 1000000)
        fabric_high_edges++;
    end

    // The master abandons its access as soon as the fabric reset pin falls.
    if (!fabric_rst_n) begin
      if (ahb_data_busy)
        ahb_finish(ahb_data_request, 1'b1, '0, 1'b0, ahb_data_waits);
      if (ahb_address_busy)
        ahb_finish(ahb_address_request, 1'b1, '0, 1'b0, 0);
      ahb_data_busy = 1'b0;
      ahb_address_busy = 1'b0;
      fabric_in_reset = 1'b1;
    end
    else if (fabric_in_reset && fabric_high_edges >= 3) begin
      fabric_in_reset = 1'b0;
      fabric_ready_for_checks = 1'b1;
    end

    if (!fabric_in_reset && fabric_ready_for_checks) begin
      `CHECK(!$isunknown({ahb_hreadyout, ahb_hresp}), "AHB HREADYOUT or HRESP unknown")

      if (ahb_data_busy) begin
        if (ahb_hreadyout !== 1'b1) begin
          if (ahb_hresp) begin
            `CHECK(!ahb_error_first, "ERROR response held for more than one cycle with HREADYOUT low")
            ahb_error_first = 1'b1;
          end
          else
            `CHECK(!ahb_error_first, "first ERROR cycle not followed by the second")
          ahb_data_waits++;
        end
        else begin
          `CHECK(ahb_hresp == ahb_error_first,
                 ahb_hresp ? "ERROR response without its first cycle" : "ERROR response withdrawn in its second cycle")
          if (!ahb_data_request.write && !ahb_hresp)
            `CHECK(!$isunknown(ahb_hrdata), "AHB read data unknown")
          ahb_finish(ahb_data_request, 1'b0, ahb_hrdata, ahb_hresp, ahb_data_waits - (ahb_hresp ? 1 : 0));
          ahb_data_busy = 1'b0;
        end
      end
      else
        `CHECK(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
               $sformatf("idle AHB slave must show HREADYOUT high and OKAY (HREADYOUT %b HRESP %b)", ahb_hreadyout, ahb_hresp))

      if (ahb_address_busy && ahb_hready === 1'b1) begin
        ahb_data_request = ahb_address_request;
        ahb_data_busy = 1'b1;
        ahb_address_busy = 1'b0;
        ahb_data_waits = 0;
        ahb_error_first = 1'b0;
        ahb_start_time[ahb_data_request.id] = $realtime;
        ahb_start_lookups[ahb_data_request.id] = lookups_taken;
        ahb_start_hits[ahb_data_request.id] = hits_taken;
        ahb_start_updates[ahb_data_request.id] = updates_taken;
        ahb_start_core_cycle[ahb_data_request.id] = core_cycle;
      end
    end
  endfunction

  always @(posedge fabric_clk)
    monitor_fabric();

  bit ahb_manual = 1'b0;  // a test drives the bus pins itself

  function automatic void drive_fabric();
    if (ahb_manual)
      return;
    if (ahb_data_busy)
      ahb_hwdata = ahb_data_request.data;
    if (!ahb_address_busy && fabric_rst_n && fabric_high_edges >= 2 && ahb_queue.size() > 0 &&
        (ahb_pipelined || !ahb_data_busy)) begin
      ahb_address_request = ahb_queue.pop_front();
      ahb_address_busy = 1'b1;
    end
    if (ahb_address_busy) begin
      ahb_hsel = 1'b1;
      ahb_htrans = ahb_address_request.trans;
      ahb_haddr = ahb_address_request.address;
      ahb_hwrite = ahb_address_request.write;
      ahb_hsize = ahb_address_request.size;
    end
    else begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwrite = 1'b0;
    end
  endfunction

  // CLOCKS
  event core_step;
  event fabric_step;

  // Inputs change on the falling edge, half a cycle clear of the sampling edge.
  task automatic run_core_clock();
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      drive_core();
      -> core_step;
      #(core_period / 2.0);
    end
  endtask

  // The fabric clock gains 1 ps every 13 cycles so that its phase against
  // the core clock keeps moving instead of repeating. It stops, low, while a
  // large table loads: the register port is idle then, and its clock would
  // cost a quarter of the simulation time.
  bit fabric_clock_stopped = 1'b0;

  task automatic run_fabric_clock();
    int count = 0;
    #(0.001 * random_range(1, 2499));
    forever begin
      while (fabric_clock_stopped)
        @(core_step);
      fabric_clk = 1'b1;
      #(fabric_period / 2.0);
      fabric_clk = 1'b0;
      drive_fabric();
      -> fabric_step;
      #(fabric_period / 2.0);
      count++;
      if (count % 13 == 0)
        #0.001;
    end
  endtask

  // WAITING
  task automatic core_cycles(int cycles);
    repeat (cycles) @(core_step);
  endtask

  task automatic fabric_cycles(int cycles);
    repeat (cycles) @(fabric_step);
  endtask

  task automatic wait_lookups(int timeout = 20000);
    int     waited = 0;
    longint seen = results_taken;
    while (lookup_queue.size() > 0 || lookup_valid || pending_count > 0) begin
      @(core_step);
      waited++;
      if (results_taken != seen || !result_ready) begin
        seen = results_taken;
        waited = 0;
      end
      if (waited > timeout)
        abort($sformatf("%0d lookups not answered within %0d cycles", pending_count + lookup_queue.size(), timeout));
    end
  endtask

  // The time-out runs from the last response, so a long queue can drain.
  task automatic wait_commands(int timeout = 100000);
    int waited = 0;
    int seen = responses_seen;
    while (command_queue.size() > 0 || update_valid || commands_taken.size() > 0) begin
      @(core_step);
      waited++;
      if (responses_seen != seen) begin
        seen = responses_seen;
        waited = 0;
      end
      if (waited > timeout)
        abort($sformatf("command %0d not answered within %0d cycles", responses_seen, timeout));
    end
  endtask

  task automatic wait_quiet();
    wait_commands();
    wait_lookups();
  endtask

  // COMMAND TASKS
  function automatic int push_command(bit [1:0] op, bit [63:0] key, int length);
    command_t command;
    command.id = commands_pushed++;
    command.op = op;
    command.key = key;
    command.length = 7'(length);
    command.accept_cycle = 0;
    command.serial_at_accept = 0;
    command_queue.push_back(command);
    return command.id;
  endfunction

  task automatic run_command(bit [1:0] op, bit [63:0] key, int length,
                             output int status, output int slot, input int timeout = 400000);
    int id = push_command(op, key, length);
    int waited = 0;
    while (!command_status.exists(id)) begin
      @(core_step);
      waited++;
      if (waited > timeout)
        abort($sformatf("command %0d (op %0d key %016h length %0d) not answered within %0d cycles",
                        id, op, key, length, timeout));
    end
    status = command_status[id];
    slot = command_slot[id];
  endtask

  task automatic command_expect(bit [1:0] op, bit [63:0] key, int length, bit [1:0] expected, output int slot);
    int status;
    run_command(op, key, length, status, slot);
    `CHECK(status == expected, $sformatf("op %0d %016h/%0d answered status %0d, expected %0d",
                                         op, key, length, status, expected))
  endtask

  task automatic insert_route(bit [63:0] key, int length, output int slot);
    command_expect(OP_INSERT, key, length, STATUS_DONE, slot);
  endtask

  task automatic delete_route(bit [63:0] key, int length);
    int slot;
    command_expect(OP_DELETE, key, length, STATUS_DONE, slot);
  endtask

  task automatic lookup_wait(bit [63:0] key, output bit hit, output int slot);
    int tag;
    wait_lookups();
    lookup_queue.push_back(key);
    // the tag is only known once the driver offers the key
    while (!(lookup_valid && lookup_key == key))
      @(core_step);
    tag = lookup_tag;
    while (lookup_valid || pending[tag])
      @(core_step);
    hit = last_hit_of_tag[tag];
    slot = last_slot_of_tag[tag];
  endtask

  always @(posedge core_clk)
    if (result_valid === 1'b1 && result_ready && !core_in_reset) begin
      last_hit_of_tag[result_tag] = result_hit;
      last_slot_of_tag[result_tag] = result_slot;
    end

  task automatic expect_lookup(bit [63:0] key, bit hit, int slot, string what);
    bit result_hit_seen;
    int result_slot_seen;
    lookup_wait(key, result_hit_seen, result_slot_seen);
    `CHECK(result_hit_seen == hit && result_slot_seen == slot,
           $sformatf("%0s: lookup %016h gave hit %0d slot %0d, expected hit %0d slot %0d",
                     what, key, result_hit_seen, result_slot_seen, hit, slot))
  endtask

  // Lookups around every present route: inside it, just past its length and
  // at random below it. With the table quiet each answer must be exact.
  task automatic probe_table(int extra = 8);
    foreach (present_routes[index]) begin
      route_t    route = present_routes[index];
      int        length = route_length(route);
      bit [63:0] prefix = route_prefix(route);
      lookup_queue.push_back(prefix);
      lookup_queue.push_back(key_below(prefix, length));
      if (length > 0)
        lookup_queue.push_back(prefix ^ (64'd1 << (64 - length)));
      if (length < 64)
        lookup_queue.push_back(prefix | (64'd1 << (63 - length)));
    end
    repeat (extra)
      lookup_queue.push_back(random64());
    wait_lookups();
  endtask

  // AHB TASKS
  function automatic int ahb_submit(bit write, bit [11:0] address, bit [31:0] data,
                                    bit [2:0] size = HSIZE_WORD, bit [1:0] trans = HTRANS_NONSEQ);
    ahb_request_t request;
    request.id = ahb_next_id++;
    request.write = write;
    request.address = address;
    request.size = size;
    request.trans = trans;
    request.data = data;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id, int timeout = 400);
    int waited = 0;
    while (!ahb_done.exists(id)) begin
      @(fabric_step);
      waited++;
      if (waited > timeout)
        abort($sformatf("AHB access %0d not completed within %0d fabric cycles", id, timeout));
    end
  endtask

  task automatic ahb_access(bit write, bit [11:0] address, bit [31:0] data,
                            output bit [31:0] read_data, output bit error,
                            input bit [2:0] size = HSIZE_WORD);
    int id = ahb_submit(write, address, data, size);
    ahb_wait(id);
    read_data = ahb_read_data[id];
    error = ahb_error[id];
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] value);
    bit error;
    ahb_access(1'b0, address, '0, value, error);
    `CHECK(!error, $sformatf("read of 0x%03h answered ERROR", address))
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] value);
    bit [31:0] unused;
    bit        error;
    ahb_access(1'b1, address, value, unused, error);
    `CHECK(!error, $sformatf("write of 0x%03h answered ERROR", address))
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    read_register(address, value);
    `CHECK(value == expected, $sformatf("%0s (0x%03h) read 0x%08h, expected 0x%08h", name, address, value, expected))
  endtask

  // With no traffic every status register is known from the scoreboard.
  task automatic check_quiet_registers(string when);
    bit [31:0] status;
    bit [31:0] routes;
    bit [31:0] high_water;
    bit [31:0] free;
    int        held;
    read_register(REG_STATUS, status);
    `CHECK(status == {29'd0, default_present(), route_count() > (default_present() ? 1 : 0), 1'b0},
           $sformatf("%0s: STATUS 0x%08h with %0d routes, default route %0d", when, status, route_count(), default_present()))
    read_register(REG_ROUTE_COUNT, routes);
    `CHECK(routes == 32'(route_count()), $sformatf("%0s: ROUTE_COUNT %0d, expected %0d", when, routes, route_count()))
    read_register(REG_HIGH_WATER, high_water);
    `CHECK(high_water == 32'(slots_ever_used),
           $sformatf("%0s: HIGH_WATER %0d, but inserts have reported %0d distinct slots", when, high_water, slots_ever_used))
    read_register(REG_FREE_COUNT, free);
    held = int'(high_water) - int'(routes) - int'(free);
    `CHECK(free[31:14] == 0 && held >= 0 && held <= QUARANTINE_ENTRIES,
           $sformatf("%0s: FREE_COUNT %0d with HIGH_WATER %0d and %0d routes leaves %0d slots unaccounted",
                     when, free, high_water, routes, held))
  endtask

  task automatic check_quiet_counters(string when);
    expect_register(REG_LOOKUP_COUNT, 32'(lookups_taken - lookup_count_base), {when, ": LOOKUP_COUNT"});
    expect_register(REG_HIT_COUNT, 32'(hits_taken - hit_count_base), {when, ": HIT_COUNT"});
    expect_register(REG_UPDATE_COUNT, 32'(updates_taken - update_count_base), {when, ": UPDATE_COUNT"});
    if (track_reads)
      expect_register(REG_READ_COUNT, 32'(reads_expected - read_count_base), {when, ": READ_COUNT"});
  endtask

  // RESETS
  function automatic bit core_reset_done();
    return core_rst_n && !core_in_reset;
  endfunction

  // Delay from a drive point (a falling edge) to a random moment of the
  // cycle at least 20 ps away from a rising edge.
  function automatic real random_phase(real period);
    int period_ps = int'(period * 1000.0);
    int delay = random_range(20, period_ps - 20) - period_ps / 2;
    if (delay <= 0)
      delay += period_ps;
    return 0.001 * delay;
  endfunction

  // Pulls the core reset pin at a random phase, holds it for at least the
  // given number of core cycles and waits for the end of the reset window.
  task automatic pulse_core_reset(int cycles);
    @(core_step);
    #(random_phase(core_period));
    core_rst_n = 1'b0;
    repeat (cycles + 1)
      @(core_step);
    #(random_phase(core_period));
    core_rst_n = 1'b1;
    while (!core_reset_done())
      @(core_step);
  endtask

  // Called at a fabric drive point. The window end is left to the caller,
  // which can then offer an access in the first cycle after it.
  task automatic pulse_fabric_reset(int cycles);
    #(random_phase(fabric_period));
    fabric_rst_n = 1'b0;
    repeat (cycles + 1)
      @(fabric_step);
    #(random_phase(fabric_period));
    fabric_rst_n = 1'b1;
  endtask

  // Quiet reset between directed sequences, so that each starts empty.
  task automatic fresh_table();
    wait_quiet();
    pulse_core_reset(12);
    core_cycles(2);
  endtask

  // RUN END
  task automatic finish_run();
    lookup_stream = STREAM_NONE;
    command_queue.delete();
    result_ready_mode = READY_HIGH;
    response_ready_mode = READY_HIGH;
    wait_quiet();
    `CHECK(pending_count == 0 && commands_taken.size() == 0, "work still outstanding at the end of the run")
    check_quiet_registers("end of run");
    if (latency_checked > 0)
      note($sformatf("latency: %0d lookups checked against 3n + 4, %0d at exactly 3n + 3, smallest margin %0d",
                     latency_checked, latency_exact, latency_worst_margin));
    if (ahb_okay_count > 0)
      note($sformatf("AHB: %0d OKAY accesses, %0d to %0d wait states", ahb_okay_count, ahb_okay_min_waits, ahb_okay_max_waits));
    note($sformatf("%0d lookups, %0d results, %0d commands, %0d core cycles", lookup_serial, results_total, responses_seen, core_cycle));
    $display("checks %0d, failures %0d", checks, failures);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks failed", failures, checks);
    $finish;
  endtask

  // RESULT COLLECTOR FAIRNESS
  // On an empty table every lookup ends without a memory read, and lanes
  // start in the order of the transfers, so lookups finish in that order.
  // The collector takes finished lanes in rotation, so no lookup can then be
  // overtaken by more later lookups than there are other lanes.
  task automatic collector_fairness(int lookups);
    bit [31:0] config_value;
    longint    target = results_taken + lookups;
    read_register(REG_CONFIG, config_value);
    fairness_limit = int'(config_value[4:0]) - 1;
    fairness_worst = 0;
    fairness_watch = 1'b1;
    result_ready_mode = READY_RANDOM;
    result_ready_percent = 30;
    for (int index = 0; index < lookups; index++)
      lookup_queue.push_back(random64());
    wait_lookups();
    fairness_watch = 1'b0;
    result_ready_mode = READY_HIGH;
    note($sformatf("collector: %0d lookups on an empty table, at most %0d overtaken by later ones (limit %0d)",
                   lookups, fairness_worst, fairness_limit));
    `CHECK(results_taken >= target, "fairness lookups not all answered")
  endtask

  // BASIC
  task automatic test_basic();
    int slot8, slot16, slot24, slot32, slot64, slot_default, slot;
    int class_short, class_long, class_mid;
    bit [63:0] host = ipv4(10, 1, 2, 3) | 64'h00000000_DEADBEEF;

    check_latency = 1'b1;

    // empty table
    expect_lookup(ipv4(10, 1, 2, 3), 1'b0, 0, "empty table");
    collector_fairness(3000);
    command_expect(OP_FIND, ipv4(10, 0, 0, 0), 8, STATUS_ABSENT, slot);
    command_expect(OP_DELETE, ipv4(10, 0, 0, 0), 8, STATUS_ABSENT, slot);
    command_expect(OP_FIND, 64'd0, 0, STATUS_ABSENT, slot);

    // nested chain
    insert_route(ipv4(10, 0, 0, 0), 8, slot8);
    probe_table();
    command_expect(OP_INSERT, ipv4(10, 0, 0, 0), 8, STATUS_EXISTS, slot);
    `CHECK(slot == slot8, "second insert of 10/8 named another slot")
    insert_route(ipv4(10, 1, 0, 0), 16, slot16);
    probe_table();
    insert_route(ipv4(10, 1, 2, 0), 24, slot24);
    probe_table();
    insert_route(ipv4(10, 1, 2, 3), 32, slot32);
    probe_table();
    insert_route(host, 64, slot64);
    probe_table();

    expect_lookup(host, 1'b1, slot64, "/64 route");
    expect_lookup(ipv4(10, 1, 2, 3) | 64'h1, 1'b1, slot32, "/32 route");
    expect_lookup(ipv4(10, 1, 2, 4), 1'b1, slot24, "/24 route");
    expect_lookup(ipv4(10, 1, 3, 0), 1'b1, slot16, "/16 route");
    expect_lookup(ipv4(10, 2, 0, 0), 1'b1, slot8, "/8 route");
    expect_lookup(ipv4(11, 0, 0, 0), 1'b0, 0, "outside every route");

    // finds, with key bits beyond the length ignored
    command_expect(OP_FIND, ipv4(10, 1, 255, 255), 16, STATUS_EXISTS, slot);
    `CHECK(slot == slot16, "find of 10.1/16 named another slot")
    command_expect(OP_FIND, ipv4(10, 1, 0, 0), 15, STATUS_ABSENT, slot);
    command_expect(OP_FIND, ipv4(10, 1, 0, 0), 17, STATUS_ABSENT, slot);
    command_expect(OP_INSERT, ipv4(10, 1, 2, 3), 16, STATUS_EXISTS, slot);
    `CHECK(slot == slot16, "insert of a present route with extra key bits named another slot")

    // delete the middle of the chain
    delete_route(ipv4(10, 1, 2, 0), 24);
    probe_table();
    expect_lookup(ipv4(10, 1, 2, 4), 1'b1, slot16, "after deleting 10.1.2/24");
    expect_lookup(ipv4(10, 1, 2, 3), 1'b1, slot32, "after deleting 10.1.2/24");
    expect_lookup(host, 1'b1, slot64, "after deleting 10.1.2/24");
    command_expect(OP_FIND, ipv4(10, 1, 2, 0), 24, STATUS_ABSENT, slot);
    command_expect(OP_DELETE, ipv4(10, 1, 2, 0), 24, STATUS_ABSENT, slot);

    // default route
    insert_route(64'hFFFF_0000_1234_5678, 0, slot_default);
    probe_table();
    expect_lookup(ipv4(11, 0, 0, 0), 1'b1, slot_default, "default route");
    expect_lookup(ipv4(10, 2, 0, 0), 1'b1, slot8, "10/8 beside the default route");
    command_expect(OP_FIND, 64'd0, 0, STATUS_EXISTS, slot);
    `CHECK(slot == slot_default, "find of the default route named another slot")
    command_expect(OP_INSERT, 64'h1, 0, STATUS_EXISTS, slot);
    `CHECK(slot == slot_default, "second insert of the default route named another slot")
    check_quiet_registers("with the default route");
    delete_route(64'd0, 0);
    expect_lookup(ipv4(11, 0, 0, 0), 1'b0, 0, "after deleting the default route");
    command_expect(OP_DELETE, 64'd0, 0, STATUS_ABSENT, slot);
    probe_table();

    // reserved opcode and lengths above 64 change nothing
    command_expect(OP_RESERVED, ipv4(10, 0, 0, 0), 8, STATUS_ABSENT, slot);
    command_expect(OP_RESERVED, ipv4(12, 0, 0, 0), 8, STATUS_ABSENT, slot);
    command_expect(OP_FIND, ipv4(10, 0, 0, 0), 8, STATUS_EXISTS, slot);
    `CHECK(slot == slot8, "10/8 lost its slot after a reserved opcode")
    command_expect(OP_FIND, ipv4(12, 0, 0, 0), 8, STATUS_ABSENT, slot);
    for (int length = 65; length <= 127; length += 31) begin
      command_expect(OP_INSERT, ipv4(13, 0, 0, 0), length, STATUS_ABSENT, slot);
      command_expect(OP_FIND, ipv4(10, 0, 0, 0), length, STATUS_ABSENT, slot);
      command_expect(OP_DELETE, ipv4(10, 0, 0, 0), length, STATUS_ABSENT, slot);
    end
    probe_table();
    check_quiet_registers("after the reserved opcode");

    // routes of one class: equal padded keys, different lengths
    insert_route(ipv4(20, 0, 0, 0), 24, class_long);
    probe_table();
    insert_route(ipv4(20, 0, 0, 0), 8, class_short);
    probe_table();
    insert_route(ipv4(20, 0, 0, 0), 16, class_mid);
    probe_table();
    command_expect(OP_DELETE, ipv4(20, 0, 0, 0), 12, STATUS_ABSENT, slot);
    command_expect(OP_FIND, ipv4(20, 0, 0, 0), 20, STATUS_ABSENT, slot);
    command_expect(OP_FIND, ipv4(20, 0, 0, 0), 16, STATUS_EXISTS, slot);
    expect_lookup(ipv4(20, 0, 0, 9), 1'b1, class_long, "class of 20/8");
    expect_lookup(ipv4(20, 0, 1, 0), 1'b1, class_mid, "class of 20/8");
    expect_lookup(ipv4(20, 1, 0, 0), 1'b1, class_short, "class of 20/8");
    delete_route(ipv4(20, 0, 0, 0), 16);
    probe_table();
    delete_route(ipv4(20, 0, 0, 0), 24);
    probe_table();

    // one-bit routes and neighbouring host routes
    insert_route(64'h8000_0000_0000_0000, 1, slot);
    insert_route(64'h0000_0000_0000_0000, 1, slot);
    probe_table();
    for (int index = 0; index < 6; index++) begin
      insert_route(64'h1234_5678_9ABC_DEF0 + 64'(index), 64, slot);
      probe_table(2);
    end
    insert_route(64'h1234_5678_9ABC_DEF0, 62, slot);
    probe_table();
    insert_route(ipv4(10, 1, 2, 0), 24, slot24);
    probe_table();
    delete_route(ipv4(10, 0, 0, 0), 8);
    probe_table();
    delete_route(64'h0, 1);
    probe_table();
    check_quiet_registers("end of the directed sequence");
  endtask

  // DR
  task automatic background_probe(bit on);
    stream_keys.delete();
    if (on) begin
      foreach (present_routes[index])
        stream_keys.push_back(route_prefix(present_routes[index]));
      stream_keys.push_back(ipv4(10, 1, 2, 9));
      stream_keys.push_back(ipv4(10, 0, 0, 1));
      stream_keys.push_back(ipv4(10, 9, 9, 9));
      stream_keys.push_back(ipv4(11, 0, 0, 0));
      lookup_stream = STREAM_LIST;
    end
    else begin
      lookup_stream = STREAM_NONE;
      wait_lookups();
    end
  endtask

  task automatic dr_command(bit [1:0] op, bit [63:0] key, int length, bit [1:0] expected);
    int slot;
    background_probe(1'b1);
    command_expect(op, key, length, expected, slot);
    background_probe(1'b0);
    probe_table();
  endtask

  task automatic test_dr();
    int        slot_c;
    int        slot_d;
    int        slot;
    bit [63:0] chain_key;
    bit [63:0] key_k;
    int        misses;
    int        hits_total;
    string     hits_text;
    int        slot_m;

    result_ready_mode = READY_RANDOM;
    result_ready_percent = 70;

    // DR-1: a spliced node word must not be taken for a live node
    note("DR-1 sequence");
    dr_command(OP_INSERT, ipv4(10, 0, 0, 0), 8, STATUS_DONE);
    dr_command(OP_INSERT, ipv4(10, 1, 0, 0), 16, STATUS_DONE);
    dr_command(OP_DELETE, ipv4(10, 0, 0, 0), 8, STATUS_DONE);
    dr_command(OP_INSERT, ipv4(10, 1, 2, 0), 24, STATUS_DONE);
    dr_command(OP_DELETE, ipv4(10, 1, 0, 0), 16, STATUS_DONE);
    dr_command(OP_INSERT, ipv4(10, 0, 0, 0), 8, STATUS_DONE);
    dr_command(OP_INSERT, ipv4(10, 1, 0, 0), 16, STATUS_DONE);
    dr_command(OP_DELETE, ipv4(10, 1, 2, 0), 24, STATUS_DONE);
    dr_command(OP_INSERT, ipv4(10, 1, 2, 0), 24, STATUS_DONE);
    dr_command(OP_DELETE, ipv4(10, 0, 0, 0), 8, STATUS_DONE);
    dr_command(OP_DELETE, ipv4(10, 1, 0, 0), 16, STATUS_DONE);
    dr_command(OP_DELETE, ipv4(10, 1, 2, 0), 24, STATUS_DONE);
    expect_lookup(ipv4(10, 1, 2, 9), 1'b0, 0, "DR-1 table emptied");

    // DR-2: a link swap must replace the word, not merge into it
    note("DR-2 sequence");
    fresh_table();
    insert_route(ipv4(10, 0, 0, 0), 8, slot);
    insert_route(ipv4(10, 1, 0, 0), 16, slot);
    insert_route(ipv4(10, 1, 2, 0), 24, slot_c);
    insert_route(ipv4(10, 0, 0, 0), 16, slot_d);
    expect_lookup(ipv4(10, 0, 0, 1), 1'b1, slot_d, "DR-2 10.0.0.1");
    expect_lookup(ipv4(10, 1, 2, 9), 1'b1, slot_c, "DR-2 10.1.2.9");
    probe_table();

    // Review case 1: a lookup that overlaps two updates must not miss when
    // every table version matched its key.
    note("review case 1: lookup overlapping an insert and a delete");
    // The leaf that K reaches is inserted right after M, so that the sweep of
    // the delete meets it early while older walks of K are still on the chain.
    fresh_table();
    insert_route(64'h20 << 56, 8, slot_m);
    insert_route({8'h20, 2'b10, 54'd0}, 64, slot);
    for (int depth = 0; depth < 50; depth++) begin
      chain_key = {8'h20, 2'b10, 54'd0} | (64'd1 << (53 - depth)) | (random64() & ((64'd1 << (53 - depth)) - 1));
      insert_route(chain_key, 64, slot);
    end
    key_k = {8'h20, 2'b11, 54'd0};
    stream_keys.delete();
    for (int index = 0; index < 8; index++)
      stream_keys.push_back(key_k | 64'(index));
    result_ready_mode = READY_HIGH;
    watch_key_enable = 1'b1;
    watch_key_mask = prefix_mask(10);
    watch_key_value = key_k;
    watch_hits.delete();
    watch_misses = 0;
    lookup_stream = STREAM_LIST;
    core_cycles(200);
    // the race depends on timing, so the pair is run four times, each
    // followed by the reverse pair that restores M
    for (int round = 0; round < 4; round++) begin
      void'(push_command(OP_INSERT, key_k, 10));
      void'(push_command(OP_DELETE, 64'h20 << 56, 8));
      wait_commands();
      core_cycles(300 + 29 * round);
      void'(push_command(OP_INSERT, 64'h20 << 56, 8));
      void'(push_command(OP_DELETE, key_k, 10));
      wait_commands();
      core_cycles(250 + 31 * round);
    end
    lookup_stream = STREAM_NONE;
    wait_lookups();
    watch_key_enable = 1'b0;
    misses = watch_misses;
    hits_text = "";
    hits_total = 0;
    foreach (watch_hits[slot_hit]) begin
      hits_text = {hits_text, $sformatf(" slot %0d: %0d", slot_hit, watch_hits[slot_hit])};
      hits_total += watch_hits[slot_hit];
    end
    note($sformatf("review case 1: %0d lookups of K answered, %0d misses, hits by slot:%0s (M first in slot %0d)",
                   misses + hits_total, misses, hits_text, slot_m));
    `CHECK(misses == 0, $sformatf("review case 1: %0d lookups of K missed although every version matched", misses))
    `CHECK(watch_hits.num() >= 2, "review case 1: K should have hit both M and P during the run")
    probe_table();
  endtask

  // RANDOM
  function automatic route_t random_route();
    bit [63:0] anchor = anchors[random_below(anchors.size())];
    bit [63:0] key = key_below(anchor, random_range(0, 64));
    int        choice = random_below(100);
    int        length;
    if (choice < 3)
      length = 0;
    else if (choice < 35)
      length = random_range(1, 64);
    else begin
      int nested[10] = '{8, 12, 16, 24, 32, 40, 48, 56, 60, 64};
      length = nested[random_below(10)];
    end
    return route_of(key, length);
  endfunction

  function automatic void push_random_command();
    int        choice = random_below(100);
    route_t    fresh = random_route();
    route_t    existing = fresh;
    bit        have = present_routes.size() > 0;
    route_t    route;
    if (have)
      existing = present_routes[random_below(present_routes.size())];
    if (choice < 3) begin
      void'(push_command(OP_RESERVED, route_prefix(existing), route_length(existing)));
      return;
    end
    if (choice < 6) begin
      void'(push_command(2'(random_below(3)), route_prefix(existing), random_range(65, 127)));
      return;
    end
    if (present_routes.size() > 90 && choice < 50)
      choice += 30;
    if (choice < 50) begin
      route = have && chance(20) ? existing : fresh;
      void'(push_command(OP_INSERT, key_below(route_prefix(route), route_length(route)), route_length(route)));
    end
    else if (choice < 78) begin
      route = have && chance(80) ? existing : fresh;
      void'(push_command(OP_DELETE, key_below(route_prefix(route), route_length(route)), route_length(route)));
    end
    else begin
      route = have && chance(60) ? existing : fresh;
      void'(push_command(OP_FIND, key_below(route_prefix(route), route_length(route)), route_length(route)));
    end
  endfunction

  task automatic test_random(int commands);
    int id;
    bit [31:0] value;
    bit [31:0] previous_reads = 0;
    anchors.delete();
    anchors.push_back(random64());
    for (int index = 1; index < 6; index++)
      anchors.push_back(index < 4 ? key_below(anchors[0], random_range(4, 20)) : random64());

    lookup_stream = STREAM_RANDOM;
    lookup_gap_percent = 20;
    update_gap_percent = 30;
    result_ready_mode = READY_RANDOM;
    result_ready_percent = 75;
    response_ready_mode = READY_RANDOM;
    response_ready_percent = 60;

    for (int count = 0; count < commands; count++) begin
      push_random_command();
      while (command_queue.size() > 0)
        @(core_step);
      if (count % 100 == 50) begin
        // counters read during traffic lie between the counts at the start
        // and the end of the access
        id = ahb_submit(1'b0, REG_LOOKUP_COUNT, '0);
        ahb_wait(id);
        `CHECK(!ahb_error[id] && ahb_read_data[id] >= 32'(ahb_start_lookups[id] - lookup_count_base) &&
               ahb_read_data[id] <= 32'(ahb_end_lookups[id] - lookup_count_base),
               $sformatf("LOOKUP_COUNT %0d read during traffic, outside %0d..%0d", ahb_read_data[id],
                         ahb_start_lookups[id], ahb_end_lookups[id]))
        id = ahb_submit(1'b0, REG_HIT_COUNT, '0);
        ahb_wait(id);
        `CHECK(!ahb_error[id] && ahb_read_data[id] >= 32'(ahb_start_hits[id]) && ahb_read_data[id] <= 32'(ahb_end_hits[id]),
               $sformatf("HIT_COUNT %0d read during traffic, outside %0d..%0d", ahb_read_data[id],
                         ahb_start_hits[id], ahb_end_hits[id]))
        id = ahb_submit(1'b0, REG_UPDATE_COUNT, '0);
        ahb_wait(id);
        `CHECK(!ahb_error[id] && ahb_read_data[id] >= 32'(ahb_start_updates[id]) && ahb_read_data[id] <= 32'(ahb_end_updates[id]),
               $sformatf("UPDATE_COUNT %0d read during traffic, outside %0d..%0d", ahb_read_data[id],
                         ahb_start_updates[id], ahb_end_updates[id]))
        read_register(REG_READ_COUNT, value);
        `CHECK(value >= previous_reads, $sformatf("READ_COUNT went back from %0d to %0d", previous_reads, value))
        previous_reads = value;
      end
    end
    wait_commands();
    lookup_stream = STREAM_NONE;
    wait_lookups();
    result_ready_mode = READY_HIGH;
    probe_table(32);
  endtask

  // FULL TABLE
  bit [63:0] fill_keys[$];

  function automatic bit [63:0] fresh_host_key();
    bit [63:0] key;
    do
      key = random64();
    while (slot_of_route.exists(route_of(key, 64)));
    return key;
  endfunction

  // Runs the queued commands of a large load with the fabric clock stopped.
  task automatic load_table();
    wait (ahb_queue.size() == 0 && !ahb_address_busy && !ahb_data_busy);
    fabric_clock_stopped = 1'b1;
    wait_commands();
    fabric_clock_stopped = 1'b0;
  endtask

  // Inserts /64 routes until the table holds `target` routes. In key order
  // each new key walks the short outer edge of the tree, which halves the
  // time of a fill; the low 51 bits stay random.
  task automatic fill_table(int target, bit descending);
    int        pushed = 0;
    bit [63:0] key;
    bit [63:0] planned[bit [63:0]];
    while (route_count() + pushed < target) begin
      key = (64'(descending ? CAPACITY - 1 - pushed : pushed) << 51) | (random64() >> 13);
      if (planned.exists(key) || slot_of_route.exists(route_of(key, 64)))
        continue;
      planned[key] = key;
      fill_keys.push_back(key);
      void'(push_command(OP_INSERT, key, 64));
      pushed++;
    end
    load_table();
    note($sformatf("filled to %0d routes with %0d inserts, %0d core cycles so far", route_count(), pushed, core_cycle));
  endtask

  task automatic lookup_every_route();
    foreach (present_routes[index]) begin
      route_t route = present_routes[index];
      lookup_queue.push_back(key_below(route_prefix(route), route_length(route)));
    end
    wait_lookups();
  endtask

  task automatic sample_finds(int count);
    for (int index = 0; index < count; index++) begin
      route_t route = present_routes[random_below(present_routes.size())];
      void'(push_command(OP_FIND, route_prefix(route), route_length(route)));
    end
    wait_commands();
  endtask

  task automatic test_full();
    int        slot;
    int        id_delete;
    int        id_insert;
    route_t    victim;
    bit [63:0] extra;
    longint    release_cycle;

    fill_table(CAPACITY, 1'b1);
    `CHECK(route_count() == CAPACITY, "table not full after the fill")
    lookup_every_route();
    sample_finds(64);

    // at 8,192 routes
    command_expect(OP_INSERT, fresh_host_key(), 64, STATUS_FULL, slot);
    command_expect(OP_INSERT, fill_keys[3], 63, STATUS_FULL, slot);
    command_expect(OP_INSERT, 64'd0, 0, STATUS_FULL, slot);
    command_expect(OP_INSERT, fill_keys[1], 64, STATUS_EXISTS, slot);
    command_expect(OP_DELETE, fresh_host_key(), 64, STATUS_ABSENT, slot);
    check_quiet_registers("full table");

    // Sweep pace: a delete takes at most 4 cycles for each allocated slot,
    // plus about 4 cycles for each read of its walks.
    begin
      route_t route = route_of(fill_keys[100], 64);
      int     reads = expected_reads(fill_keys[100]);
      int     swept = slots_ever_used;
      int     id = push_command(OP_DELETE, route_prefix(route), 64);
      longint duration;
      longint limit = 4 * swept + 16 * reads + 200;
      wait_commands();
      duration = command_response_cycle[id] - command_accept_cycle[id];
      note($sformatf("delete on the full table: %0d cycles, %0.3f per slot, %0d reads to its leaf, limit %0d",
                     duration, real'(duration) / real'(swept), reads, limit));
      `CHECK(duration <= limit, $sformatf("delete on the full table took %0d cycles for %0d slots, above %0d",
                                          duration, swept, limit))
      command_expect(OP_INSERT, route_prefix(route), 64, STATUS_DONE, slot);
    end

    // Review cases 3 and 5: delete and insert while results wait at the port.
    // The victim is the first route of the fill, the only slot that hosts no
    // tree node, so that its delete has no relocation to hold back behind
    // the waiting results. Its own result waits alone in the result register
    // through the delete; more results fill the lanes before the insert.
    note("review cases 3 and 5: delete then insert in a full table with results held");
    victim = route_of(fill_keys[0], 64);
    result_ready_mode = READY_LOW;
    lookup_queue.push_back(route_prefix(victim));
    core_cycles(200);
    `CHECK(pending_count == 1 && result_valid === 1'b1, "the lookup of the victim is not waiting at the port")
    id_delete = push_command(OP_DELETE, route_prefix(victim), 64);
    for (int waited = 0; waited < 80000 && !command_status.exists(id_delete); waited++)
      @(core_step);
    `CHECK(command_status.exists(id_delete), "the delete did not finish while results were held at the port")
    for (int index = 0; index < 40; index++)
      lookup_queue.push_back(fill_keys[10 + index]);
    core_cycles(200);
    note($sformatf("%0d results held at the port", pending_count));
    extra = fresh_host_key();
    id_insert = push_command(OP_INSERT, extra, 64);
    core_cycles(3000);
    `CHECK(!command_status.exists(id_insert) || command_status[id_insert] == STATUS_DONE,
           "the insert answered other than done while the freed slot was held")
    note($sformatf("insert %0s while the results were held", command_status.exists(id_insert) ? "answered" : "waited"));
    release_cycle = core_cycle;
    result_ready_mode = READY_HIGH;
    wait_commands();
    `CHECK(command_status[id_insert] == STATUS_DONE, "the insert after the delete did not answer done")
    note($sformatf("insert answered %0d cycles after results were released", command_response_cycle[id_insert] - release_cycle));
    wait_lookups();
    command_expect(OP_INSERT, fresh_host_key(), 64, STATUS_FULL, slot);
    expect_lookup(route_prefix(victim), 1'b0, 0, "deleted route");
    expect_lookup(extra, 1'b1, slot_of_route[route_of(extra, 64)], "route inserted after the delete");
    check_quiet_registers("full table after delete and insert");
  endtask

  task automatic test_full_default();
    bit [63:0] low = 64'h0123_4567_89AB_CDEF;
    bit [63:0] key_a = {2'b00, low[61:0]};
    bit [63:0] key_b = {2'b01, low[61:0]};
    bit [63:0] key_c = {2'b10, low[61:0]};
    bit [63:0] key_d = {2'b11, low[61:0]};
    int        slot;
    int        id_a;
    int        id_b;
    longint    taken;

    // Review case 4: the delete of a leaves b's slot a node-word entry, and
    // the delete of b then makes a whole-slot entry for the same slot while
    // results wait at the port. An older entry (from the delete of d)
    // retires in between, so that a second entry for b would take a lower
    // place than the first and retire after it.
    note("review case 4: deletes of a and b with results held");
    insert_route(key_a, 64, slot);
    insert_route(key_b, 64, slot);
    insert_route(key_c, 64, slot);
    insert_route(key_d, 64, slot);
    result_ready_mode = READY_LOW;
    lookup_queue.push_back(key_c);
    core_cycles(100);
    `CHECK(pending_count == 1 && result_valid === 1'b1, "the first lookup is not waiting at the port")
    delete_route(key_d, 64);
    id_a = push_command(OP_DELETE, key_a, 64);
    core_cycles(300);
    note($sformatf("delete of a %0s while the result from before the delete of d waited",
                   command_status.exists(id_a) ? "finished" : "waited"));

    // release that one result and hold the next ones
    taken = results_taken;
    result_ready_mode = READY_HIGH;
    for (int index = 0; index < 40; index++)
      lookup_queue.push_back(index % 2 ? key_b : key_c);
    while (results_taken == taken)
      @(core_step);
    result_ready_mode = READY_LOW;
    while (!command_status.exists(id_a))
      @(core_step);
    id_b = push_command(OP_DELETE, key_b, 64);
    core_cycles(2000);
    note($sformatf("delete of b %0s while results were held", command_status.exists(id_b) ? "finished" : "waited"));
    result_ready_mode = READY_HIGH;
    wait_quiet();
    `CHECK(command_status[id_a] == STATUS_DONE && command_status[id_b] == STATUS_DONE, "deletes of a and b did not answer done")
    probe_table();

    // DR-3: the default route among 8,192 routes
    note("DR-3: default route among 8,192");
    insert_route(64'd0, 0, slot);
    fill_table(CAPACITY, 1'b0);
    `CHECK(route_count() == CAPACITY, "table not full after the fill")
    command_expect(OP_INSERT, fresh_host_key(), 64, STATUS_FULL, slot);
    command_expect(OP_INSERT, 64'd0, 0, STATUS_EXISTS, slot);
    lookup_every_route();
    sample_finds(64);
    expect_lookup(key_a, 1'b1, slot_of_route[route_of(64'd0, 0)], "default route after deleting a");
    check_quiet_registers("full table with the default route");
    delete_route(64'd0, 0);
    command_expect(OP_INSERT, fresh_host_key(), 64, STATUS_DONE, slot);
    command_expect(OP_INSERT, 64'd0, 0, STATUS_FULL, slot);
  endtask

  // CORE RESET
  task automatic test_reset_core();
    int        id_inside;
    int        id_before;
    int        id_straddle;
    int        id_first;
    int        variant;
    longint    lookup_delay;
    longint    update_delay;
    bit        scratch_either;
    bit        branch_done;
    bit [31:0] straddle_value;
    bit [63:0] old_keys[$];

    anchors.delete();
    for (int index = 0; index < 4; index++)
      anchors.push_back(random64());

    for (int round = 0; round < 8; round++) begin
      variant = round % 4;
      scratch_either = 1'b0;
      straddle_value = 32'h5A5A_0000 + 32'(round);

      // traffic with every valid and ready high
      lookup_stream = STREAM_RANDOM;
      lookup_gap_percent = 0;
      update_gap_percent = 0;
      result_ready_mode = READY_HIGH;
      response_ready_mode = READY_HIGH;
      for (int count = 0; count < 12 + random_below(20); count++)
        push_random_command();
      core_cycles(100 + random_below(300));
      if (variant == 1) begin
        id_before = ahb_submit(1'b1, REG_SCRATCH, 32'hC0DE_0000 + 32'(round));
        ahb_wait(id_before);
        `CHECK(!ahb_error[id_before], "SCRATCH write before the core reset answered ERROR")
      end
      while (command_queue.size() < 4)
        push_random_command();
      old_keys.delete();
      foreach (present_routes[index])
        old_keys.push_back(key_below(route_prefix(present_routes[index]), route_length(present_routes[index])));

      branch_done = 1'b0;
      fork
        begin
          if (variant == 2) begin
            // an access that arrives while the core is in reset
            while (core_rst_n)
              @(fabric_step);
            fabric_cycles(4);
            id_inside = ahb_submit(1'b1, REG_SCRATCH, 32'hBAD0_0000 + 32'(round));
            ahb_wait(id_inside, 2000);
            `CHECK(ahb_error[id_inside], "SCRATCH write during the core reset answered OKAY")
          end
          if (variant == 3) begin
            // a write raised just before the reset pin falls
            fabric_cycles(random_below(3));
            id_straddle = ahb_submit(1'b1, REG_SCRATCH, straddle_value);
            ahb_wait(id_straddle, 2000);
          end
          branch_done = 1'b1;
        end
      join_none
      if (variant == 3)
        core_cycles(random_below(8));
      pulse_core_reset(variant == 2 ? random_range(30, 50) : random_range(12, 40));

      // the first register access after the reset ends
      id_first = ahb_submit(1'b0, REG_SCRATCH, '0);
      ahb_wait(id_first, 4000);
      while (!branch_done)
        @(fabric_step);
      if (variant == 3) begin
        scratch_either = !ahb_error[id_straddle] && ahb_end_core_cycle[id_straddle] > core_reset_end_cycle;
        note($sformatf("reset %0d: write raised around the reset pin answered %0s", round,
                       ahb_error[id_straddle] ? "ERROR" : (scratch_either ? "OKAY after the reset" : "OKAY before the reset")));
      end
      `CHECK(!ahb_error[id_first], "first SCRATCH read after the core reset answered ERROR")
      `CHECK(ahb_read_data[id_first] == 0 || (scratch_either && ahb_read_data[id_first] == straddle_value),
             $sformatf("SCRATCH read 0x%08h after the core reset", ahb_read_data[id_first]))

      // offers held through the reset are taken once it ends
      core_cycles(60);
      lookup_delay = first_lookup_after_reset - core_reset_end_cycle;
      update_delay = first_update_after_reset - core_reset_end_cycle;
      `CHECK(first_lookup_after_reset > 0 && lookup_delay <= 4,
             $sformatf("lookup offered through the reset taken %0d cycles after it ended", lookup_delay))
      `CHECK(first_update_after_reset > 0 && update_delay <= 4,
             $sformatf("command offered through the reset taken %0d cycles after it ended", update_delay))
      note($sformatf("reset %0d: first lookup taken %0d and first command %0d cycles after the reset window",
                     round, lookup_delay, update_delay));

      // table empty, counters counted from the reset
      lookup_stream = STREAM_NONE;
      command_queue.delete();
      wait_quiet();
      check_quiet_registers("after a core reset");
      check_quiet_counters("after a core reset");
      expect_register(REG_SCRATCH, scratch_either ? ahb_read_data[id_first] : 32'd0, "SCRATCH after a core reset");
      foreach (old_keys[index])
        lookup_queue.push_back(old_keys[index]);
      probe_table(4);
    end
  endtask

  // FABRIC RESET
  task automatic test_reset_fabric();
    bit [31:0] value_before;
    bit [31:0] value_during;
    bit [31:0] value_after;
    bit [31:0] value;
    int        id;
    int        id_first;
    int        id_again;
    int        phase;
    int        kind;
    bit        completed;
    string     outcome;
    longint    lookups_at_fall;
    longint    results_at_fall;
    longint    cycle_at_fall;
    longint    lookups_in_resets = 0;
    longint    results_in_resets = 0;
    longint    cycles_in_resets = 0;

    anchors.delete();
    for (int index = 0; index < 4; index++)
      anchors.push_back(random64());
    lookup_stream = STREAM_RANDOM;
    lookup_gap_percent = 10;
    result_ready_mode = READY_RANDOM;
    result_ready_percent = 80;

    // Kinds of round: 0 and 2 interrupt a SCRATCH write, 1 resets an idle
    // port after a completed LOOKUP_COUNT clear, 3 interrupts a clear of
    // UPDATE_COUNT.
    for (int round = 0; round < 28; round++) begin
      phase = round / 2 - 1;
      kind = round % 4;
      value_before = 32'h1111_0000 + 32'(round);
      value_during = 32'h2222_0000 + 32'(round);
      value_after = 32'h3333_0000 + 32'(round);

      if (kind == 3) begin
        // commands pause so that UPDATE_COUNT holds still
        command_queue.delete();
        wait_commands();
        read_register(REG_UPDATE_COUNT, value_before);
        `CHECK(value_before == 32'(updates_taken - update_count_base), "UPDATE_COUNT before the fabric reset")
        id = ahb_submit(1'b1, REG_UPDATE_COUNT, 32'hFFFF_FFFF);
      end
      else begin
        while (command_queue.size() < 4)
          push_random_command();
        if (kind == 1) begin
          // A fabric reset pulls the request toggle low, so the clear is
          // made the last access with the toggle left high in every other round.
          if (round % 8 == 5)
            expect_register(REG_ID, ID_VALUE, "ID");
          id = ahb_submit(1'b1, REG_LOOKUP_COUNT, 32'd0);
          ahb_wait(id);
        end
        else begin
          write_register(REG_SCRATCH, value_before);
          id = ahb_submit(1'b1, REG_SCRATCH, value_during);
        end
      end

      // the pin falls in a chosen cycle of the access, -1 being its address phase
      @(fabric_step);
      if (phase >= 0) begin
        while (!ahb_start_time.exists(id) && !ahb_done.exists(id))
          @(fabric_step);
        fabric_cycles(phase);
      end
      lookups_at_fall = lookups_taken;
      results_at_fall = results_taken;
      cycle_at_fall = core_cycle;
      pulse_fabric_reset(random_range(4, 8));
      lookups_in_resets += lookups_taken - lookups_at_fall;
      results_in_resets += results_taken - results_at_fall;
      cycles_in_resets += core_cycle - cycle_at_fall;

      // first access after the reset
      id_first = ahb_submit(1'b0, kind == 1 ? REG_LOOKUP_COUNT : kind == 3 ? REG_UPDATE_COUNT : REG_SCRATCH, '0);
      ahb_wait(id);
      ahb_wait(id_first);
      completed = ahb_done[id] && !ahb_aborted[id] && !ahb_error[id];
      value = ahb_read_data[id_first];
      `CHECK(!ahb_error[id_first] && !ahb_aborted[id_first], "first access after the fabric reset failed")
      outcome = !ahb_start_time.exists(id) ? "never started" : completed ? "completed" : "abandoned";

      // done entirely or not at all, and never replayed
      case (kind)
        1: begin
          `CHECK(value >= 32'(ahb_start_lookups[id_first] - ahb_end_lookups[id]) &&
                 value <= 32'(ahb_end_lookups[id_first] - ahb_start_lookups[id]),
                 $sformatf("LOOKUP_COUNT %0d after a fabric reset, %0d to %0d lookups since its clear", value,
                           ahb_start_lookups[id_first] - ahb_end_lookups[id], ahb_end_lookups[id_first] - ahb_start_lookups[id]))
          core_cycles(80);
          id_again = ahb_submit(1'b0, REG_LOOKUP_COUNT, '0);
          ahb_wait(id_again);
          `CHECK(ahb_read_data[id_again] >= 32'(ahb_start_lookups[id_again] - ahb_end_lookups[id]),
                 $sformatf("LOOKUP_COUNT %0d some time after a fabric reset, below the %0d lookups since its clear",
                           ahb_read_data[id_again], ahb_start_lookups[id_again] - ahb_end_lookups[id]))
          note($sformatf("fabric reset %0d, %0d cycles after a counter clear: LOOKUP_COUNT kept counting", round, phase + 1));
        end
        3: begin
          `CHECK(value == value_before || value == 0,
                 $sformatf("UPDATE_COUNT 0x%08h after the fabric reset, was 0x%08h", value, value_before))
          `CHECK(!completed || value == 0, "counter clear that completed before the fabric reset did not take effect")
          if (value == 0)
            update_count_base = updates_taken;
          core_cycles(80);
          expect_register(REG_UPDATE_COUNT, 32'(updates_taken - update_count_base), "UPDATE_COUNT after the fabric reset");
          note($sformatf("fabric reset %0d in cycle %0d of a counter clear: access %0s, counter %0s", round, phase,
                         outcome, value == 0 ? "cleared" : "kept"));
        end
        default: begin
          `CHECK(value == value_before || value == value_during,
                 $sformatf("SCRATCH 0x%08h after the fabric reset, expected 0x%08h or 0x%08h", value, value_before, value_during))
          `CHECK(!completed || value == value_during, "write that completed before the fabric reset was lost")
          write_register(REG_SCRATCH, value_after);
          expect_register(REG_SCRATCH, value_after, "SCRATCH after a new write");
          core_cycles(80);
          expect_register(REG_SCRATCH, value_after, "SCRATCH some time after the fabric reset");
          note($sformatf("fabric reset %0d in cycle %0d of a SCRATCH write: access %0s, register %0s", round, phase,
                         outcome, value == value_during ? "written" : "kept"));
        end
      endcase
      expect_register(REG_ID, ID_VALUE, "ID after the fabric reset");
    end

    // lookups keep flowing while the fabric is in reset
    note($sformatf("%0d lookups taken and %0d results delivered in %0d core cycles of fabric reset",
                   lookups_in_resets, results_in_resets, cycles_in_resets));
    `CHECK(lookups_in_resets > 0 && results_in_resets > 0, "lookups stopped while the fabric was in reset")
  endtask

  // FABRIC RESET WITH AN ACCESS WAITING
  // Reset pin and slave outputs at each rising fabric edge of a round.
  bit   edge_record = 1'b0;
  bit   edge_pin[$];
  bit   edge_start[$];
  logic edge_readyout[$];
  logic edge_resp[$];

  always @(posedge fabric_clk)
    if (edge_record) begin
      edge_pin.push_back(fabric_rst_n);
      edge_start.push_back(ahb_hsel && ahb_htrans[1] && ahb_hready === 1'b1);
      edge_readyout.push_back(ahb_hreadyout);
      edge_resp.push_back(ahb_hresp);
    end

  task automatic test_reset_fabric_ready();
    int        id;
    int        id_first;
    int        cycles;
    int        fewest_waits = 1000;
    int        most_waits = 0;
    int        slowest[2] = '{0, 0};
    int        rounds[2] = '{0, 0};
    int        dropped[2] = '{0, 0};
    int        written = 0;
    int        start;
    int        fall;
    int        rise;
    int        answer;
    int        bad;
    bit        write;
    bit [31:0] value_before;
    bit [31:0] value_during;
    bit [31:0] value_after;
    bit [31:0] value;
    string     what;

    anchors.delete();
    for (int index = 0; index < 4; index++)
      anchors.push_back(random64());
    lookup_stream = STREAM_RANDOM;
    lookup_gap_percent = 10;
    result_ready_mode = READY_RANDOM;
    result_ready_percent = 80;

    // undisturbed accesses give the data phase length
    for (int count = 0; count < 32; count++) begin
      write = count % 2;
      id = ahb_submit(write, REG_SCRATCH, 32'h0C0C_0000 + 32'(count));
      ahb_wait(id);
      `CHECK(!ahb_error[id] && !ahb_aborted[id], "undisturbed SCRATCH access did not complete with OKAY")
      cycles = ahb_waits[id] + 1;
      if (cycles > slowest[write])
        slowest[write] = cycles;
      if (ahb_waits[id] < fewest_waits)
        fewest_waits = ahb_waits[id];
      if (ahb_waits[id] > most_waits)
        most_waits = ahb_waits[id];
    end
    note($sformatf("undisturbed SCRATCH access: %0d to %0d wait states, data phase up to %0d cycles for a read and %0d for a write",
                   fewest_waits, most_waits, slowest[0], slowest[1]));

    for (int kind = 0; kind < 2; kind++)
      for (int cycle = 1; cycle <= slowest[kind]; cycle++)
        for (int pulse = 4; pulse <= 8; pulse++) begin
          write = kind;
          what = $sformatf("SCRATCH %0s, fabric reset in data cycle %0d for %0d cycles",
                           write ? "write" : "read", cycle, pulse);
          value_before = random64()[31:0];
          value_during = ~value_before;
          value_after = {value_before[31:16], ~value_before[15:0]};
          while (command_queue.size() < 4)
            push_random_command();
          write_register(REG_SCRATCH, value_before);

          edge_pin.delete();
          edge_start.delete();
          edge_readyout.delete();
          edge_resp.delete();
          edge_record = 1'b1;
          id = ahb_submit(write, REG_SCRATCH, value_during);
          while (!ahb_start_time.exists(id))
            @(fabric_step);

          // The pin falls late in data cycle `cycle` and rises late in the
          // cycle after the pulse, so exactly `pulse` rising edges see it low.
          fabric_cycles(cycle - 1);
          #(0.001 * random_range(20, 1230));
          fabric_rst_n = 1'b0;
          fabric_cycles(pulse);
          #(0.001 * random_range(20, 1230));
          fabric_rst_n = 1'b1;

          // first access after the reset
          id_first = ahb_submit(1'b0, REG_SCRATCH, '0);
          ahb_wait(id_first);
          edge_record = 1'b0;

          start = -1;
          fall = -1;
          rise = -1;
          foreach (edge_pin[index]) begin
            if (start < 0 && edge_start[index])
              start = index;
            if (fall < 0 && !edge_pin[index])
              fall = index;
            if (fall >= 0 && rise < 0 && edge_pin[index])
              rise = index;
          end
          if (start < 0 || fall - start != cycle || rise - fall != pulse)
            abort($sformatf("%0s: address phase at edge %0d, pin low from edge %0d to %0d", what, start, fall, rise));

          // An answer up to edge fall + 2 is the port's own, made before the
          // reset reached its logic.
          answer = -1;
          for (int index = start + 1; index <= fall + 2; index++)
            if (answer < 0 && edge_readyout[index] === 1'b1)
              answer = index;
          bad = -1;
          for (int index = start + 1; index <= fall + 2; index++)
            if (bad < 0 && edge_resp[index] !== 1'b0)
              bad = index;
          `CHECK(bad < 0, $sformatf("%0s: HRESP %b in data cycle %0d, before the reset took effect",
                                    what, edge_resp[bad], bad - start))

          // The second synchronizer flop falls at edge fall + 1. The check
          // starts with the cycle ending at edge fall + 3, the second of the
          // reset's effect and the first whose outputs the reset sets. The
          // effect lasts until the second flop rises at edge rise + 1, and
          // the fabric monitor checks the idle bus from there.
          bad = -1;
          for (int index = fall + 3; index <= rise + 1; index++)
            if (bad < 0 && !(edge_readyout[index] === 1'b1 && edge_resp[index] === 1'b0))
              bad = index;
          `CHECK(bad < 0, $sformatf("%0s: HREADYOUT %b HRESP %b in cycle %0d of the reset's effect", what,
                                    edge_readyout[bad], edge_resp[bad], bad - fall - 1))

          // A late answer for the dropped access would end the new one early.
          // One cycle is allowed for a clock phase that the measurement missed.
          value = ahb_read_data[id_first];
          `CHECK(!ahb_error[id_first] && !ahb_aborted[id_first],
                 $sformatf("%0s: first access after the reset failed", what))
          `CHECK(ahb_waits[id_first] >= fewest_waits - 1,
                 $sformatf("%0s: first access after the reset ended after %0d wait states, undisturbed ones take %0d",
                           what, ahb_waits[id_first], fewest_waits))

          // done entirely or not at all, and never repeated
          if (write) begin
            `CHECK(value == value_before || value == value_during,
                   $sformatf("%0s: SCRATCH 0x%08h, expected 0x%08h or 0x%08h", what, value, value_before, value_during))
            `CHECK(answer < 0 || value == value_during,
                   $sformatf("%0s: write answered OKAY before the reset was lost", what))
          end
          else
            `CHECK(value == value_before,
                   $sformatf("%0s: SCRATCH read 0x%08h, expected 0x%08h", what, value, value_before))
          core_cycles(80);
          expect_register(REG_SCRATCH, value, {what, ": SCRATCH some time after the reset"});
          write_register(REG_SCRATCH, value_after);
          expect_register(REG_SCRATCH, value_after, {what, ": SCRATCH after a new write"});
          core_cycles(80);
          expect_register(REG_SCRATCH, value_after, {what, ": SCRATCH some time after the new write"});

          rounds[kind]++;
          if (answer < 0) begin
            dropped[kind]++;
            if (value == value_during)
              written++;
          end
        end

    note($sformatf("reads: %0d rounds, %0d with the access still waiting when the reset took effect",
                   rounds[0], dropped[0]));
    note($sformatf("writes: %0d rounds, %0d with the access still waiting when the reset took effect, %0d of these done",
                   rounds[1], dropped[1], written));
    `CHECK(dropped[0] > 0 && dropped[1] > 0, "no round reset the port while its access was waiting")
  endtask

  // AHB
  task automatic test_ahb();
    bit [31:0] value;
    bit [31:0] config_value;
    bit        error;
    int        id;
    int        ids[$];
    int        slot;
    bit [11:0] unmapped[8] = '{12'h02C, 12'h030, 12'h040, 12'h0FC, 12'h100, 12'h424, 12'h818, 12'hFFC};
    bit [11:0] read_only[6] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_ROUTE_COUNT, REG_HIGH_WATER, REG_FREE_COUNT};
    bit [2:0]  sizes[5] = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b111};
    bit        saw_busy;

    track_reads = 1'b1;

    // reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    read_register(REG_CONFIG, config_value);
    `CHECK(config_value[4:0] >= 10 && config_value[4:0] <= 14 && config_value[10:8] == 3'd4 &&
           config_value[29:16] == 14'd8192 && config_value[31:30] == 0 && config_value[15:11] == 0 &&
           config_value[7:5] == 0, $sformatf("CONFIG 0x%08h", config_value))
    note($sformatf("CONFIG reports %0d lanes", config_value[4:0]));
    expect_register(REG_STATUS, 0, "STATUS after reset");
    expect_register(REG_ROUTE_COUNT, 0, "ROUTE_COUNT after reset");
    expect_register(REG_HIGH_WATER, 0, "HIGH_WATER after reset");
    expect_register(REG_FREE_COUNT, 0, "FREE_COUNT after reset");
    expect_register(REG_LOOKUP_COUNT, 0, "LOOKUP_COUNT after reset");
    expect_register(REG_HIT_COUNT, 0, "HIT_COUNT after reset");
    expect_register(REG_UPDATE_COUNT, 0, "UPDATE_COUNT after reset");
    expect_register(REG_SCRATCH, 0, "SCRATCH after reset");
    expect_register(REG_READ_COUNT, 0, "READ_COUNT after reset");

    // SCRATCH
    write_register(REG_SCRATCH, 32'hFFFF_FFFF);
    expect_register(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    write_register(REG_SCRATCH, 32'hA5A5_5A5A);
    expect_register(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");

    // unmapped and read-only
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'h0BAD_0BAD);
      expect_register(unmapped[index], 0, $sformatf("unmapped 0x%03h", unmapped[index]));
    end
    foreach (read_only[index])
      write_register(read_only[index], 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_CONFIG, config_value, "CONFIG after a write");
    expect_register(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH after writes elsewhere");
    check_quiet_registers("after writes to read-only registers");

    // ERROR on size and alignment, with no effect
    foreach (sizes[index]) begin
      ahb_access(1'b1, REG_SCRATCH, 32'h0, value, error, sizes[index]);
      `CHECK(error, $sformatf("write of size %b answered OKAY", sizes[index]))
      ahb_access(1'b0, REG_SCRATCH, 32'h0, value, error, sizes[index]);
      `CHECK(error, $sformatf("read of size %b answered OKAY", sizes[index]))
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_access(1'b1, REG_SCRATCH + 12'(offset), 32'h0, value, error);
      `CHECK(error, $sformatf("write to 0x%03h answered OKAY", REG_SCRATCH + 12'(offset)))
      ahb_access(1'b0, REG_SCRATCH + 12'(offset), 32'h0, value, error);
      `CHECK(error, $sformatf("read of 0x%03h answered OKAY", REG_SCRATCH + 12'(offset)))
      ahb_access(1'b1, REG_LOOKUP_COUNT + 12'(offset), 32'h0, value, error);
      `CHECK(error, "misaligned write to LOOKUP_COUNT answered OKAY")
    end
    ahb_access(1'b1, 12'h02D, 32'h0, value, error);
    `CHECK(error, "misaligned write to an unmapped address answered OKAY")
    expect_register(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH after ERROR writes");

    // no access without HSEL, HTRANS[1] and HREADY
    ahb_manual = 1'b1;
    @(fabric_step);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_BUSY;
    ahb_haddr = REG_SCRATCH;
    ahb_hwrite = 1'b1;
    ahb_hsize = HSIZE_WORD;
    @(fabric_step);
    ahb_hwdata = 32'h0;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hsel = 1'b0;
    @(fabric_step);
    ahb_hsel = 1'b1;
    other_slave_wait = 1'b1;
    fabric_cycles(3);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    other_slave_wait = 1'b0;
    ahb_hwrite = 1'b0;
    fabric_cycles(2);
    ahb_manual = 1'b0;
    expect_register(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH after transfers that must not start");

    // pipelined accesses, SEQ included
    ahb_pipelined = 1'b1;
    ids.delete();
    ids.push_back(ahb_submit(1'b1, REG_SCRATCH, 32'h1234_5678));
    ids.push_back(ahb_submit(1'b0, REG_SCRATCH, '0));
    ids.push_back(ahb_submit(1'b0, REG_ID, '0, HSIZE_WORD, HTRANS_SEQ));
    ids.push_back(ahb_submit(1'b1, REG_SCRATCH, 32'h0000_0001, 3'b000));
    ids.push_back(ahb_submit(1'b0, REG_SCRATCH, '0));
    ids.push_back(ahb_submit(1'b1, REG_SCRATCH, 32'h8765_4321, HSIZE_WORD, HTRANS_SEQ));
    ids.push_back(ahb_submit(1'b0, REG_SCRATCH, '0));
    foreach (ids[index])
      ahb_wait(ids[index]);
    ahb_pipelined = 1'b0;
    `CHECK(!ahb_error[ids[0]] && !ahb_error[ids[1]] && ahb_read_data[ids[1]] == 32'h1234_5678,
           "pipelined write then read of SCRATCH")
    `CHECK(!ahb_error[ids[2]] && ahb_read_data[ids[2]] == ID_VALUE, "SEQ read of ID")
    `CHECK(ahb_error[ids[3]], "pipelined byte write answered OKAY")
    `CHECK(!ahb_error[ids[4]] && ahb_read_data[ids[4]] == 32'h1234_5678, "read after a pipelined ERROR")
    `CHECK(!ahb_error[ids[5]] && !ahb_error[ids[6]] && ahb_read_data[ids[6]] == 32'h8765_4321, "SEQ write to SCRATCH")

    // routes, status bits and counts
    insert_route(ipv4(10, 0, 0, 0), 8, slot);
    check_quiet_registers("one route");
    insert_route(64'd0, 0, slot);
    check_quiet_registers("with the default route");
    delete_route(ipv4(10, 0, 0, 0), 8);
    check_quiet_registers("default route alone");
    for (int index = 0; index < 150; index++) begin
      bit [63:0] key = random64();
      void'(push_command(OP_INSERT, key, random_range(8, 64)));
      void'(push_command(OP_INSERT, key, random_range(8, 64)));
    end
    wait_commands();
    check_quiet_registers("after 300 inserts");
    for (int index = 0; index < 20; index++) begin
      route_t route = present_routes[random_below(present_routes.size())];
      void'(push_command(OP_DELETE, route_prefix(route), route_length(route)));
      void'(push_command(OP_FIND, random64(), 24));
      void'(push_command(OP_RESERVED, random64(), 24));
    end
    wait_commands();
    check_quiet_registers("after deletes");

    // counters and the read count model on a quiet table, with misses
    delete_route(64'd0, 0);
    for (int index = 0; index < 300; index++) begin
      route_t route = present_routes[random_below(present_routes.size())];
      lookup_queue.push_back(chance(60) ? key_below(route_prefix(route), route_length(route)) : random64());
    end
    result_ready_mode = READY_RANDOM;
    result_ready_percent = 50;
    wait_lookups();
    result_ready_mode = READY_HIGH;
    check_quiet_counters("after lookups");
    note($sformatf("%0d lookups, %0d hits, %0d memory reads expected", lookups_taken, hits_taken, reads_expected));

    // each counter clears alone on any write
    write_register(REG_LOOKUP_COUNT, 32'h0000_0001);
    lookup_count_base = lookups_taken;
    check_quiet_counters("after clearing LOOKUP_COUNT");
    write_register(REG_HIT_COUNT, 32'hFFFF_FFFF);
    hit_count_base = hits_taken;
    check_quiet_counters("after clearing HIT_COUNT");
    write_register(REG_UPDATE_COUNT, 32'h0);
    update_count_base = updates_taken;
    check_quiet_counters("after clearing UPDATE_COUNT");
    write_register(REG_READ_COUNT, 32'h5555_5555);
    read_count_base = reads_expected;
    check_quiet_counters("after clearing READ_COUNT");
    for (int index = 0; index < 50; index++)
      lookup_queue.push_back(random64());
    void'(push_command(OP_FIND, random64(), 30));
    wait_quiet();
    check_quiet_counters("counting again after the clears");

    // writes to aliases of the counters clear nothing
    write_register(12'h418, 32'h0);
    write_register(12'h81C, 32'h0);
    write_register(12'hC20, 32'h0);
    write_register(12'h428, 32'h0);
    check_quiet_counters("after writes to unmapped aliases of the counters");

    // STATUS bit 0 while a delete sweeps the table
    saw_busy = 1'b0;
    for (int attempt = 0; attempt < 4 && !saw_busy; attempt++) begin
      route_t route = present_routes[random_below(present_routes.size())];
      int     id_command = push_command(OP_DELETE, route_prefix(route), route_length(route));
      while (!command_accept_cycle.exists(id_command))
        @(core_step);
      id = ahb_submit(1'b0, REG_STATUS, '0);
      ahb_wait(id);
      wait_commands();
      if (command_response_cycle[id_command] > ahb_end_core_cycle[id]) begin
        `CHECK(ahb_read_data[id][0], "STATUS bit 0 low while a delete was in progress")
        saw_busy = 1'b1;
      end
    end
    `CHECK(saw_busy, "no delete lasted long enough to read STATUS during it")
    expect_register(REG_STATUS, {29'd0, default_present(), 1'b1, 1'b0}, "STATUS once the delete answered");

    // counters read during traffic
    lookup_stream = STREAM_RANDOM;
    anchors.delete();
    anchors.push_back(random64());
    for (int round = 0; round < 6; round++) begin
      core_cycles(random_below(200));
      id = ahb_submit(1'b0, REG_LOOKUP_COUNT, '0);
      ahb_wait(id);
      `CHECK(ahb_read_data[id] >= 32'(ahb_start_lookups[id] - lookup_count_base) &&
             ahb_read_data[id] <= 32'(ahb_end_lookups[id] - lookup_count_base),
             $sformatf("LOOKUP_COUNT %0d read during traffic, outside %0d..%0d", ahb_read_data[id],
                       ahb_start_lookups[id] - lookup_count_base, ahb_end_lookups[id] - lookup_count_base))
      id = ahb_submit(1'b0, REG_HIT_COUNT, '0);
      ahb_wait(id);
      `CHECK(ahb_read_data[id] >= 32'(ahb_start_hits[id] - hit_count_base) &&
             ahb_read_data[id] <= 32'(ahb_end_hits[id] - hit_count_base),
             $sformatf("HIT_COUNT %0d read during traffic, outside %0d..%0d", ahb_read_data[id],
                       ahb_start_hits[id] - hit_count_base, ahb_end_hits[id] - hit_count_base))
    end
    lookup_stream = STREAM_NONE;
    wait_lookups();
    check_quiet_counters("after traffic");

    // every register access crosses to the core clock and back
    `CHECK(ahb_okay_min_waits >= 1, "a register access completed without wait states")
  endtask

  // THROUGHPUT MEASUREMENT
  task automatic measure_throughput(int lookups, output real cycles_per_lookup, output real reads_per_lookup,
                                    output real model_reads_per_lookup, output realtime start_time,
                                    output realtime end_time);
    int     id_lookups_start;
    int     id_reads_start;
    int     id_lookups_end;
    int     id_reads_end;
    longint start_cycle;
    longint start_count;
    longint start_model;
    longint end_cycle;
    longint end_count;
    longint end_model;

    result_ready_mode = READY_HIGH;
    lookup_gap_percent = 0;
    core_cycles(300);

    ahb_pipelined = 1'b1;
    id_lookups_start = ahb_submit(1'b0, REG_LOOKUP_COUNT, '0);
    id_reads_start = ahb_submit(1'b0, REG_READ_COUNT, '0);
    ahb_wait(id_lookups_start);
    ahb_wait(id_reads_start);
    start_cycle = core_cycle;
    start_count = lookups_taken;
    start_model = reads_expected;
    start_time = $realtime;
    while (lookups_taken - start_count < lookups) begin
      @(core_step);
      if (core_cycle - start_cycle > 40 * lookups)
        abort($sformatf("only %0d lookups taken in %0d cycles", lookups_taken - start_count, core_cycle - start_cycle));
    end
    end_time = $realtime;
    end_cycle = core_cycle;
    end_count = lookups_taken;
    end_model = reads_expected;
    id_lookups_end = ahb_submit(1'b0, REG_LOOKUP_COUNT, '0);
    id_reads_end = ahb_submit(1'b0, REG_READ_COUNT, '0);
    ahb_wait(id_lookups_end);
    ahb_wait(id_reads_end);
    ahb_pipelined = 1'b0;

    cycles_per_lookup = real'(end_cycle - start_cycle) / real'(end_count - start_count);
    reads_per_lookup = real'(ahb_read_data[id_reads_end] - ahb_read_data[id_reads_start]) /
                       real'(ahb_read_data[id_lookups_end] - ahb_read_data[id_lookups_start]);
    model_reads_per_lookup = track_reads ? real'(end_model - start_model) / real'(end_count - start_count) : 0.0;
    `CHECK(!ahb_error[id_lookups_start] && !ahb_error[id_reads_start] && !ahb_error[id_lookups_end] &&
           !ahb_error[id_reads_end], "counter read during the measurement answered ERROR")
  endtask

  // WORKLOAD
  task automatic test_workload();
    real       cycles_per_lookup;
    real       reads_per_lookup;
    real       model_reads;
    route_t    routes[$];
    int        lengths[$];
    realtime   window_start;
    realtime   window_end;

    // chains of nested prefixes, inserted shortest first
    for (int chain = 0; chain < 256; chain++) begin
      bit [63:0] base = random64();
      int        count = random_range(8, 10);
      chain_base.push_back(base);
      lengths.delete();
      while (lengths.size() < count) begin
        int length = random_range(16, 64);
        bit seen = 1'b0;
        foreach (lengths[index])
          seen |= lengths[index] == length;
        if (!seen)
          lengths.push_back(length);
      end
      // A one just past each shorter prefix keeps every insert off the cover
      // sweep, which would otherwise dominate the time of the load.
      lengths.sort();
      for (int index = 0; index + 1 < lengths.size(); index++)
        base[63 - lengths[index]] = 1'b1;
      chain_base[chain] = base;
      foreach (lengths[index])
        routes.push_back(route_of(base, lengths[index]));
    end
    for (int length = 16; length <= 64; length++)
      foreach (routes[index])
        if (route_length(routes[index]) == length)
          void'(push_command(OP_INSERT, route_prefix(routes[index]), length));
    load_table();
    note($sformatf("workload table: %0d routes in %0d chains, loaded by core cycle %0d", route_count(), chain_base.size(), core_cycle));

    track_reads = 1'b1;
    lookup_stream = STREAM_WORKLOAD;
    measure_throughput(2400, cycles_per_lookup, reads_per_lookup, model_reads, window_start, window_end);
    $display("FIGURE workload_start_ns %0.1f", window_start);
    $display("FIGURE workload_end_ns %0.1f", window_end);
    $display("FIGURE cycles_per_lookup %0.3f", cycles_per_lookup);
    $display("FIGURE reads_per_lookup %0.3f", reads_per_lookup);
    note($sformatf("memory reads per lookup: %0.3f from READ_COUNT, %0.3f from the bench model", reads_per_lookup, model_reads));
    `CHECK(reads_per_lookup > model_reads * 0.99 && reads_per_lookup < model_reads * 1.01,
           $sformatf("READ_COUNT gives %0.3f reads per lookup, the tree model %0.3f", reads_per_lookup, model_reads))
    `CHECK(model_reads >= 20.0, $sformatf("workload lookups average %0.2f reads, below 20", model_reads))
    lookup_stream = STREAM_NONE;
    wait_lookups();
    track_reads = 1'b0;
  endtask

  // BANK SYMMETRY
  function automatic int allocation_bank(int number);
    bit [13:0] value = 14'(number);
    bit [1:0]  bank = value[1:0] ^ value[3:2] ^ value[5:4] ^ value[7:6] ^ value[9:8] ^ value[11:10] ^ {1'b0, value[12]};
    return int'(bank);
  endfunction

  // The four bank arbiters differ only in the cycle in which each gives the
  // engine priority. With the engine idle, the same table with every slot
  // moved to the next bank must give every lookup of a burst the same
  // timing. The table is one class of nested routes, so that each lookup
  // reads the longest route and falls back along the cover chain.
  task automatic bank_symmetry();
    localparam int CHAIN = 48;
    bit [63:0] base = 64'h8000_0000_0000_0000;
    bit [63:0] keys[$];
    int        numbers[4][$];
    int        used[4];
    int        length_of_number[CHAIN];
    longint    taken[2][int];
    longint    result[2][int];
    int        mismatches = 0;
    int        slot;
    int        agreement;
    longint    burst_cycles = 0;
    string     first_mismatch = "";

    for (int index = 0; index < 1200; index++) begin
      agreement = random_range(20, CHAIN - 1);
      keys.push_back(base | (64'd1 << (63 - agreement)) | (random64() & ((64'd1 << (63 - agreement)) - 1)));
    end
    for (int number = 0; number < CHAIN; number++)
      numbers[allocation_bank(number)].push_back(number);

    for (int variant = 0; variant < 2; variant++) begin
      // allocation number of each length
      used = '{0, 0, 0, 0};
      for (int length = 1; length <= CHAIN; length++) begin
        int bank = allocation_bank(length - 1);
        if (variant == 1)
          bank = (bank + 1) % 4;
        length_of_number[numbers[bank][used[bank]]] = length;
        used[bank]++;
      end

      fresh_table();
      for (int number = 0; number < CHAIN; number++) begin
        insert_route(base, length_of_number[number], slot);
        `CHECK(slot == ((number >> 2) << 2) + allocation_bank(number),
               $sformatf("allocation number %0d became slot %0d", number, slot))
      end
      core_cycles(20);

      symmetry_first = -1;
      symmetry_serial_base = lookup_serial;
      symmetry_taken_at.delete();
      symmetry_result_at.delete();
      symmetry_watch = 1'b1;
      foreach (keys[index])
        lookup_queue.push_back(keys[index]);
      wait_lookups();
      symmetry_watch = 1'b0;
      taken[variant] = symmetry_taken_at;
      result[variant] = symmetry_result_at;
      `CHECK(taken[variant].num() == keys.size() && result[variant].num() == keys.size(),
             $sformatf("bank symmetry: %0d lookups taken and %0d answered of %0d", taken[variant].num(),
                       result[variant].num(), keys.size()))
    end

    foreach (result[0][index])
      if (result[0][index] > burst_cycles)
        burst_cycles = result[0][index];
    foreach (keys[index])
      if (taken[0][index] != taken[1][index] || result[0][index] != result[1][index]) begin
        if (mismatches == 0)
          first_mismatch = $sformatf("lookup %0d taken in cycle %0d or %0d, result in cycle %0d or %0d", index,
                                     taken[0][index], taken[1][index], result[0][index], result[1][index]);
        mismatches++;
      end
    note($sformatf("bank symmetry: %0d lookups in %0d cycles, %0d timed differently with the banks rotated",
                   keys.size(), burst_cycles, mismatches));
    `CHECK(mismatches == 0, $sformatf("bank symmetry: %0d lookups timed differently, first %0s", mismatches, first_mismatch))
  endtask

  // ORDER: review case 2
  task automatic test_order();
    real       address_cycles;
    real       random_cycles;
    real       reads;
    real       model_reads;
    bit [63:0] keys[$];
    realtime   start_time;
    realtime   end_time;
    localparam int ROUTES = 2048;

    range_base = ipv4(10, 0, 0, 0);
    range_length = 21;
    for (int index = 0; index < ROUTES; index++)
      keys.push_back(range_base | (64'(index) << 32));

    foreach (keys[index])
      void'(push_command(OP_INSERT, keys[index], 32));
    load_table();
    lookup_stream = STREAM_RANGE;
    track_reads = 1'b1;
    measure_throughput(1500, address_cycles, reads, model_reads, start_time, end_time);
    lookup_stream = STREAM_NONE;
    wait_lookups();
    track_reads = 1'b0;
    note($sformatf("address order: %0.3f cycles per lookup, %0.2f reads per lookup", address_cycles, reads));

    fresh_table();
    for (int index = keys.size() - 1; index > 0; index--) begin
      int        other = random_below(index + 1);
      bit [63:0] swap = keys[index];
      keys[index] = keys[other];
      keys[other] = swap;
    end
    foreach (keys[index])
      void'(push_command(OP_INSERT, keys[index], 32));
    load_table();
    lookup_stream = STREAM_RANGE;
    track_reads = 1'b1;
    measure_throughput(1500, random_cycles, reads, model_reads, start_time, end_time);
    lookup_stream = STREAM_NONE;
    wait_lookups();
    track_reads = 1'b0;
    note($sformatf("random order: %0.3f cycles per lookup, %0.2f reads per lookup", random_cycles, reads));

    $display("FIGURE address_order_cycles_per_lookup %0.3f", address_cycles);
    $display("FIGURE random_order_cycles_per_lookup %0.3f", random_cycles);
    `CHECK(address_cycles <= 8.0, $sformatf("address-order table: %0.3f cycles per lookup", address_cycles))
    `CHECK(random_cycles <= 8.0, $sformatf("random-order table: %0.3f cycles per lookup", random_cycles))
    `CHECK(address_cycles <= random_cycles * 1.25,
           $sformatf("address-order table is slower than random order: %0.3f against %0.3f", address_cycles, random_cycles))

    bank_symmetry();
  endtask

  // COMMAND TIMES
  // Measurement mode, kept out of the bench list. It prints the cycles from
  // each command's transfer to its response, alone and with a lookup offered
  // in every cycle, the lookups taken while results are held, and the AHB
  // response to accesses around the end of a core reset.

  // Inserts /64 routes below 0/1 in descending key order until the table
  // holds `target` routes. Bits 62:50 differ between them, so no route covers
  // another.
  task automatic fill_below_zero(int target);
    int        pushed = 0;
    bit [63:0] key;
    while (route_count() + pushed < target) begin
      key = {1'b0, 13'(CAPACITY - 1 - pushed), 50'(random64())};
      fill_keys.push_back(key);
      void'(push_command(OP_INSERT, key, 64));
      pushed++;
    end
    load_table();
    note($sformatf("filled to %0d routes below 0/1, core cycle %0d", route_count(), core_cycle));
  endtask

  function automatic bit [63:0] fresh_key_below_zero();
    bit [63:0] key;
    do
      key = random64() & ~(64'd1 << 63);
    while (slot_of_route.exists(route_of(key, 64)));
    return key;
  endfunction

  // Routes whose cover is `route`: longer routes below it with no present
  // route of a length between.
  function automatic int routes_covered(route_t route);
    int count = 0;
    int length = route_length(route);
    if (length == 0)
      return 0;
    foreach (present_routes[index]) begin
      route_t other = present_routes[index];
      bit     between = 1'b0;
      if (route_length(other) <= length || !route_matches(route, route_prefix(other)))
        continue;
      for (int middle = length + 1; middle < route_length(other) && !between; middle++)
        between = slot_of_route.exists(route_of(route_prefix(other), middle));
      if (!between)
        count++;
    end
    return count;
  endfunction

  // Reads are those of a lookup on the key before the command: the walk to
  // the leaf and its cover fallbacks.
  task automatic time_command(string name, bit [1:0] op, bit [63:0] key, int length);
    route_t route = route_of(key, length);
    int     reads = expected_reads(key);
    int     covers = op == OP_DELETE ? routes_covered(route) : 0;
    int     id = commands_pushed;
    longint lookups_start = lookups_taken;
    longint cycles;
    int     status;
    int     slot;
    run_command(op, key, length, status, slot, 400000);
    if (op == OP_INSERT)
      covers = routes_covered(route);
    cycles = command_response_cycle[id] - command_accept_cycle[id];
    note($sformatf("%0s %0s: %0d cycles, status %0d, %0d slots allocated, %0d covers rewritten, %0d reads, %0.2f cycles per read, %0.3f per slot, %0d lookups taken",
                   name, route_name(route), cycles, status, slots_ever_used, covers, reads, real'(cycles) / real'(reads),
                   real'(cycles) / real'(slots_ever_used), lookups_taken - lookups_start));
  endtask

  // A lookup offered in every cycle, on random keys below 0/1 or on the
  // prefixes of present routes, which walk to the deepest leaves.
  task automatic full_rate_lookups(bit on, bit route_keys = 1'b0);
    if (on) begin
      stream_keys.delete();
      foreach (present_routes[index])
        if (index % 4 == 0)
          stream_keys.push_back(route_prefix(present_routes[index]));
      range_base = 64'd0;
      range_length = 1;
      lookup_gap_percent = 0;
      result_ready_mode = READY_HIGH;
      lookup_stream = route_keys ? STREAM_LIST : STREAM_RANGE;
      core_cycles(400);
    end
    else begin
      lookup_stream = STREAM_NONE;
      wait_lookups();
    end
  endtask

  task automatic count_held_lookups();
    bit [31:0] config_value;
    longint    start;
    longint    halfway;
    read_register(REG_CONFIG, config_value);
    result_ready_mode = READY_LOW;
    range_base = 64'd0;
    range_length = 1;
    lookup_gap_percent = 0;
    start = lookups_taken;
    lookup_stream = STREAM_RANGE;
    core_cycles(1000);
    halfway = lookups_taken - start;
    core_cycles(1000);
    note($sformatf("result_ready low with %0d lanes: %0d lookups taken after 1000 cycles, %0d after 2000",
                   config_value[4:0], halfway, lookups_taken - start));
    lookup_stream = STREAM_NONE;
    result_ready_mode = READY_HIGH;
    wait_lookups();
  endtask

  // The pin rises at a moving distance after each access's address phase,
  // kept clear of the core edges. The reset ends at the second core edge
  // after the pin rises.
  task automatic access_at_core_reset_end();
    realtime first_edge;
    realtime period;
    realtime rise;
    realtime reset_end;
    realtime lead;
    realtime okay_most = -1.0;
    realtime error_least = 1.0e9;
    real     phase;
    int      id;

    @(posedge core_clk);
    first_edge = $realtime;
    @(posedge core_clk);
    period = $realtime - first_edge;

    for (int step = 0; step < 90; step++) begin
      @(fabric_step);
      core_rst_n = 1'b0;
      fabric_cycles(8);
      id = ahb_submit(1'b0, REG_ID, '0);
      rise = $realtime + 3.8 + 0.1 * step;
      phase = (rise - first_edge) - period * $floor((rise - first_edge) / period);
      if (phase < 0.03)
        rise += 0.05;
      if (phase > period - 0.03)
        rise -= 0.05;
      #(rise - $realtime);
      core_rst_n = 1'b1;
      @(posedge core_clk);
      @(posedge core_clk);
      reset_end = $realtime;
      ahb_wait(id);
      lead = reset_end - ahb_start_time[id];
      note($sformatf("core reset end: address phase %0.3f ns before the pin rises, %0.3f ns before the reset ends: %0s",
                     rise - ahb_start_time[id], lead, ahb_error[id] ? "ERROR" : "OKAY"));
      if (!ahb_error[id] && lead > okay_most)
        okay_most = lead;
      if (ahb_error[id] && lead < error_least)
        error_least = lead;
    end
    note($sformatf("core reset end: OKAY up to %0.3f ns before the reset ends, ERROR from %0.3f ns", okay_most, error_least));
    core_cycles(4);
  endtask

  task automatic measure_command_times();
    bit [63:0] class_key = 64'hABCD_0000_0000_0000;

    access_at_core_reset_end();

    // SMALL TABLE
    fill_below_zero(1020);
    count_held_lookups();
    for (int index = 0; index < 4; index++)
      time_command("find", OP_FIND, fill_keys[100 + index * 200], 64);
    time_command("insert, new class", OP_INSERT, fresh_key_below_zero(), 64);
    time_command("insert, new class", OP_INSERT, class_key, 20);
    time_command("insert, longer in class", OP_INSERT, class_key, 24);
    time_command("delete", OP_DELETE, fill_keys[500], 64);
    time_command("insert, default route", OP_INSERT, 64'd0, 0);
    time_command("delete, default route", OP_DELETE, 64'd0, 0);

    full_rate_lookups(1'b1);
    for (int index = 0; index < 4; index++)
      time_command("find with lookups", OP_FIND, fill_keys[110 + index * 200], 64);
    time_command("delete with lookups", OP_DELETE, fill_keys[600], 64);
    full_rate_lookups(1'b0);

    full_rate_lookups(1'b1, 1'b1);
    time_command("delete with lookups on routes", OP_DELETE, fill_keys[700], 64);
    full_rate_lookups(1'b0);

    // FULL TABLE
    fresh_table();
    fill_keys.delete();
    fill_below_zero(CAPACITY - 9);
    fabric_clock_stopped = 1'b1;
    for (int index = 0; index < 4; index++)
      time_command("find", OP_FIND, fill_keys[1000 + index * 2000], 64);
    for (int index = 0; index < 4; index++)
      time_command("insert, new class", OP_INSERT, fresh_key_below_zero(), 64);

    full_rate_lookups(1'b1);
    for (int index = 0; index < 4; index++)
      time_command("find with lookups", OP_FIND, fill_keys[1100 + index * 2000], 64);
    for (int index = 0; index < 4; index++)
      time_command("insert, new class with lookups", OP_INSERT, fresh_key_below_zero(), 64);
    full_rate_lookups(1'b0);

    time_command("delete", OP_DELETE, fill_keys[3000], 64);
    time_command("insert over the table", OP_INSERT, 64'd0, 1);
    time_command("delete over the table", OP_DELETE, 64'd0, 1);

    full_rate_lookups(1'b1);
    time_command("delete with lookups", OP_DELETE, fill_keys[3100], 64);
    time_command("insert over the table with lookups", OP_INSERT, 64'd0, 1);
    time_command("delete over the table with lookups", OP_DELETE, 64'd0, 1);
    full_rate_lookups(1'b0);

    full_rate_lookups(1'b1, 1'b1);
    time_command("delete with lookups on routes", OP_DELETE, fill_keys[3200], 64);
    time_command("insert over the table with lookups on routes", OP_INSERT, 64'd0, 1);
    time_command("delete over the table with lookups on routes", OP_DELETE, 64'd0, 1);
    full_rate_lookups(1'b0);

    time_command("delete", OP_DELETE, fill_keys[4000], 64);
    time_command("insert, new class", OP_INSERT, class_key, 20);
    time_command("insert, longer in class", OP_INSERT, class_key, 24);
    time_command("insert, default route", OP_INSERT, 64'd0, 0);
    time_command("delete, default route", OP_DELETE, 64'd0, 0);
    time_command("delete, longest in class", OP_DELETE, class_key, 24);

    full_rate_lookups(1'b1);
    time_command("insert, longer in class with lookups", OP_INSERT, class_key, 24);
    time_command("insert, default route with lookups", OP_INSERT, 64'd0, 0);
    time_command("delete, default route with lookups", OP_DELETE, 64'd0, 0);
    time_command("delete, longest in class with lookups", OP_DELETE, class_key, 24);
    time_command("delete, only in class with lookups", OP_DELETE, class_key, 20);
    full_rate_lookups(1'b0);

    // Inserts that sweep nothing in the full table: after a delete, whose
    // slot retires onto the free list, and after an insert.
    time_command("delete", OP_DELETE, fill_keys[5000], 64);
    time_command("insert after a delete, new class", OP_INSERT, fresh_key_below_zero(), 64);
    time_command("insert after an insert, new class", OP_INSERT, fresh_key_below_zero(), 64);
    fabric_clock_stopped = 1'b0;

    // SHORT COMMANDS
    // A find in an empty table, then a table of 30 routes of lengths 16 to 18
    // on random keys, each its own class, where a find of a random key
    // reaches a leaf of another class. The default route's finds and a find
    // of length 65 read nothing. Inserts of new classes follow a find, an
    // insert and a delete.
    fresh_table();
    time_command("find, empty table", OP_FIND, random64(), 40);
    begin
      bit [63:0] short_keys[$];
      for (int index = 0; index < 30; index++) begin
        short_keys.push_back(random64());
        void'(push_command(OP_INSERT, short_keys[index], 16 + index % 3));
      end
      load_table();
      time_command("find, default route absent", OP_FIND, 64'd0, 0);
      time_command("insert, default route", OP_INSERT, 64'd0, 0);
      time_command("find, default route present", OP_FIND, 64'd0, 0);
      time_command("find, length 65", OP_FIND, short_keys[0], 65);
      for (int index = 0; index < 4; index++)
        time_command("find, random key", OP_FIND, random64(), 40);
      for (int index = 0; index < 4; index++)
        time_command("find, present route", OP_FIND, short_keys[index], 16 + index % 3);
      time_command("insert after a find, new class", OP_INSERT, random64(), 17);
      time_command("insert after an insert, new class", OP_INSERT, short_keys[29] ^ 64'h0000_8000_0000_0000, 17);
      time_command("delete", OP_DELETE, short_keys[29] ^ 64'h0000_8000_0000_0000, 17);
      time_command("insert after a delete, new class", OP_INSERT, random64(), 17);
    end
  endtask


  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    for (int index = 0; index < test_name.len(); index++)
      random_state = (random_state ^ 64'(test_name[index])) * 64'h94D049BB133111EB;
    if (random_state == 0)
      random_state = 64'd1;
    void'(random64());

    // about twice the simulated time of a passing run
    case (test_name)
      "basic":              watchdog_ns = 40000.0;
      "dr":                 watchdog_ns = 40000.0;
      "random":             watchdog_ns = 400000.0;
      "full":               watchdog_ns = 1300000.0;
      "full_default":       watchdog_ns = 1300000.0;
      "reset_core":         watchdog_ns = 20000.0;
      "reset_fabric":       watchdog_ns = 20000.0;
      "reset_fabric_ready": watchdog_ns = 70000.0;
      "ahb":                watchdog_ns = 200000.0;
      "workload":           watchdog_ns = 550000.0;
      "order":              watchdog_ns = 650000.0;
      "command_times":      watchdog_ns = 4000000.0;
      default:              abort($sformatf("unknown test '%0s'", test_name));
    endcase
    note($sformatf("seed %0d, core period %0.4f ns, fabric period %0.4f ns", seed, core_period, fabric_period));

    clear_scoreboard();
    for (int tag = 0; tag < 4096; tag++) begin
      last_hit_of_tag[tag] = 1'b0;
      last_slot_of_tag[tag] = 0;
    end

    fork
      run_core_clock();
      run_fabric_clock();
      begin
        #(watchdog_ns);
        abort($sformatf("watchdog: run '%0s' still busy after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    // power-on reset of both domains
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_cycles(20);
    #(random_phase(fabric_period));
    fabric_rst_n = 1'b1;
    @(core_step);
    #(random_phase(core_period));
    core_rst_n = 1'b1;
    while (!core_reset_done() || fabric_in_reset)
      @(core_step);
    core_cycles(2);

    case (test_name)
      "basic":              test_basic();
      "dr":                 test_dr();
      "random":             test_random(700);
      "full":               test_full();
      "full_default":       test_full_default();
      "reset_core":         test_reset_core();
      "reset_fabric":       test_reset_fabric();
      "reset_fabric_ready": test_reset_fabric_ready();
      "ahb":                test_ahb();
      "workload":           test_workload();
      "order":              test_order();
      "command_times":      measure_command_times();
      default: ;
    endcase
    finish_run();
  end

endmodule
