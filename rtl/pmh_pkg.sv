package pmh_pkg;

  // sizes
  localparam int NUM_PORTS = 4;
  localparam int NUM_THREADS = 8;
  localparam int NUM_CACHES = 3;
  localparam int COUNTER_BITS = 16;

  // request word
  localparam int REQ_PAGE_LSB = 12;
  localparam int REQ_THREAD_LSB = 57;
  localparam int REQ_WRITE_BIT = 60;
  localparam int REQ_EXECUTE_BIT = 61;
  localparam int REQ_USER_BIT = 62;
  localparam int REQ_TAG_LSB = 63;
  localparam int REQ_COMMAND_LSB = 71;

  localparam logic [2:0] COMMAND_TRANSLATE = 3'd0;
  localparam logic [2:0] COMMAND_INV_ADDRESS = 3'd1;
  localparam logic [2:0] COMMAND_INV_THREAD = 3'd2;
  localparam logic [2:0] COMMAND_INV_NESTED = 3'd3;

  // fill word
  localparam int FILL_TAG_LSB = 0;
  localparam int FILL_THREAD_LSB = 8;
  localparam int FILL_ACK_BIT = 11;
  localparam int FILL_FAULT_LSB = 12;
  localparam int FILL_LEVEL_LSB = 16;
  localparam int FILL_STAGE_BIT = 19;
  localparam int FILL_LARGE_BIT = 20;
  localparam int FILL_WRITABLE_BIT = 21;
  localparam int FILL_USER_BIT = 22;
  localparam int FILL_XD_BIT = 23;
  localparam int FILL_DIRTY_BIT = 24;
  localparam int FILL_HYP_BIT = 25;
  localparam int FILL_FRAME_LSB = 26;

  // fault codes
  localparam logic [3:0] FAULT_NONE = 4'd0;
  localparam logic [3:0] FAULT_NOT_PRESENT = 4'd1;
  localparam logic [3:0] FAULT_RESERVED = 4'd2;
  localparam logic [3:0] FAULT_PERMISSION = 4'd3;
  localparam logic [3:0] FAULT_ASSIST = 4'd4;
  localparam logic [3:0] FAULT_MEMORY_ERROR = 4'd5;
  localparam logic [3:0] FAULT_NO_CONTEXT = 4'd6;
  localparam logic [3:0] FAULT_BAD_COMMAND = 4'd7;

  // table kinds, also the cache numbers
  localparam logic [1:0] KIND_GUEST = 2'd0;
  localparam logic [1:0] KIND_HYP = 2'd1;
  localparam logic [1:0] KIND_NESTED = 2'd2;

  // page-table entry
  localparam int ENTRY_PRESENT = 0;
  localparam int ENTRY_WRITABLE = 1;
  localparam int ENTRY_USER = 2;
  localparam int ENTRY_ACCESSED = 5;
  localparam int ENTRY_DIRTY = 6;
  localparam int ENTRY_LARGE = 7;
  localparam int ENTRY_RESTART = 11;
  localparam int ENTRY_ADDRESS_LSB = 12;
  localparam int ENTRY_RESERVED_LSB = 52;
  localparam int ENTRY_XD = 63;

  // memory request word
  localparam int MEM_TAG_LSB = 49;
  localparam int MEM_KIND_LSB = 54;
  localparam int MEM_LEVEL_LSB = 56;

  // command operations
  localparam logic [3:0] OP_LOAD_CONTEXT = 4'd1;
  localparam logic [3:0] OP_READ_COUNTER = 4'd2;
  localparam logic [3:0] OP_PARITY_FLIP = 4'd3;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOOKUP_WAIT,
    PHASE_REDIRECT,
    PHASE_NESTED_LOOKUP,
    PHASE_READ,
    PHASE_READ_WAIT,
    PHASE_FILL,
    PHASE_DONE
  } slot_phase_t;

  typedef struct packed {
    slot_phase_t phase;
    logic [1:0]  port;
    logic [2:0]  thread;
    logic [7:0]  tag;
    logic        access_write;
    logic        access_execute;
    logic        access_user;
    logic        nested_ad;
    logic [44:0] page;
    logic        root_hyp;
    logic        restart_taken;
    logic [2:0]  level;
    logic        in_nested;
    logic        final_lookup;
    logic        final_done;
    logic [2:0]  nested_level;
    logic [39:0] pointer;
    logic [39:0] gpa;
    logic        writable;
    logic        user;
    logic        execute_disable;
    logic        nested_writable;
    logic        nested_execute_disable;
    logic        nested_dirty;
    logic        nested_large;
    logic        guest_dirty;
    logic        guest_large;
    logic        main_fill_pending;
    logic        main_fill_upper;
    logic        nested_fill_pending;
    logic        nested_fill_upper;
    logic        ack;
    logic [3:0]  fault;
    logic [2:0]  fault_level;
    logic        fault_stage;
  } slot_t;

  typedef struct packed {
    logic        valid;
    logic [4:0]  slot;
    logic        dir_hit;
    logic [39:0] dir_pointer;
    logic        dir_writable;
    logic        dir_user;
    logic        dir_xd;
    logic        dir_large;
    logic        dir_dirty;
    logic        upper_hit;
    logic [39:0] upper_pointer;
    logic        upper_writable;
    logic        upper_user;
    logic        upper_xd;
  } lookup_result_t;

  typedef struct packed {
    logic        valid;
    logic [4:0]  slot;
    logic [3:0]  fault;
    logic        restart;
    logic        leaf;
    logic        large_page;
    logic [39:0] address;
    logic        writable;
    logic        user;
    logic        execute_disable;
    logic        dirty;
    logic        accessed;
    logic        nested_request;
    logic [2:0]  thread;
    logic [39:0] gpa;
    logic        write;
  } check_result_t;

  typedef struct packed {
    logic        valid;
    logic [4:0]  slot;
  } grant_t;

  typedef struct packed {
    logic        valid;
    logic [4:0]  slot;
    slot_phase_t phase;
    logic [1:0]  port;
    logic [2:0]  thread;
    logic [7:0]  tag;
    logic        access_write;
    logic        access_execute;
    logic        access_user;
    logic        nested_ad;
    logic [44:0] page;
    logic        root_hyp;
    logic        ack;
    logic [3:0]  fault;
  } new_walk_t;

  // table index of a level (5..1) within a page number
  function automatic logic [8:0] table_index(input logic [44:0] page, input logic [2:0] level);
    logic [8:0] index;
    case (level)
      3'd5: index = page[44:36];
      3'd4: index = page[35:27];
      3'd3: index = page[26:18];
      3'd2: index = page[17:9];
      default: index = page[8:0];
    endcase
    return index;
  endfunction

  // memory request word of an entry read
  function automatic logic [63:0] memory_word(input logic [39:0] pointer, input logic [8:0] index,
                                              input logic [4:0] slot, input logic [1:0] kind,
                                              input logic [2:0] level);
    logic [63:0] word;
    word = '0;
    word[MEM_TAG_LSB-1:0] = {pointer, index};
    word[MEM_TAG_LSB +: 5] = slot;
    word[MEM_KIND_LSB +: 2] = kind;
    word[MEM_LEVEL_LSB +: 3] = level;
    return word;
  endfunction

  // fill word of a completed walk
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [95:0] fill_word(input slot_t walk);
  // verilator lint_on UNUSEDSIGNAL
    logic [95:0] word;
    logic        large_page;
    large_page = walk.guest_large && walk.nested_large;
    word = '0;
    word[FILL_TAG_LSB +: 8] = walk.tag;
    word[FILL_THREAD_LSB +: 3] = walk.thread;
    word[FILL_ACK_BIT] = walk.ack;
    word[FILL_FAULT_LSB +: 4] = walk.fault;
    word[FILL_LEVEL_LSB +: 3] = walk.fault_level;
    word[FILL_STAGE_BIT] = walk.fault_stage;
    if ((walk.fault == FAULT_NONE) && !walk.ack) begin
      word[FILL_LARGE_BIT] = large_page;
      word[FILL_WRITABLE_BIT] = walk.writable && walk.nested_writable;
      word[FILL_USER_BIT] = walk.user;
      word[FILL_XD_BIT] = walk.execute_disable || walk.nested_execute_disable;
      word[FILL_DIRTY_BIT] = walk.guest_dirty && (!walk.nested_ad || walk.nested_dirty);
      word[FILL_HYP_BIT] = walk.root_hyp;
      word[FILL_FRAME_LSB +: 40] = large_page ? {walk.pointer[39:9], 9'd0} : walk.pointer;
    end
    return word;
  endfunction

  // round-robin pick: lowest request above the last grant, else the lowest request; bit 5 = found
  function automatic logic [5:0] round_robin_pick(input logic [31:0] request, input logic [4:0] last);
    logic [31:0] above;
    logic [4:0]  index;
    above = request & ~((32'd2 << last) - 32'd1);
    index = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (request[i]) begin
        index = 5'(i);
      end
    end
    for (int i = 31; i >= 0; i--) begin
      if (above[i]) begin
        index = 5'(i);
      end
    end
    return {|request, index};
  endfunction

  // round-robin grant as a one-hot vector: the lowest request above the last grant, else the lowest
  // request. `above` marks the positions above the last grant; a prefix OR over the doubled request keeps
  // the depth logarithmic
  function automatic logic [31:0] round_robin_onehot(input logic [31:0] request, input logic [31:0] above);
    logic [63:0] doubled;
    logic [63:0] seen;
    logic [63:0] first;
    doubled = {request, request & above};
    seen = doubled;
    for (int step = 1; step < 64; step = step * 2) begin
      seen = seen | (seen << step);
    end
    first = doubled & ~(seen << 1);
    return first[31:0] | first[63:32];
  endfunction

  // the positions above a one-hot grant, for the next round-robin pick
  function automatic logic [31:0] positions_above(input logic [31:0] onehot);
    return ~((onehot << 1) - 32'd1);
  endfunction

  function automatic logic [4:0] onehot_index(input logic [31:0] onehot);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (onehot[i]) begin
        index = index | 5'(i);
      end
    end
    return index;
  endfunction

endpackage
