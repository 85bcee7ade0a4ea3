// Update engine: runs find, insert and delete commands on the route tree.
module lpm_update #(
  parameter LANES = 14
) (
  input                clk,
  input                reset,
  input                scan_en,

  input                update_valid,
  output               update_ready,
  input  [1:0]         update_op,
  input  [63:0]        update_key,
  input  [6:0]         update_length,

  output               response_valid,
  input                response_ready,
  output [12:0]        response_slot,
  output [1:0]         response_status,

  output               engine_request,
  output [12:0]        engine_slot,
  output               engine_write,
  output [2:0]         engine_columns,
  output [116:0]       engine_write_data,
  input                engine_grant,
  output [1:0]         engine_bank_select,
  input  [116:0]       engine_read_data,

  output               root_valid,
  output [13:0]        root_link,
  output               default_present,
  output [12:0]        default_slot,

  input  [LANES-1:0]   lane_busy,
  input  [LANES-1:0]   lane_release,
  input                result_held,
  input                result_accept,

  output [13:0]        route_count,
  output [13:0]        high_water,
  output [13:0]        free_count,
  output               busy
);

  // OPCODES AND STATUS
  localparam [1:0] OP_FIND   = 2'd0;
  localparam [1:0] OP_INSERT = 2'd1;
  localparam [1:0] OP_DELETE = 2'd2;

  localparam [1:0] DONE   = 2'd0;
  localparam [1:0] EXISTS = 2'd1;
  localparam [1:0] ABSENT = 2'd2;
  localparam [1:0] FULL   = 2'd3;

  // COLUMNS
  localparam [2:0] COLUMN_A = 3'b001;
  localparam [2:0] COLUMN_C = 3'b100;
  localparam [2:0] WHOLE    = 3'b111;

  // WALK MODES
  localparam [1:0] WALK_LEAF   = 2'd0;   // to the leaf on the key
  localparam [1:0] WALK_CROSS  = 2'd1;   // to the link that crosses bit d
  localparam [1:0] WALK_TARGET = 2'd2;   // to the link naming a given node
  localparam [1:0] WALK_LEFT   = 2'd3;   // down left links to any leaf

  // STATES
  localparam [5:0] S_IDLE         = 6'd0;
  localparam [5:0] S_DECODE       = 6'd1;
  localparam [5:0] S_RETIRE       = 6'd2;
  localparam [5:0] S_RETIRE_NODE  = 6'd3;
  localparam [5:0] S_START        = 6'd4;
  localparam [5:0] S_GRANT        = 6'd5;
  localparam [5:0] S_WALK_ROOT    = 6'd6;
  localparam [5:0] S_WALK         = 6'd7;
  localparam [5:0] S_LEAF         = 6'd8;
  localparam [5:0] S_LEAF_CHECK   = 6'd9;
  localparam [5:0] S_CHAIN        = 6'd10;
  localparam [5:0] S_ALLOCATE     = 6'd11;
  localparam [5:0] S_POP          = 6'd12;
  localparam [5:0] S_PLACE        = 6'd13;
  localparam [5:0] S_BUILD        = 6'd14;
  localparam [5:0] S_ROOT_SET     = 6'd15;
  localparam [5:0] S_SWAP         = 6'd16;
  localparam [5:0] S_SWEEP_START  = 6'd17;
  localparam [5:0] S_SWEEP_ISSUE  = 6'd18;
  localparam [5:0] S_SWEEP_CHECK  = 6'd19;
  localparam [5:0] S_SWEEP_WRITE  = 6'd20;
  localparam [5:0] S_UNLINK       = 6'd21;
  localparam [5:0] S_CLASS_CHECK  = 6'd22;
  localparam [5:0] S_SPLICE       = 6'd23;
  localparam [5:0] S_MOVE_READ    = 6'd24;
  localparam [5:0] S_MOVE         = 6'd25;
  localparam [5:0] S_PARENT_KEY   = 6'd26;
  localparam [5:0] S_RELEASE      = 6'd27;
  localparam [5:0] S_RELEASE_NODE = 6'd28;
  localparam [5:0] S_FINISH       = 6'd29;
  localparam [5:0] S_RESPOND      = 6'd30;

  // CONTROL REGISTERS
  reg  [5:0]   state_q;
  reg          ready_q;
  reg          valid_q;
  reg          request_q;
  reg          granted_q;                // the request was granted in the last cycle
  reg          exposed_q;                // a visible write of this command is done

  // COMMAND REGISTERS
  reg  [1:0]   op_q;
  reg  [63:0]  key_q;
  reg  [6:0]   length_q;
  reg  [63:0]  mask_q;                   // prefix mask of length_q, for the sweep test

  // RESPONSE REGISTERS
  reg  [1:0]   status_q;
  reg  [12:0]  answer_q;

  // REQUEST REGISTERS
  reg  [12:0]  slot_q;
  reg          write_q;
  reg  [2:0]   columns_q;
  reg          visible_q;
  reg  [5:0]   return_q;
  reg  [1:0]   bank_q;

  // SLOT DATA, READ AND WRITE
  reg  [116:0] data_q;

  // WALK REGISTERS
  reg  [13:0]  link_q;
  reg          hit_q;                    // link_q is the target of a target walk
  reg          parent_root_q;            // the link sits in the root register
  reg  [12:0]  parent_slot_q;
  reg          parent_side_q;
  reg  [38:0]  parent_word_q;            // column A of the parent node

  // PLAN REGISTERS
  reg  [1:0]   mode_q;
  reg  [13:0]  target_q;
  reg  [13:0]  new_link_q;
  reg  [5:0]   after_q;

  // ROUTE REGISTERS
  reg  [6:0]   difference_q;             // first differing bit, 64 when none
  reg  [12:0]  leaf_q;
  reg  [12:0]  own_q;
  reg  [12:0]  cover_q;
  reg          cover_found_q;

  // DELETE REGISTERS
  reg          spliced_q;
  reg          in_class_q;
  reg          moved_q;
  reg  [12:0]  spliced_slot_q;
  reg  [4:0]   spliced_prefix_q;
  reg  [12:0]  move_slot_q;

  // TREE STATE
  reg          root_valid_q;
  reg  [13:0]  root_link_q;
  reg          default_present_q;
  reg  [12:0]  default_slot_q;
  reg  [13:0]  route_count_q;

  // BANK SPACING FOR SWEEPS
  wire [11:0]  spacing;                  // cycles until each bank may be swept again

  // ALLOCATOR
  reg          take_new;
  reg          push;
  reg          pop;
  reg          create;
  reg          create_node;
  reg          retire_take;
  reg          expose;
  reg          sweep_clear;
  reg          sweep_step;

  wire         new_available;
  wire [12:0]  new_slot;
  wire [12:0]  free_head;
  wire         pair_available;
  wire         node_pending;
  wire         retire_ready;
  wire [12:0]  retire_slot;
  wire         retire_node;
  wire         barrier_busy;
  wire [12:0]  sweep_slot;
  wire         sweep_end;

  lpm_alloc #(.LANES(LANES)) u_alloc (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .lane_busy      (lane_busy),
    .lane_release   (lane_release),
    .result_held    (result_held),
    .result_accept  (result_accept),
    .take_new       (take_new),
    .new_available  (new_available),
    .new_slot       (new_slot),
    .push           (push),
    .push_slot      (retire_slot),
    .pop            (pop),
    .pop_next       (data_q[109:97]),
    .free_head      (free_head),
    .create         (create),
    .create_slot    (create_node ? spliced_slot_q : own_q),
    .create_node    (create_node),
    .pair_available (pair_available),
    .query_slot     (own_q),
    .node_pending   (node_pending),
    .retire_ready   (retire_ready),
    .retire_slot    (retire_slot),
    .retire_node    (retire_node),
    .retire_take    (retire_take),
    .expose         (expose),
    .barrier_busy   (barrier_busy),
    .sweep_clear    (sweep_clear),
    .sweep_step     (sweep_step),
    .sweep_slot     (sweep_slot),
    .sweep_end      (sweep_end),
    .high_water     (high_water),
    .free_count     (free_count)
  );

  // SLOT FIELDS
  wire [5:0]  data_test   = data_q[116:111];
  wire [13:0] data_left   = data_q[110:97];
  wire [13:0] data_right  = data_q[96:83];
  wire [63:0] data_prefix = data_q[82:19];
  wire [5:0]  data_code   = data_q[18:13];
  wire [12:0] data_cover  = data_q[12:0];

  // KEY MASK
  wire [63:0] length_mask = ~({64{1'b1}} >> length_q);
  wire [0:63] key_by_position = key_q;

  // WALK STEP
  wire        key_bit = key_by_position[data_test];
  wire        take_right = (mode_q != WALK_LEFT) & key_bit;
  wire [13:0] child = take_right ? data_right : data_left;
  wire        from_root = state_q == S_WALK_ROOT;
  wire [13:0] walk_link = from_root ? root_link_q : child;

  // both children are compared while the key bit is selected
  wire        left_target = data_left == target_q;
  wire        right_target = data_right == target_q;
  wire        root_target = root_link_q == target_q;
  wire        child_target = take_right ? right_target : left_target;
  wire        reached_target = (mode_q == WALK_TARGET) & (from_root ? root_target : child_target);
  wire        crossed = (mode_q == WALK_CROSS) & ({1'b0, data_test} > difference_q);

  // FIRST DIFFERING BIT
  wire [63:0] difference = key_q ^ data_prefix;
  wire        same_prefix = ~|difference;

  // Each byte is counted on its own and the first nonzero byte picks its
  // count, which is shallower than halving the word step by step.
  function [2:0] byte_zeros;
    input [7:0] value;
    begin
      casez (value)
        8'b1???????: byte_zeros = 3'd0;
        8'b01??????: byte_zeros = 3'd1;
        8'b001?????: byte_zeros = 3'd2;
        8'b0001????: byte_zeros = 3'd3;
        8'b00001???: byte_zeros = 3'd4;
        8'b000001??: byte_zeros = 3'd5;
        8'b0000001?: byte_zeros = 3'd6;
        default:     byte_zeros = 3'd7;
      endcase
    end
  endfunction

  reg  [2:0]  first_byte;
  reg  [2:0]  first_bit;
  integer     byte_index;

  always @* begin
    first_byte = 3'd7;
    first_bit = byte_zeros(difference[7:0]);
    for (byte_index = 6; byte_index >= 0; byte_index = byte_index - 1) begin
      if (|difference[63 - 8*byte_index -: 8]) begin
        first_byte = byte_index[2:0];
        first_bit = byte_zeros(difference[63 - 8*byte_index -: 8]);
      end
    end
  end

  wire [6:0]  first_difference = same_prefix ? 7'd64 : {1'b0, first_byte, first_bit};

  // COVER CHAIN
  wire        inserting = op_q == OP_INSERT;
  wire        same_class = difference_q[6];
  wire [6:0]  chain_limit = (inserting & (difference_q < length_q)) ? difference_q : length_q;
  wire        chain_stop = {1'b0, data_code} < chain_limit;
  wire        chain_end = data_cover == link_q[12:0];
  wire        chain_exact = {1'b0, data_code} == length_q - 7'd1;
  wire        route_full = route_count_q[13];

  // SWEEP TEST
  wire        prefix_match = ~|(difference & mask_q);
  wire        cover_is_found = data_cover == cover_q;
  wire        cover_is_own = data_cover == slot_q;
  wire        old_cover_match = cover_found_q ? cover_is_found : cover_is_own;
  wire        insert_match = ({1'b0, data_code} >= length_q) & prefix_match & old_cover_match;
  wire        delete_match = (slot_q != own_q) & (data_cover == own_q);
  wire        sweep_match = inserting ? insert_match : delete_match;
  wire [12:0] sweep_cover = inserting ? own_q : ((cover_q == own_q) ? slot_q : cover_q);
  wire [5:0]  after_sweep = inserting ? S_FINISH : S_UNLINK;

  // BANK SPACING
  wire [2:0]  sweep_spacing = spacing[sweep_slot[1:0]*3 +: 3];
  wire [2:0]  write_spacing = spacing[slot_q[1:0]*3 +: 3];
  wire        sweep_bank_free = sweep_spacing <= 3'd1;
  wire        write_bank_free = write_spacing <= 3'd1;

  // BARRIER
  wire        barrier_hold = barrier_busy & ~exposed_q;

  // RELOCATION
  wire        live = (data_left != data_right) & ~node_pending;
  wire        into_spliced = (leaf_q == own_q) & ~in_class_q;
  wire [12:0] move_target = (leaf_q != own_q) ? leaf_q : (in_class_q ? cover_q : spliced_slot_q);

  // NEW ROUTE SLOT
  wire        new_class = root_valid_q & ~same_class;
  wire        new_bit = key_by_position[difference_q[5:0]];
  wire [13:0] own_leaf = {1'b1, own_q};
  wire [5:0]  build_test = new_class ? difference_q[5:0] : 6'd0;
  wire [13:0] build_left = (new_class & new_bit) ? link_q : own_leaf;
  wire [13:0] build_right = (new_class & ~new_bit) ? link_q : own_leaf;
  wire [5:0]  length_code = length_q[5:0] - 6'd1;
  wire [12:0] build_cover = cover_found_q ? cover_q : own_q;
  wire [116:0] built = {build_test, build_left, build_right, key_q[63:20], key_q[19:0], length_code, build_cover};

  // SWAPPED PARENT WORD
  wire [38:0] swapped = parent_side_q ? {parent_word_q[38:19], new_link_q, parent_word_q[4:0]}
                                      : {parent_word_q[38:33], new_link_q, parent_word_q[18:0]};

  // SEQUENCER
  reg  [5:0]  state_next;
  reg         ready_next;
  reg         valid_next;
  reg         exposed_next;

  reg         issue;
  reg  [12:0] issue_slot;
  reg         issue_write;
  reg  [2:0]  issue_columns;
  reg         issue_visible;
  reg  [5:0]  issue_return;

  reg         respond;
  reg  [1:0]  respond_status;
  reg  [12:0] respond_slot;

  reg         command_load;
  reg         key_load;
  reg  [63:0] key_next;

  reg         walk_load;
  reg         plan_load;
  reg  [1:0]  mode_next;
  reg  [13:0] target_next;
  reg  [13:0] new_link_next;
  reg  [5:0]  after_next;

  reg         leaf_load;
  reg         own_load;
  reg  [12:0] own_next;
  reg         cover_load;
  reg         splice_load;
  reg         class_load;
  reg         move_load;
  reg         flags_clear;

  reg         root_load;
  reg         root_valid_next;
  reg  [13:0] root_link_next;
  reg         default_load;
  reg         default_present_next;
  reg         count_up;
  reg         count_down;

  always @* begin
    state_next = state_q;
    ready_next = ready_q;
    valid_next = valid_q;
    exposed_next = exposed_q;

    issue = 1'b0;
    issue_slot = slot_q;
    issue_write = 1'b0;
    issue_columns = WHOLE;
    issue_visible = 1'b0;
    issue_return = state_q;

    respond = 1'b0;
    respond_status = ABSENT;
    respond_slot = 13'd0;

    command_load = 1'b0;
    key_load = 1'b0;
    key_next = key_q & length_mask;

    walk_load = 1'b0;
    plan_load = 1'b0;
    mode_next = mode_q;
    target_next = target_q;
    new_link_next = new_link_q;
    after_next = after_q;

    leaf_load = 1'b0;
    own_load = 1'b0;
    own_next = link_q[12:0];
    cover_load = 1'b0;
    splice_load = 1'b0;
    class_load = 1'b0;
    move_load = 1'b0;
    flags_clear = 1'b0;

    root_load = 1'b0;
    root_valid_next = 1'b1;
    root_link_next = new_link_q;
    default_load = 1'b0;
    default_present_next = 1'b0;
    count_up = 1'b0;
    count_down = 1'b0;

    take_new = 1'b0;
    push = 1'b0;
    pop = 1'b0;
    create = 1'b0;
    create_node = 1'b0;
    retire_take = 1'b0;
    expose = 1'b0;
    sweep_clear = 1'b0;
    sweep_step = 1'b0;

    case (state_q)

      // COMMAND ENTRY
      S_IDLE: begin
        if (update_valid) begin
          command_load = 1'b1;
          key_load = 1'b1;
          key_next = update_key;
          ready_next = 1'b0;
          state_next = S_DECODE;
        end
      end

      S_DECODE: begin
        key_load = 1'b1;
        flags_clear = 1'b1;
        exposed_next = 1'b0;
        plan_load = 1'b1;
        mode_next = WALK_LEAF;
        after_next = S_START;
        if (op_q == 2'd3 || length_q > 7'd64) begin
          respond = 1'b1;
        end else if (op_q == OP_FIND) begin
          if (length_q == 7'd0) begin
            respond = 1'b1;
            respond_status = default_present_q ? EXISTS : ABSENT;
            respond_slot = default_present_q ? default_slot_q : 13'd0;
          end else if (!root_valid_q) begin
            respond = 1'b1;
          end else begin
            state_next = S_WALK_ROOT;
          end
        end else begin
          // a default delete releases this slot, and the entry compare in the
          // allocator needs it a cycle ahead
          own_load = 1'b1;
          own_next = default_slot_q;
          state_next = S_RETIRE;
        end
      end

      // QUARANTINE RETIREMENT
      S_RETIRE: begin
        if (retire_ready) begin
          retire_take = 1'b1;
          issue = 1'b1;
          issue_slot = retire_slot;
          issue_return = retire_node ? S_RETIRE_NODE : S_RETIRE;
          if (!retire_node) begin
            push = 1'b1;
            issue_write = 1'b1;
            issue_columns = COLUMN_A;
          end
        end else if (op_q != OP_DELETE || pair_available) begin
          state_next = after_q;
        end
      end

      S_RETIRE_NODE: begin
        issue = 1'b1;
        issue_write = 1'b1;
        issue_columns = COLUMN_A;
        issue_return = S_RETIRE;
      end

      S_START: begin
        if (length_q == 7'd0) begin
          if (op_q == OP_INSERT) begin
            if (default_present_q) begin
              respond = 1'b1;
              respond_status = EXISTS;
              respond_slot = default_slot_q;
            end else if (route_full) begin
              respond = 1'b1;
              respond_status = FULL;
            end else begin
              state_next = S_ALLOCATE;
            end
          end else if (!default_present_q) begin
            respond = 1'b1;
          end else if (!barrier_hold) begin
            default_load = 1'b1;
            default_present_next = 1'b0;
            expose = 1'b1;
            state_next = S_RELEASE;
          end
        end else if (!root_valid_q) begin
          if (op_q == OP_DELETE) begin
            respond = 1'b1;
          end else if (route_full) begin
            respond = 1'b1;
            respond_status = FULL;
          end else begin
            state_next = S_ALLOCATE;
          end
        end else begin
          state_next = S_WALK_ROOT;
        end
      end

      // BANK ACCESS
      // The grant is used one cycle late, in stage M, where read data is
      // captured. A visible write therefore takes its in-flight snapshot one
      // cycle after the write, which can only add lookups.
      S_GRANT: begin
        if (granted_q) begin
          state_next = return_q;
          if (write_q && visible_q) begin
            expose = 1'b1;
            exposed_next = 1'b1;
          end
        end
      end

      // WALKS
      // Every link taken is read at once, and the next step decides from the
      // flags kept with it. This costs one needless read at the end of a
      // crossing or target walk but keeps the key-bit select off the decision.
      S_WALK_ROOT: begin
        walk_load = 1'b1;
        issue = 1'b1;
        issue_slot = walk_link[12:0];
        issue_return = S_WALK;
      end

      S_WALK: begin
        if (hit_q) begin
          state_next = S_SWAP;
        end else if (link_q[13]) begin
          case (mode_q)
            WALK_LEAF:  state_next = S_LEAF;
            WALK_LEFT:  state_next = S_PARENT_KEY;
            WALK_CROSS: state_next = S_BUILD;
            default:    state_next = after_q;
          endcase
        end else if (crossed) begin
          state_next = S_BUILD;
        end else begin
          walk_load = 1'b1;
          issue = 1'b1;
          issue_slot = walk_link[12:0];
          issue_return = S_WALK;
        end
      end

      S_LEAF: begin
        leaf_load = 1'b1;
        state_next = S_LEAF_CHECK;
      end

      S_LEAF_CHECK: begin
        if (!inserting && !same_class)
          respond = 1'b1;
        else
          state_next = S_CHAIN;
      end

      S_CHAIN: begin
        if (chain_stop || chain_end) begin
          case (op_q)
            OP_FIND: begin
              respond = 1'b1;
              if (chain_stop && chain_exact) begin
                respond_status = EXISTS;
                respond_slot = link_q[12:0];
              end
            end
            OP_DELETE: begin
              if (chain_stop && chain_exact) begin
                own_load = 1'b1;
                cover_load = 1'b1;
                state_next = S_SWEEP_START;
              end else begin
                respond = 1'b1;
              end
            end
            default: begin
              cover_load = 1'b1;
              if (same_class && chain_stop && chain_exact) begin
                respond = 1'b1;
                respond_status = EXISTS;
                respond_slot = link_q[12:0];
              end else if (route_full) begin
                respond = 1'b1;
                respond_status = FULL;
              end else begin
                state_next = S_ALLOCATE;
              end
            end
          endcase
        end else begin
          walk_load = 1'b1;
          issue = 1'b1;
          issue_slot = data_cover;
          issue_return = S_CHAIN;
        end
      end

      // ALLOCATION
      S_ALLOCATE: begin
        if (new_available) begin
          take_new = 1'b1;
          own_load = 1'b1;
          own_next = new_slot;
          state_next = S_PLACE;
        end else if (free_count != 14'd0) begin
          issue = 1'b1;
          issue_slot = free_head;
          issue_return = S_POP;
        end else begin
          plan_load = 1'b1;
          after_next = S_ALLOCATE;
          state_next = S_RETIRE;
        end
      end

      S_POP: begin
        pop = 1'b1;
        own_load = 1'b1;
        own_next = slot_q;
        state_next = S_PLACE;
      end

      // INSERT
      S_PLACE: begin
        if (length_q == 7'd0) begin
          if (!barrier_hold) begin
            default_load = 1'b1;
            default_present_next = 1'b1;
            expose = 1'b1;
            count_up = 1'b1;
            respond = 1'b1;
            respond_status = DONE;
            respond_slot = own_q;
          end
        end else if (new_class) begin
          plan_load = 1'b1;
          mode_next = WALK_CROSS;
          state_next = S_WALK_ROOT;
        end else begin
          state_next = S_BUILD;
        end
      end

      S_BUILD: begin
        issue = 1'b1;
        issue_slot = own_q;
        issue_write = 1'b1;
        plan_load = 1'b1;
        after_next = S_SWEEP_START;
        if (!root_valid_q) begin
          issue_return = S_ROOT_SET;
        end else if (new_class) begin
          issue_return = S_SWAP;
          new_link_next = {1'b0, own_q};
          if (difference_q < length_q)
            after_next = S_FINISH;
        end else if (cover_found_q && cover_q == leaf_q) begin
          issue_return = S_SWAP;
          new_link_next = own_leaf;
        end else begin
          issue_return = S_SWEEP_START;
        end
      end

      S_ROOT_SET: begin
        if (!barrier_hold) begin
          root_load = 1'b1;
          root_link_next = own_leaf;
          expose = 1'b1;
          exposed_next = 1'b1;
          state_next = S_FINISH;
        end
      end

      // LINK SWAP
      S_SWAP: begin
        if (!barrier_hold) begin
          if (parent_root_q) begin
            root_load = 1'b1;
            expose = 1'b1;
            exposed_next = 1'b1;
            state_next = after_q;
          end else begin
            issue = 1'b1;
            issue_slot = parent_slot_q;
            issue_write = 1'b1;
            issue_columns = COLUMN_A;
            issue_visible = 1'b1;
            issue_return = after_q;
          end
        end
      end

      // COVER SWEEP
      S_SWEEP_START: begin
        sweep_clear = 1'b1;
        state_next = S_SWEEP_ISSUE;
      end

      S_SWEEP_ISSUE: begin
        if (sweep_end) begin
          state_next = after_sweep;
        end else if (sweep_bank_free) begin
          sweep_step = 1'b1;
          issue = 1'b1;
          issue_slot = sweep_slot;
          issue_return = S_SWEEP_CHECK;
        end
      end

      S_SWEEP_CHECK: begin
        if (sweep_match) begin
          state_next = S_SWEEP_WRITE;
        end else if (sweep_end) begin
          state_next = after_sweep;
        end else if (sweep_bank_free) begin
          sweep_step = 1'b1;
          issue = 1'b1;
          issue_slot = sweep_slot;
          issue_return = S_SWEEP_CHECK;
        end else begin
          state_next = S_SWEEP_ISSUE;
        end
      end

      S_SWEEP_WRITE: begin
        if (!barrier_hold && write_bank_free) begin
          issue = 1'b1;
          issue_write = 1'b1;
          issue_columns = COLUMN_C;
          issue_visible = 1'b1;
          issue_return = S_SWEEP_ISSUE;
        end
      end

      // DELETE, LEAF LINK
      S_UNLINK: begin
        if (leaf_q != own_q) begin
          state_next = S_MOVE_READ;
        end else if (cover_q != own_q) begin
          issue = 1'b1;
          issue_slot = cover_q;
          issue_return = S_CLASS_CHECK;
        end else begin
          state_next = S_SPLICE;
        end
      end

      S_CLASS_CHECK: begin
        if (same_prefix) begin
          class_load = 1'b1;
          plan_load = 1'b1;
          new_link_next = {1'b1, cover_q};
          after_next = S_MOVE_READ;
          state_next = S_SWAP;
        end else begin
          state_next = S_SPLICE;
        end
      end

      S_SPLICE: begin
        if (parent_root_q) begin
          if (!barrier_hold) begin
            root_load = 1'b1;
            root_valid_next = 1'b0;
            expose = 1'b1;
            exposed_next = 1'b1;
            state_next = S_MOVE_READ;
          end
        end else begin
          splice_load = 1'b1;
          plan_load = 1'b1;
          mode_next = WALK_TARGET;
          target_next = {1'b0, parent_slot_q};
          new_link_next = parent_side_q ? parent_word_q[32:19] : parent_word_q[18:5];
          after_next = S_MOVE_READ;
          state_next = S_WALK_ROOT;
        end
      end

      // DELETE, NODE RELOCATION
      S_MOVE_READ: begin
        if (!root_valid_q || (spliced_q && spliced_slot_q == own_q)) begin
          state_next = S_RELEASE;
        end else begin
          issue = 1'b1;
          issue_slot = own_q;
          issue_return = S_MOVE;
        end
      end

      // The copy into a spliced node's slot waits until the lookups that were
      // in flight at the splice are gone, since they may still read that word.
      S_MOVE: begin
        if (!live) begin
          state_next = S_RELEASE;
        end else if (!(into_spliced && barrier_busy)) begin
          move_load = 1'b1;
          walk_load = 1'b1;
          plan_load = 1'b1;
          mode_next = WALK_LEFT;
          issue = 1'b1;
          issue_slot = move_target;
          issue_write = 1'b1;
          issue_columns = COLUMN_A;
          issue_return = S_WALK;
        end
      end

      S_PARENT_KEY: begin
        key_load = 1'b1;
        key_next = data_prefix;
        plan_load = 1'b1;
        mode_next = WALK_TARGET;
        target_next = {1'b0, own_q};
        new_link_next = {1'b0, move_slot_q};
        after_next = S_RELEASE;
        state_next = S_WALK_ROOT;
      end

      // DELETE, RELEASE
      S_RELEASE: begin
        create = 1'b1;
        if (spliced_q && spliced_slot_q != own_q && !moved_q)
          state_next = S_RELEASE_NODE;
        else
          state_next = S_FINISH;
      end

      S_RELEASE_NODE: begin
        create = 1'b1;
        create_node = 1'b1;
        state_next = S_FINISH;
      end

      // RESPONSE
      S_FINISH: begin
        count_up = inserting;
        count_down = ~inserting;
        respond = 1'b1;
        respond_status = DONE;
        respond_slot = own_q;
      end

      S_RESPOND: begin
        if (response_ready) begin
          valid_next = 1'b0;
          ready_next = 1'b1;
          state_next = S_IDLE;
        end
      end

      default: state_next = S_IDLE;

    endcase

    if (issue)
      state_next = S_GRANT;

    if (respond) begin
      valid_next = 1'b1;
      state_next = S_RESPOND;
    end
  end

  // CONTROL
  always @(posedge clk) begin
    if (reset) begin
      state_q <= S_IDLE;
      ready_q <= 1'b1;
      valid_q <= 1'b0;
      request_q <= 1'b0;
      granted_q <= 1'b0;
      exposed_q <= 1'b0;
    end else begin
      state_q <= state_next;
      ready_q <= ready_next;
      valid_q <= valid_next;
      request_q <= issue | (request_q & ~engine_grant);
      granted_q <= request_q & engine_grant;
      exposed_q <= exposed_next;
    end
  end

  assign update_ready = ready_q & ~reset;
  assign response_valid = valid_q & ~reset;
  assign busy = (state_q != S_IDLE) & (state_q != S_RESPOND);

  // COMMAND
  // In idle the gate opens without waiting for update_valid, which comes
  // late from the port, and the load selects the data.
  wire command_clk;
  wire command_window = (state_q == S_IDLE) | key_load;

  lpm_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_window),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // The mask settles in the decode cycle, when length_q holds the command.
  (* data_enable *)
  always @(posedge command_clk) begin
    if (key_load) begin
      key_q <= key_next;
      mask_q <= length_mask;
    end
    if (command_load) begin
      op_q <= update_op;
      length_q <= update_length;
    end
  end

  // RESPONSE
  wire response_clk;

  lpm_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    status_q <= respond_status;
    answer_q <= respond_slot;
  end

  assign response_status = status_q;
  assign response_slot = answer_q;

  // REQUEST
  wire request_clk;

  lpm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    slot_q <= issue_slot;
    write_q <= issue_write;
    columns_q <= issue_columns;
    visible_q <= issue_visible;
    return_q <= issue_return;
  end

  // bank of the pending request, held into stage M
  wire bank_clk;

  lpm_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (request_q),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always @(posedge bank_clk) begin
    bank_q <= slot_q[1:0];
  end

  assign engine_request = request_q;
  assign engine_slot = slot_q;
  assign engine_write = write_q;
  assign engine_columns = columns_q;
  assign engine_write_data = data_q;
  assign engine_bank_select = bank_q;

  // SLOT DATA
  // The load and the source depend on the state alone, which keeps the data
  // conditions off the select of this wide register. Every state below can
  // load its value unconditionally, also while it waits.
  reg  [116:0] data_next;
  reg          data_load;
  wire         data_clk;

  always @* begin
    data_next = data_q;
    data_load = 1'b1;
    case (state_q)
      S_GRANT: begin
        data_next = engine_read_data;
        data_load = granted_q & ~write_q;
      end
      S_BUILD:       data_next = built;
      S_SWAP:        data_next[116:78] = swapped;
      S_RETIRE:      data_next[116:78] = {6'd0, 1'b0, free_head, 1'b0, free_head, 5'd0};
      S_RETIRE_NODE: data_next[116:83] = {6'd0, 1'b1, slot_q, 1'b1, slot_q};
      S_SWEEP_CHECK: data_next[12:0] = sweep_match ? sweep_cover : data_cover;
      S_MOVE:        data_next[82:78] = into_spliced ? spliced_prefix_q : key_q[63:59];
      default:       data_load = 1'b0;
    endcase
  end

  lpm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    data_q <= data_next;
  end

  // WALK
  wire walk_clk;

  lpm_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always @(posedge walk_clk) begin
    hit_q <= reached_target;
    if (state_q == S_CHAIN) begin
      link_q <= {1'b1, data_cover};
    end else if (state_q == S_MOVE) begin
      link_q <= {1'b0, own_q};
    end else begin
      link_q <= walk_link;
      parent_root_q <= from_root;
      parent_slot_q <= link_q[12:0];
      parent_side_q <= key_bit;
      parent_word_q <= data_q[116:78];
    end
  end

  // PLAN
  wire plan_clk;

  lpm_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan_load),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always @(posedge plan_clk) begin
    mode_q <= mode_next;
    target_q <= target_next;
    new_link_q <= new_link_next;
    after_q <= after_next;
  end

  // ROUTE
  wire route_clk;

  lpm_clock_gate u_route_gate (
    .clk         (clk),
    .enable      (leaf_load | own_load | cover_load | flags_clear),
    .test_enable (scan_en),
    .gated_clk   (route_clk)
  );

  always @(posedge route_clk) begin
    if (leaf_load) begin
      difference_q <= first_difference;
      leaf_q <= link_q[12:0];
    end
    if (own_load)
      own_q <= own_next;
    if (flags_clear)
      cover_found_q <= 1'b0;
    if (cover_load) begin
      cover_q <= inserting ? link_q[12:0] : data_cover;
      cover_found_q <= chain_stop;
    end
  end

  // DELETE
  wire delete_clk;

  lpm_clock_gate u_delete_gate (
    .clk         (clk),
    .enable      (splice_load | class_load | move_load | flags_clear),
    .test_enable (scan_en),
    .gated_clk   (delete_clk)
  );

  always @(posedge delete_clk) begin
    if (flags_clear) begin
      spliced_q <= 1'b0;
      in_class_q <= 1'b0;
      moved_q <= 1'b0;
    end
    if (splice_load) begin
      spliced_q <= 1'b1;
      spliced_slot_q <= parent_slot_q;
      spliced_prefix_q <= parent_word_q[4:0];
    end
    if (class_load)
      in_class_q <= 1'b1;
    if (move_load) begin
      moved_q <= 1'b1;
      move_slot_q <= move_target;
    end
  end

  // TREE STATE
  wire root_clk;

  lpm_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_load | reset),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always @(posedge root_clk) begin
    if (reset) begin
      root_valid_q <= 1'b0;
      root_link_q <= 14'd0;
    end else begin
      root_valid_q <= root_valid_next;
      root_link_q <= root_link_next;
    end
  end

  wire default_clk;

  lpm_clock_gate u_default_gate (
    .clk         (clk),
    .enable      (default_load | reset),
    .test_enable (scan_en),
    .gated_clk   (default_clk)
  );

  always @(posedge default_clk) begin
    if (reset) begin
      default_present_q <= 1'b0;
      default_slot_q <= 13'd0;
    end else begin
      default_present_q <= default_present_next;
      if (default_present_next)
        default_slot_q <= own_q;
    end
  end

  wire count_clk;

  lpm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_up | count_down | reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Only inserts count up and only deletes count down, so the opcode picks
  // the direction and the late decode drives the enable alone.
  wire [13:0] count_more = route_count_q + 14'd1;
  wire [13:0] count_less = route_count_q - 14'd1;

  always @(posedge count_clk) begin
    if (reset)
      route_count_q <= 14'd0;
    else
      route_count_q <= inserting ? count_more : count_less;
  end

  assign root_valid = root_valid_q;
  assign root_link = root_link_q;
  assign default_present = default_present_q;
  assign default_slot = default_slot_q;
  assign route_count = route_count_q;

  // BANK SPACING
  // Every grant restarts its bank's count, so a sweep access also keeps its
  // distance from the walk accesses just before it. The count starts in
  // stage M, one cycle after the access, which only lengthens the distance.
  wire spacing_clk;
  wire spacing_active = granted_q | (|spacing);

  lpm_clock_gate u_spacing_gate (
    .clk         (clk),
    .enable      (spacing_active | reset),
    .test_enable (scan_en),
    .gated_clk   (spacing_clk)
  );

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_spacing
      reg [2:0] count_q;

      always @(posedge spacing_clk) begin
        if (reset)
          count_q <= 3'd0;
        else if (granted_q && bank_q == bank)
          count_q <= 3'd7;
        else if (count_q != 3'd0)
          count_q <= count_q - 3'd1;
      end

      assign spacing[bank*3 +: 3] = count_q;
    end
  endgenerate

endmodule
