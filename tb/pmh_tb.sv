`timescale 1ns/1ps

module pmh_tb;

  localparam int MAX_LINES = 16384;
  localparam int WINDOW_WORDS = 131072;
  localparam logic [31:0] WINDOW_MEGABYTE = 32'h400;
  localparam logic [127:0] END_LINE = '1;
  localparam logic [127:0] UNSET_LINE = 128'h0000_beef_0000_0000_0000_0000_0000_0000;
  localparam logic [63:0]  END_BARRIER = '1;
  localparam logic [63:0]  UNSET_BARRIER = 64'h0000_beef_0000_0000;

  localparam logic [11:0] STAGE_GUEST_LO = 12'h000;
  localparam logic [11:0] STAGE_GUEST_HI = 12'h004;
  localparam logic [11:0] STAGE_HYP_LO = 12'h008;
  localparam logic [11:0] STAGE_HYP_HI = 12'h00c;
  localparam logic [11:0] STAGE_NESTED_LO = 12'h010;
  localparam logic [11:0] STAGE_NESTED_HI = 12'h014;
  localparam logic [11:0] STAGE_BASE_LO = 12'h018;
  localparam logic [11:0] STAGE_BASE_HI = 12'h01c;
  localparam logic [11:0] STAGE_LIMIT_LO = 12'h020;
  localparam logic [11:0] STAGE_LIMIT_HI = 12'h024;
  localparam logic [11:0] STAGE_MODE = 12'h028;
  localparam logic [11:0] COMMAND = 12'h040;
  localparam logic [11:0] STATUS = 12'h044;
  localparam logic [11:0] RESULT = 12'h048;

  localparam logic [3:0] OP_LOAD_CONTEXT = 4'd1;
  localparam logic [3:0] OP_READ_COUNTER = 4'd2;
  localparam logic [3:0] OP_ARM_PARITY = 4'd3;

  localparam int COUNTER_MEMORY_ERRORS = 3;

  localparam logic [3:0] FAULT_NO_CONTEXT = 4'd6;

  // run options
  string test_name;
  string then_name;
  string case_name;
  string case_folder;
  real   period_ns;
  int    seed;
  int    memory_latency;
  int    memory_spread;
  int    buffer_count;
  int    fill_ready_percent;
  int    max_in_flight;
  int    max_cycles;
  int    stall_cycles;
  int    max_latency;

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk is kept off the core clock's edges
  initial begin
    pclk = 1'b0;
    #0.3;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // design ports
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  logic [3:0]  request_valid;
  logic [95:0] request_data [4];
  wire  [3:0]  request_ready;
  wire  [3:0]  fill_valid;
  logic [3:0]  fill_ready;
  wire  [95:0] fill_data [4];

  wire         mem_req_valid;
  wire  [63:0] mem_req_data;
  logic        mem_req_credit;
  wire         mem_port_ready;
  logic        mem_rsp_valid;
  logic [63:0] mem_rsp_data;
  logic [4:0]  mem_rsp_tag;
  logic        mem_rsp_error;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  pmh dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tlb0_req_valid(request_valid[0]),
    .tlb0_req_ready(request_ready[0]),
    .tlb0_req_data(request_data[0]),
    .tlb1_req_valid(request_valid[1]),
    .tlb1_req_ready(request_ready[1]),
    .tlb1_req_data(request_data[1]),
    .tlb2_req_valid(request_valid[2]),
    .tlb2_req_ready(request_ready[2]),
    .tlb2_req_data(request_data[2]),
    .tlb3_req_valid(request_valid[3]),
    .tlb3_req_ready(request_ready[3]),
    .tlb3_req_data(request_data[3]),
    .tlb0_fill_valid(fill_valid[0]),
    .tlb0_fill_ready(fill_ready[0]),
    .tlb0_fill_data(fill_data[0]),
    .tlb1_fill_valid(fill_valid[1]),
    .tlb1_fill_ready(fill_ready[1]),
    .tlb1_fill_data(fill_data[1]),
    .tlb2_fill_valid(fill_valid[2]),
    .tlb2_fill_ready(fill_ready[2]),
    .tlb2_fill_data(fill_data[2]),
    .tlb3_fill_valid(fill_valid[3]),
    .tlb3_fill_ready(fill_ready[3]),
    .tlb3_fill_data(fill_data[3]),
    .mem_req_valid(mem_req_valid),
    .mem_req_data(mem_req_data),
    .mem_req_credit(mem_req_credit),
    .mem_port_ready(mem_port_ready),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_tag(mem_rsp_tag),
    .mem_rsp_error(mem_rsp_error),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // case data
  logic [63:0]  memory [WINDOW_WORDS];
  logic [255:0] context_line [8];
  logic [255:0] context_line2 [8];
  logic [63:0]  barrier_line [257];
  logic [127:0] request_line [MAX_LINES];
  logic [127:0] expected_line [MAX_LINES];
  int           line_total;
  int           port_lines [4][$];
  bit           tag_used [4][256];
  int           tag_barrier [4][256];
  bit           line_done [MAX_LINES];

  // scoreboard, keyed by port and tag while a request is outstanding
  typedef struct {
    logic [95:0] word;
    logic [95:0] expect_word;
    int          line;
    int          extra;
    bit          any_time;
  } request_t;

  bit          pending [4][256];
  request_t    pending_request [4][256];
  longint      pending_order [4][256];
  longint      pending_cycle [4][256];
  longint      accept_order;
  int          outstanding;
  int          lines_done;
  int          fills_taken;
  int          lost_requests;
  longint      latency_total;
  longint      latency_max;

  // request drivers
  bit          traffic_on;
  int          barrier_count;
  int          barrier_number [256];
  int          barrier_first_line [256];
  int          barrier_lines [256];
  int          barrier_done [256];
  int          line_barrier [MAX_LINES];
  int          released_barrier;
  bit          barrier_prepared [256];
  int          action_barrier;
  int          load_barrier;
  bit          load_done;
  longint      barrier_reads [256];
  bit          reads_valid;
  int          reads_checked;
  bit          offering [4];
  request_t    offer [4];
  longint      gap_base [4];
  int          next_index [4];
  int          retry_queue [4][$];
  request_t    extra_queue [4][$];
  int          extra_count;
  bit          extra_done [8192];
  longint      extra_accept_cycle [8192];
  bit          extra_any_result [8192];
  logic [95:0] extra_fill [8192];
  int          round_robin;

  // fill sinks
  bit          hold_fill_port [4];
  bit          fill_stalled [4];
  logic [95:0] fill_stalled_data [4];

  // memory model
  typedef struct {
    int          tag;
    logic [51:0] address;
    int          kind;
    int          level;
    longint      due;
  } memory_read_t;

  memory_read_t memory_reads [$];
  bit          memory_freeze;
  bit          credit_hold;
  bit          port_down;
  int          credits_owed;
  int          design_credits;
  longint      credit_empty_cycles;
  bit          out_of_order;
  int          driven_kind;
  int          driven_level;
  longint      memory_requests;
  longint      memory_responses;
  longint      error_responses;
  longint      error_responses_since_reset;

  // core reset tracking, in samples of rst_n at clk edges
  int          core_low_count;
  int          core_high_count;
  bit          core_in_reset;
  bit          core_started;
  int          core_settled_count;
  longint      core_release_edge;

  // apb reset tracking, in samples of presetn at pclk edges
  int          apb_low_count;
  int          apb_high_count;
  bit          apb_in_reset;

  // latency measurement
  int          measure_state;
  int          measure_marker;
  int          measure_line;
  longint      measure_handshake;
  longint      measure_restart_edge;
  int          hit_samples;
  int          hit_latency_max;
  int          restart_samples;
  int          restart_latency_max;

  // throughput measurement
  longint      steady_fill_cycle [$];
  longint      steady_latency_max;

  // counters expected in the design
  int          parity_expected [3];

  // staging register values known to be held, so that a context load writes only what differs
  logic [31:0] staged_value [11];
  bit          staged_known [11];

  // context load cut by an apb reset, between two whole contexts of the case
  logic [255:0] candidate_line [2];
  int          candidate_probe [2][4];

  longint      cycle;
  longint      last_progress;
  int          error_count;
  string       first_error;
  bit          failed;

  // reporting

  task automatic fail(input string reason);
    failed = 1'b1;
    if (error_count != 0 && reason != $sformatf("%0d errors, first: %s", error_count, first_error))
      reason = $sformatf("%s, after %0d errors, first: %s", reason, error_count, first_error);
    $display("BENCH FAIL: %s (test %s, case %s, cycle %0d)", reason, test_name, case_name, cycle);
    $fatal(1, "bench failed");
  endtask

  task automatic note_error(input string reason);
    error_count += 1;
    if (error_count == 1) first_error = reason;
    $display("ERROR cycle %0d: %s", cycle, reason);
    if (error_count >= 8) fail($sformatf("%0d errors, first: %s", error_count, first_error));
  endtask

  // word helpers

  function automatic logic [95:0] translate_word(input logic [56:0] address, input logic [2:0] thread,
                                                 input logic [2:0] access, input logic [7:0] tag,
                                                 input logic [2:0] command);
    logic [95:0] word;
    word = '0;
    word[56:0] = address;
    word[59:57] = thread;
    word[62:60] = access;
    word[70:63] = tag;
    word[73:71] = command;
    return word;
  endfunction

  function automatic logic [95:0] fault_fill(input logic [7:0] tag, input logic [2:0] thread, input logic [3:0] code);
    logic [95:0] word;
    word = '0;
    word[7:0] = tag;
    word[10:8] = thread;
    word[15:12] = code;
    return word;
  endfunction

  function automatic logic [95:0] ack_fill(input logic [7:0] tag, input logic [2:0] thread);
    logic [95:0] word;
    word = '0;
    word[7:0] = tag;
    word[10:8] = thread;
    word[11] = 1'b1;
    return word;
  endfunction

  function automatic logic [7:0]  context_mode(input int t);   return context_line[t][255:248]; endfunction
  function automatic logic [39:0] context_guest(input int t);  return context_line[t][247:208]; endfunction
  function automatic logic [39:0] context_nested(input int t); return context_line[t][167:128]; endfunction
  function automatic logic [44:0] context_base(input int t);   return context_line[t][127:83]; endfunction
  function automatic logic [44:0] context_limit(input int t);  return context_line[t][82:38]; endfunction

  function automatic int root_kind(input logic [95:0] word);
    int t;
    logic [44:0] page;
    t = int'(word[59:57]);
    page = word[56:12];
    if (context_mode(t)[1] && context_base(t) <= page && page <= context_limit(t)) return 1;
    return 0;
  endfunction

  function automatic int line_port(input int line);
    return int'(request_line[line][127:126]);
  endfunction

  function automatic int line_gap(input int line);
    return int'(request_line[line][125:112]);
  endfunction

  function automatic int line_measure(input int line);
    return int'(request_line[line][106:105]);
  endfunction

  function automatic int line_memory_errors();
    int count;
    count = 0;
    for (int i = 0; i < line_total; i++) count += expected_line[i][15:12] == 4'd5;
    return count;
  endfunction

  function automatic request_t line_request(input int line);
    request_t request;
    request.word = request_line[line][95:0];
    request.expect_word = expected_line[line][95:0];
    request.line = line;
    request.extra = -1;
    request.any_time = 1'b0;
    return request;
  endfunction

  function automatic bit work_left();
    if (lines_done != line_total || outstanding != 0) return 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (offering[p] || extra_queue[p].size() != 0 || retry_queue[p].size() != 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int free_tag(input int p);
    for (int t = 255; t >= 0; t--) begin
      if (!tag_used[p][t] && !pending[p][t]) return t;
    end
    for (int t = 255; t >= 0; t--) begin
      if (!pending[p][t]) return t;
    end
    return 0;
  endfunction

  // case files

  task automatic require_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) fail($sformatf("missing case file %s", path));
    $fclose(descriptor);
  endtask

  task automatic load_case();
    string path;
    for (int i = 0; i < WINDOW_WORDS; i++) memory[i] = '0;
    for (int i = 0; i < MAX_LINES; i++) begin
      request_line[i] = UNSET_LINE;
      expected_line[i] = UNSET_LINE;
      line_done[i] = 1'b0;
    end
    for (int t = 0; t < 8; t++) context_line[t] = '0;

    path = {case_folder, "/memory.hex"};
    require_file(path);
    $readmemh(path, memory);
    path = {case_folder, "/contexts.hex"};
    require_file(path);
    $readmemh(path, context_line);
    path = {case_folder, "/requests.hex"};
    require_file(path);
    $readmemh(path, request_line);
    path = {case_folder, "/expected.hex"};
    require_file(path);
    $readmemh(path, expected_line);

    line_total = -1;
    for (int i = 0; i < MAX_LINES; i++) begin
      if (request_line[i] == END_LINE) begin
        line_total = i;
        break;
      end
      if (request_line[i] == UNSET_LINE || request_line[i][111:107] != '0 || request_line[i][95:74] != '0)
        fail($sformatf("requests.hex line %0d is malformed or the end line is missing", i + 1));
      if (expected_line[i] == UNSET_LINE || expected_line[i] == END_LINE || expected_line[i][125:96] != '0)
        fail($sformatf("expected.hex line %0d is malformed or missing", i + 1));
      if (expected_line[i][127:126] != request_line[i][127:126])
        fail($sformatf("expected.hex line %0d names another port than requests.hex", i + 1));
      if (expected_line[i][7:0] != request_line[i][70:63])
        fail($sformatf("expected.hex line %0d carries another tag than its request", i + 1));
    end
    if (line_total < 0) fail("requests.hex has no end line");
    if (expected_line[line_total] != END_LINE) fail("expected.hex does not end where requests.hex does");

    for (int p = 0; p < 4; p++) begin
      port_lines[p].delete();
      for (int t = 0; t < 256; t++) tag_used[p][t] = 1'b0;
    end
    barrier_count = 0;
    for (int i = 0; i < line_total; i++) begin
      int number;
      number = int'(request_line[i][103:96]);
      if (barrier_count == 0 || number != barrier_number[barrier_count - 1]) begin
        if (barrier_count != 0 && number < barrier_number[barrier_count - 1])
          fail($sformatf("requests.hex line %0d lowers the barrier number", i + 1));
        barrier_number[barrier_count] = number;
        barrier_first_line[barrier_count] = i;
        barrier_lines[barrier_count] = 0;
        barrier_done[barrier_count] = 0;
        barrier_count += 1;
      end else if (request_line[i][104]) begin
        fail($sformatf("requests.hex line %0d has a load marker but does not start a barrier", i + 1));
      end
      line_barrier[i] = barrier_count - 1;
      barrier_lines[barrier_count - 1] += 1;
    end
    if (barrier_count != 0 && request_line[0][104]) fail("the first barrier of requests.hex has a load marker");
    for (int b = 1; b < barrier_count; b++) begin
      if (request_line[barrier_first_line[b]][104]) require_file({case_folder, "/memory2.hex"});
    end

    // one control word per barrier: reads to expect, parity flips to arm, contexts to load
    for (int b = 0; b < 257; b++) barrier_line[b] = UNSET_BARRIER;
    path = {case_folder, "/barriers.hex"};
    require_file(path);
    $readmemh(path, barrier_line);
    for (int b = 0; b < barrier_count; b++) begin
      if (barrier_line[b] == UNSET_BARRIER || barrier_line[b] == END_BARRIER || barrier_line[b][39:38] != '0
          || barrier_line[b][34] != 1'b0)
        fail($sformatf("barriers.hex line %0d is malformed or missing", b + 1));
    end
    if (barrier_line[barrier_count] != END_BARRIER) fail("barriers.hex does not end after the last barrier");
    if (barrier_line[0][37:33] != '0) fail("barriers.hex gives the first barrier an action");
    load_barrier = -1;
    for (int b = 1; b < barrier_count; b++) begin
      if (barrier_line[b][33]) begin
        if (load_barrier >= 0) fail("barriers.hex asks for more than one context load");
        load_barrier = b;
      end
    end
    for (int t = 0; t < 8; t++) context_line2[t] = context_line[t];
    if (load_barrier >= 0) begin
      int changed;
      path = {case_folder, "/contexts2.hex"};
      require_file(path);
      $readmemh(path, context_line2);
      changed = 0;
      for (int t = 0; t < 8; t++) changed += context_line2[t] != context_line[t];
      if (changed != 1) fail($sformatf("contexts2.hex changes %0d threads, the bench loads exactly one", changed));
    end

    // a tag comes back on its port only in a later barrier than its last use, since a barrier opens
    // when every earlier fill is in
    for (int i = 0; i < line_total; i++) begin
      int p;
      int t;
      p = line_port(i);
      t = int'(request_line[i][70:63]);
      if (tag_used[p][t] && tag_barrier[p][t] == line_barrier[i])
        fail($sformatf("requests.hex line %0d repeats tag %0d on port %0d within one barrier", i + 1, t, p));
      tag_used[p][t] = 1'b1;
      tag_barrier[p][t] = line_barrier[i];
      port_lines[p].push_back(i);
    end
    $display("case %s: %0d requests (ports %0d %0d %0d %0d), %0d barriers", case_name, line_total,
             port_lines[0].size(), port_lines[1].size(), port_lines[2].size(), port_lines[3].size(), barrier_count);
  endtask

  // bench state

  task automatic clear_bench_state();
    cycle = 0;
    last_progress = 0;
    error_count = 0;
    first_error = "";
    failed = 1'b0;
    accept_order = 0;
    outstanding = 0;
    lines_done = 0;
    fills_taken = 0;
    lost_requests = 0;
    latency_total = 0;
    latency_max = 0;
    traffic_on = 1'b0;
    released_barrier = 0;
    action_barrier = -1;
    load_done = 1'b0;
    reads_valid = 1'b1;
    reads_checked = 0;
    for (int b = 0; b < 256; b++) begin
      barrier_prepared[b] = 1'b0;
      barrier_reads[b] = 0;
    end
    extra_count = 0;
    round_robin = 0;
    for (int i = 0; i < 8192; i++) begin
      extra_done[i] = 1'b0;
      extra_accept_cycle[i] = 0;
      extra_any_result[i] = 1'b0;
      extra_fill[i] = '0;
    end
    for (int p = 0; p < 4; p++) begin
      offering[p] = 1'b0;
      gap_base[p] = -1;
      next_index[p] = 0;
      retry_queue[p].delete();
      extra_queue[p].delete();
      hold_fill_port[p] = 1'b0;
      fill_stalled[p] = 1'b0;
      fill_stalled_data[p] = '0;
      for (int t = 0; t < 256; t++) begin
        pending[p][t] = 1'b0;
        pending_order[p][t] = 0;
        pending_cycle[p][t] = 0;
      end
    end
    memory_reads.delete();
    memory_freeze = 1'b0;
    credit_hold = 1'b0;
    port_down = 1'b1;
    credits_owed = 0;
    design_credits = 0;
    credit_empty_cycles = 0;
    driven_kind = 0;
    driven_level = 0;
    memory_requests = 0;
    memory_responses = 0;
    error_responses = 0;
    error_responses_since_reset = 0;
    core_low_count = 0;
    core_high_count = 0;
    core_in_reset = 1'b0;
    core_started = 1'b0;
    core_settled_count = 0;
    core_release_edge = 0;
    apb_low_count = 0;
    apb_high_count = 0;
    apb_in_reset = 1'b0;
    measure_state = 0;
    measure_marker = 0;
    measure_line = -1;
    measure_handshake = 0;
    measure_restart_edge = 0;
    hit_samples = 0;
    hit_latency_max = 0;
    restart_samples = 0;
    restart_latency_max = 0;
    steady_fill_cycle.delete();
    steady_latency_max = 0;
    for (int c = 0; c < 3; c++) parity_expected[c] = 0;
    for (int r = 0; r < 11; r++) begin
      staged_value[r] = '0;
      staged_known[r] = 1'b0;
    end
  endtask

  // core clock side

  task automatic track_core_reset();
    if (!rst_n) begin
      core_low_count += 1;
      core_high_count = 0;
      core_settled_count = 0;
    end else begin
      core_settled_count += 1;
      if (core_low_count != 0) begin
        core_high_count += 1;
        if (core_high_count == 1) core_release_edge = cycle;
      end
    end
    core_in_reset = core_low_count >= 3 && core_high_count <= 2;
    if (core_in_reset) core_started = 1'b1;
    if (core_high_count > 2) begin
      core_low_count = 0;
      core_high_count = 0;
    end

    // the synchronized reset lags rst_n by two edges, so outputs are judged from the third sample on
    if (core_in_reset) begin
      if (request_ready != 4'b0) note_error($sformatf("request ready %b during core reset", request_ready));
      if (fill_valid != 4'b0) note_error($sformatf("fill valid %b during core reset", fill_valid));
      if (mem_req_valid) note_error("mem_req_valid during core reset");
      if (mem_port_ready) note_error("mem_port_ready high during core reset");
    end else if (core_settled_count >= 3 && !mem_port_ready) begin
      note_error("mem_port_ready low while the core domain is out of reset");
    end
  endtask

  task automatic drop_lost_requests();
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 256; t++) begin
        if (pending[p][t]) begin
          request_t request;
          request = pending_request[p][t];
          pending[p][t] = 1'b0;
          outstanding -= 1;
          lost_requests += 1;
          reads_valid = 1'b0;
          if (request.line >= 0) retry_queue[p].push_back(request.line);
          else extra_queue[p].push_front(request);
        end
      end
    end
  endtask

  task automatic take_fill(input int p, input logic [95:0] word);
    int tag;
    request_t request;
    longint latency;
    tag = int'(word[7:0]);
    if (!pending[p][tag]) begin
      note_error($sformatf("port %0d fill %h has no outstanding request with tag %0d", p, word, tag));
      return;
    end
    request = pending_request[p][tag];
    if (request.extra >= 0) extra_fill[request.extra] = word;
    if (word !== request.expect_word && !(request.extra >= 0 && extra_any_result[request.extra])) begin
      note_error($sformatf("port %0d tag %0d line %0d request %h: fill %h, expected %h (differs in %h)",
                           p, tag, request.line + 1, request.word, word, request.expect_word,
                           word ^ request.expect_word));
    end
    if (request.expect_word[11]) begin
      for (int t = 0; t < 256; t++) begin
        if (pending[p][t] && t != tag && pending_order[p][t] < pending_order[p][tag])
          note_error($sformatf("port %0d acknowledgement tag %0d left before the earlier request tag %0d", p, tag, t));
      end
    end
    pending[p][tag] = 1'b0;
    outstanding -= 1;
    fills_taken += 1;
    last_progress = cycle;
    latency = cycle - pending_cycle[p][tag];
    latency_total += latency;
    if (latency > latency_max) latency_max = latency;
    if (request.line >= 0) begin
      line_done[request.line] = 1'b1;
      lines_done += 1;
      barrier_done[line_barrier[request.line]] += 1;
      if (line_measure(request.line) == 1) begin
        steady_fill_cycle.push_back(cycle);
        if (latency > steady_latency_max) steady_latency_max = latency;
      end
    end
    if (request.extra >= 0) extra_done[request.extra] = 1'b1;
  endtask

  task automatic serve_fills();
    for (int p = 0; p < 4; p++) begin
      if (core_started && !core_in_reset) begin
        if (fill_stalled[p] && (!fill_valid[p] || fill_data[p] !== fill_stalled_data[p]))
          note_error($sformatf("port %0d fill withdrawn or changed before it was taken", p));
        if (fill_valid[p] && fill_ready[p]) take_fill(p, fill_data[p]);
      end
      fill_stalled[p] = core_started && !core_in_reset && fill_valid[p] && !fill_ready[p];
      fill_stalled_data[p] = fill_data[p];
      if (hold_fill_port[p]) fill_ready[p] <= 1'b0;
      else if (fill_ready_percent >= 100) fill_ready[p] <= 1'b1;
      else fill_ready[p] <= ($urandom_range(0, 99) < fill_ready_percent);
    end
  endtask

  // the reads of a barrier are those made from its release to the release of the next one, since every
  // walk reads before its fill and a barrier opens only when every earlier fill is in
  task automatic check_barrier_reads(input int b);
    if (!barrier_line[b][32] || !reads_valid) return;
    reads_checked += 1;
    if (barrier_reads[b] != longint'(barrier_line[b][31:0]))
      note_error($sformatf("barrier %0d (lines %0d to %0d) made %0d table reads, expected %0d",
                           barrier_number[b], barrier_first_line[b] + 1, barrier_first_line[b] + barrier_lines[b],
                           barrier_reads[b], barrier_line[b][31:0]));
  endtask

  // a barrier opens once every line of the lower barriers has its fill, its flips are armed and a
  // context load started in the barrier before it has finished
  task automatic release_barriers();
    while (released_barrier + 1 < barrier_count) begin
      int next;
      for (int b = 0; b <= released_barrier; b++) begin
        if (barrier_done[b] != barrier_lines[b]) return;
      end
      if (released_barrier == load_barrier && !load_done) return;
      next = released_barrier + 1;
      if (barrier_line[next][37:33] != '0 && !barrier_prepared[next]) begin
        action_barrier = next;
        return;
      end
      check_barrier_reads(released_barrier);
      if (request_line[barrier_first_line[next]][104]) begin
        $readmemh({case_folder, "/memory2.hex"}, memory);
        $display("cycle %0d: memory2.hex loaded before barrier %0d", cycle, barrier_number[next]);
      end
      released_barrier = next;
      parity_expected[0] += int'(barrier_line[next][47:40]);
      parity_expected[1] += int'(barrier_line[next][55:48]);
      parity_expected[2] += int'(barrier_line[next][63:56]);
      for (int p = 0; p < 4; p++) gap_base[p] = cycle;
    end
  endtask

  task automatic take_memory_request();
    logic [63:0] word;
    memory_read_t read;
    word = mem_req_data;
    read.tag = int'(word[53:49]);
    read.kind = int'(word[55:54]);
    read.level = int'(word[58:56]);
    read.address = {word[48:0], 3'b000};
    memory_requests += 1;
    if (traffic_on) barrier_reads[released_barrier] += 1;
    if (word[63:59] != '0) note_error($sformatf("memory request %h has nonzero bits 63:59", word));
    if (read.kind > 2) note_error($sformatf("memory request %h has table kind 3", word));
    if (read.level < 1 || read.level > 5) note_error($sformatf("memory request %h has level %0d", word, read.level));
    foreach (memory_reads[i]) begin
      if (memory_reads[i].tag == read.tag)
        note_error($sformatf("memory request %h reuses tag %0d before its response", word, read.tag));
    end
    if (read.kind == 2 && read.level == 5) begin
      bit known;
      known = 1'b0;
      for (int t = 0; t < 8; t++) begin
        if (context_mode(t)[0] && context_nested(t) == read.address[51:12]) known = 1'b1;
      end
      if (!known) note_error($sformatf("nested level 5 read %h is not in any nested root table", word));
    end
    if (design_credits <= 0) note_error($sformatf("memory request %h sent without credit", word));
    else design_credits -= 1;
    read.due = cycle + memory_latency;
    if (out_of_order && memory_spread > 0) read.due += $urandom_range(0, memory_spread);
    memory_reads.push_back(read);

    // a hit probe reads the guest leaf, and a restart probe the hypervisor leaf and then the guest leaf
    if (measure_state == 2) begin
      if (measure_marker == 2) begin
        if (read.kind == 0 && read.level == 1) begin
          hit_samples += 1;
          if (cycle - measure_handshake > hit_latency_max) hit_latency_max = int'(cycle - measure_handshake);
          $display("hit probe line %0d: leaf read %0d cycles after the request", measure_line + 1, cycle - measure_handshake);
        end else begin
          note_error($sformatf("hit probe line %0d: first read is table kind %0d level %0d, not the guest leaf",
                               measure_line + 1, read.kind, read.level));
        end
        measure_state = 0;
      end else if (read.kind == 1 && read.level == 1) begin
        measure_state = 3;
      end else begin
        note_error($sformatf("restart probe line %0d: first read is table kind %0d level %0d, not the hypervisor leaf",
                             measure_line + 1, read.kind, read.level));
        measure_state = 0;
      end
    end else if (measure_state == 3) begin
      note_error($sformatf("restart probe line %0d: second read before the hypervisor leaf was answered", measure_line + 1));
      measure_state = 0;
    end else if (measure_state == 4) begin
      if (read.kind == 0 && read.level == 1) begin
        restart_samples += 1;
        if (cycle - measure_restart_edge - 2 > restart_latency_max)
          restart_latency_max = int'(cycle - measure_restart_edge - 2);
        $display("restart probe line %0d: guest leaf read %0d cycles after the restart leaf, latency %0d",
                 measure_line + 1, cycle - measure_restart_edge, cycle - measure_restart_edge - 2);
      end else begin
        note_error($sformatf("restart probe line %0d: read after the restart is table kind %0d level %0d, not the guest leaf",
                             measure_line + 1, read.kind, read.level));
      end
      measure_state = 0;
    end
  endtask

  task automatic serve_memory();
    if (!mem_port_ready || !core_started) begin
      memory_reads.delete();
      credits_owed = 0;
      design_credits = 0;
      port_down = 1'b1;
      if (rst_n == 1'b0 || core_in_reset) error_responses_since_reset = 0;
      mem_req_credit <= 1'b0;
      mem_rsp_valid <= 1'b0;
      mem_rsp_data <= {$urandom, $urandom};
      mem_rsp_tag <= 5'($urandom);
      mem_rsp_error <= 1'($urandom);
      return;
    end
    if (port_down) begin
      port_down = 1'b0;
      credits_owed = buffer_count;
      design_credits = 0;
    end

    // what the design samples at this edge
    if (mem_rsp_valid) begin
      memory_responses += 1;
      if (mem_rsp_error) begin
        error_responses += 1;
        error_responses_since_reset += 1;
      end
      if (measure_state == 3) begin
        if (driven_kind == 1 && driven_level == 1 && !mem_rsp_error && mem_rsp_data[0] && mem_rsp_data[11]) begin
          measure_restart_edge = cycle;
          measure_state = 4;
        end else begin
          note_error($sformatf("restart probe line %0d: the hypervisor leaf read returned %h without R", measure_line + 1, mem_rsp_data));
          measure_state = 0;
        end
      end
    end
    if (mem_req_valid) take_memory_request();
    if (mem_req_credit) design_credits += 1;
    if (credit_hold) begin
      if (design_credits == 0) credit_empty_cycles += 1;
    end

    // next response
    mem_rsp_valid <= 1'b0;
    mem_rsp_data <= {$urandom, $urandom};
    mem_rsp_tag <= 5'($urandom);
    mem_rsp_error <= 1'($urandom);
    if (!memory_freeze) begin
      int chosen;
      int ready_count;
      chosen = -1;
      ready_count = 0;
      foreach (memory_reads[i]) begin
        if (memory_reads[i].due <= cycle + 1) begin
          ready_count += 1;
          if (chosen < 0) chosen = i;
          else if (out_of_order && $urandom_range(0, ready_count - 1) == 0) chosen = i;
        end
      end
      if (chosen >= 0) begin
        memory_read_t read;
        bit in_window;
        read = memory_reads[chosen];
        memory_reads.delete(chosen);
        in_window = read.address[51:20] == WINDOW_MEGABYTE;
        mem_rsp_valid <= 1'b1;
        mem_rsp_tag <= 5'(read.tag);
        mem_rsp_error <= !in_window;
        mem_rsp_data <= in_window ? memory[read.address[19:3]] : 64'h0;
        driven_kind = read.kind;
        driven_level = read.level;
        credits_owed += 1;
      end
    end

    // credit pulses, one per cycle
    if (credits_owed > 0 && !credit_hold) begin
      mem_req_credit <= 1'b1;
      credits_owed -= 1;
    end else begin
      mem_req_credit <= 1'b0;
    end
  endtask

  task automatic accept_offer(input int p);
    request_t request;
    int tag;
    request = offer[p];
    tag = int'(request.word[70:63]);
    if (pending[p][tag]) note_error($sformatf("bench offered port %0d tag %0d twice", p, tag));
    pending[p][tag] = 1'b1;
    pending_request[p][tag] = request;
    accept_order += 1;
    pending_order[p][tag] = accept_order;
    pending_cycle[p][tag] = cycle;
    outstanding += 1;
    last_progress = cycle;
    if (request.line >= 0) gap_base[p] = cycle;
    if (request.extra >= 0) extra_accept_cycle[request.extra] = cycle;
    if (request.line >= 0 && line_measure(request.line) >= 2) begin
      if (outstanding != 1) note_error($sformatf("latency probe line %0d has competing requests", request.line + 1));
      measure_handshake = cycle;
      measure_marker = line_measure(request.line);
      measure_line = request.line;
      measure_state = 2;
    end
  endtask

  task automatic withdraw_offer(input int p);
    if (offer[p].line >= 0) retry_queue[p].push_front(offer[p].line);
    else extra_queue[p].push_front(offer[p]);
  endtask

  function automatic int offers_open();
    int count;
    count = 0;
    for (int p = 0; p < 4; p++) count += offering[p];
    return count;
  endfunction

  task automatic try_offer(input int p);
    request_t request;
    bit core_up;
    core_up = rst_n && !core_in_reset && core_settled_count >= 3;

    if (extra_queue[p].size() != 0) begin
      request = extra_queue[p][0];
      if ((core_up || request.any_time) && !pending[p][request.word[70:63]]) begin
        void'(extra_queue[p].pop_front());
        offer[p] = request;
        offering[p] = 1'b1;
      end
      return;
    end

    if (!traffic_on || !core_up) return;
    if (max_in_flight > 0 && outstanding + offers_open() >= max_in_flight) return;

    if (retry_queue[p].size() != 0) begin
      request = line_request(retry_queue[p][0]);
      if (pending[p][request.word[70:63]]) return;
      void'(retry_queue[p].pop_front());
    end else begin
      int line;
      if (next_index[p] >= port_lines[p].size()) return;
      line = port_lines[p][next_index[p]];
      if (line_barrier[line] > released_barrier) return;
      if (gap_base[p] < 0) gap_base[p] = cycle;
      if (cycle < gap_base[p] + line_gap(line)) return;
      request = line_request(line);
      if (pending[p][request.word[70:63]]) return;
      next_index[p] += 1;
    end
    offer[p] = request;
    offering[p] = 1'b1;
  endtask

  task automatic drive_requests();
    for (int i = 0; i < 4; i++) begin
      int p;
      p = (round_robin + i) % 4;
      if (offering[p]) begin
        if (request_ready[p] && !core_in_reset) begin
          accept_offer(p);
          offering[p] = 1'b0;
        end else if (!rst_n && !offer[p].any_time) begin
          withdraw_offer(p);
          offering[p] = 1'b0;
        end
      end
      if (!offering[p]) try_offer(p);
      request_valid[p] <= offering[p];
      if (offering[p]) request_data[p] <= offer[p].word;
      else request_data[p] <= {$urandom, $urandom, $urandom};
    end
    round_robin = (round_robin + 1) % 4;
  endtask

  // no steady-window request may wait longer than the bound for its fill, so that a starved slot fails
  task automatic check_latency_bound();
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 256; t++) begin
        if (pending[p][t] && pending_request[p][t].line >= 0 && line_measure(pending_request[p][t].line) == 1
            && cycle - pending_cycle[p][t] > max_latency) begin
          show_state();
          fail($sformatf("port %0d tag %0d (line %0d) has waited %0d cycles for its fill, over the bound of %0d",
                         p, t, pending_request[p][t].line + 1, cycle - pending_cycle[p][t], max_latency));
        end
      end
    end
  endtask

  task automatic show_state();
    for (int p = 0; p < 4; p++) begin
      int count;
      count = 0;
      for (int t = 0; t < 256; t++) count += pending[p][t];
      $display("port %0d: %0d outstanding, offering %0d (ready %0d), next line %0d of %0d, %0d retries, %0d bench requests, fill valid %0d ready %0d",
               p, count, offering[p], request_ready[p], next_index[p], port_lines[p].size(), retry_queue[p].size(),
               extra_queue[p].size(), fill_valid[p], fill_ready[p]);
    end
    $display("memory: %0d reads unanswered, %0d credits owed, design holds %0d, freeze %0d, credit hold %0d, port ready %0d",
             memory_reads.size(), credits_owed, design_credits, memory_freeze, credit_hold, mem_port_ready);
  endtask

  always @(posedge clk) begin
    cycle += 1;
    track_core_reset();
    serve_fills();
    if (core_low_count == 3 && core_high_count == 0) drop_lost_requests();
    if (traffic_on) release_barriers();
    serve_memory();
    drive_requests();
    if (cycle > max_cycles) fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
    if (max_latency > 0 && cycle % 8 == 0) check_latency_bound();
    if (work_left() && cycle - last_progress > stall_cycles) begin
      show_state();
      fail($sformatf("watchdog: no progress for %0d cycles, %0d requests outstanding, %0d of %0d lines answered",
                     stall_cycles, outstanding, lines_done, line_total));
    end
  end

  // apb reset monitor

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_count += 1;
      apb_high_count = 0;
    end else if (apb_low_count != 0) begin
      apb_high_count += 1;
    end
    apb_in_reset = apb_low_count >= 3 && apb_high_count <= 2;
    if (apb_high_count > 2) begin
      apb_low_count = 0;
      apb_high_count = 0;
    end
    if (apb_in_reset && apb_pready) note_error("apb_pready high during APB reset");
  end

  // apb master

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit slave_error);
    int waits;
    waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : $urandom;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      waits += 1;
      if (waits > 64) fail($sformatf("APB transfer to %h never completed", address));
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (waits != 0) note_error($sformatf("APB transfer to %h took %0d wait states", address, waits));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit slave_error;
    apb_transfer(1'b1, address, data, unused, slave_error);
    if (slave_error != expect_error)
      note_error($sformatf("APB write %h to %h: pslverr %0d, expected %0d", data, address, slave_error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit slave_error;
    apb_transfer(1'b0, address, 32'h0, data, slave_error);
    if (slave_error != expect_error)
      note_error($sformatf("APB read of %h: pslverr %0d, expected %0d", address, slave_error, expect_error));
  endtask

  task automatic wait_not_busy(output logic [31:0] status);
    for (int i = 0; i < 200; i++) begin
      apb_read(STATUS, status);
      if (!status[0]) return;
    end
    fail("STATUS busy never cleared");
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      apb_read(STATUS, status);
      if (!status[0] && status[1]) return;
    end
    fail("STATUS never showed core ready and not busy");
  endtask

  task automatic write_stage(input logic [11:0] address, input logic [31:0] data);
    int r;
    r = int'(address[5:2]);
    if (staged_known[r] && staged_value[r] == data) return;
    apb_write(address, data);
    staged_value[r] = data;
    staged_known[r] = 1'b1;
  endtask

  // staging register r sits at address 4r
  function automatic logic [31:0] staging_value(input logic [255:0] line, input int r);
    case (r)
      0: return line[239:208];
      1: return {24'h0, line[247:240]};
      2: return line[199:168];
      3: return {24'h0, line[207:200]};
      4: return line[159:128];
      5: return {24'h0, line[167:160]};
      6: return line[114:83];
      7: return {19'h0, line[127:115]};
      8: return line[69:38];
      9: return {19'h0, line[82:70]};
      default: return {29'h0, line[250:248]};
    endcase
  endfunction

  task automatic write_staging_line(input logic [255:0] line);
    for (int r = 0; r < 11; r++) write_stage(12'(4 * r), staging_value(line, r));
  endtask

  task automatic write_staging(input int t);
    write_staging_line(context_line[t]);
  endtask

  task automatic load_context(input int t);
    logic [31:0] status;
    wait_not_busy(status);
    write_staging(t);
    apb_write(COMMAND, {25'h0, 3'(t), OP_LOAD_CONTEXT});
    wait_not_busy(status);
    if (status[2]) note_error($sformatf("STATUS reports the context load of thread %0d lost to a core reset", t));
  endtask

  task automatic load_all_contexts();
    for (int t = 0; t < 8; t++) begin
      if (context_mode(t) != 8'h0) load_context(t);
    end
  endtask

  task automatic read_counter(input int index, output int value);
    logic [31:0] status;
    logic [31:0] data;
    wait_not_busy(status);
    apb_write(COMMAND, {25'h0, 3'(index), OP_READ_COUNTER});
    wait_not_busy(status);
    apb_read(RESULT, data);
    value = int'(data[15:0]);
  endtask

  task automatic arm_parity(input int cache);
    logic [31:0] status;
    wait_not_busy(status);
    apb_write(COMMAND, {25'h0, 3'(cache), OP_ARM_PARITY});
    wait_not_busy(status);
  endtask

  // extra requests made by the bench

  task automatic queue_extra(input int p, input logic [95:0] word, input logic [95:0] expect_word,
                             input int line, input bit any_time, output int id);
    request_t request;
    id = extra_count;
    extra_count += 1;
    if (extra_count > 8192) fail("too many bench requests");
    request.word = word;
    request.expect_word = expect_word;
    request.line = line;
    request.extra = id;
    request.any_time = any_time;
    extra_queue[p].push_back(request);
    if (traffic_on) reads_valid = 1'b0;
  endtask

  task automatic wait_extra(input int id, input int limit = 20000);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (extra_done[id]) return;
    end
    fail($sformatf("bench request %0d was never answered", id));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_lines(input int count);
    while (lines_done < count) begin
      serve_barrier_actions();
      @(posedge clk);
    end
  endtask

  task automatic wait_all_done();
    while (work_left()) begin
      serve_barrier_actions();
      @(posedge clk);
    end
  endtask

  // both resets together at power-on

  task automatic power_on();
    logic [31:0] status;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (10) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    wait_core_ready();
  endtask

  // protocol checks of the register map

  task automatic check_register_map();
    logic [31:0] data;
    logic [31:0] status;
    apb_read(12'h100, data, 1'b1);
    if (data != 32'h0) note_error($sformatf("unmapped APB read gave %h", data));
    apb_write(12'h104, 32'h1234_5678, 1'b1);
    apb_write(COMMAND, 32'h0, 1'b1);
    apb_write(COMMAND, 32'h5, 1'b1);
    apb_write(COMMAND, 32'hf, 1'b1);
    apb_write(STAGE_GUEST_LO, 32'ha5a5_5a5a);
    apb_write(STAGE_LIMIT_HI, 32'h0000_1abc);
    apb_read(STAGE_GUEST_LO, data);
    if (data != 32'ha5a5_5a5a) note_error($sformatf("STAGE_GUEST_LO read back %h", data));
    apb_read(STAGE_LIMIT_HI, data);
    if (data[12:0] != 13'h1abc) note_error($sformatf("STAGE_LIMIT_HI read back %h", data));
    apb_read(STATUS, status);
    if (status[2:0] != 3'b010) note_error($sformatf("STATUS %h when idle", status));
    staged_known[0] = 1'b0;
    staged_known[9] = 1'b0;
  endtask

  // core reset alone in mid-traffic, with requests held through it on every port

  task automatic core_reset_with_probes();
    logic [31:0] status;
    int probe [4];
    bit cleared;
    @(negedge clk);
    rst_n = 1'b0;
    traffic_on = 1'b0;
    while (!core_in_reset) @(posedge clk);

    for (int p = 0; p < 4; p++) begin
      int tag;
      tag = free_tag(p);
      queue_extra(p, translate_word(57'h0_1000_0000 + 57'(p) * 57'h1000, 3'(2 * p), 3'b000, 8'(tag), 3'd0),
                  fault_fill(8'(tag), 3'(2 * p), FAULT_NO_CONTEXT), -1, 1'b1, probe[p]);
    end

    // core ready falls once the reset has crossed into pclk
    cleared = 1'b0;
    for (int i = 0; i < 40 && !cleared; i++) begin
      apb_read(STATUS, status);
      cleared = !status[1];
    end
    if (!cleared) note_error("STATUS core ready stayed high during core reset");
    apb_write(COMMAND, {25'h0, 3'd0, OP_READ_COUNTER}, 1'b1);
    apb_write(COMMAND, {25'h0, 3'd1, OP_LOAD_CONTEXT}, 1'b1);
    if (!core_in_reset) fail("core reset ended early");

    @(negedge clk);
    rst_n = 1'b1;
    for (int p = 0; p < 4; p++) wait_extra(probe[p], 2000);
    for (int p = 0; p < 4; p++) begin
      if (extra_accept_cycle[probe[p]] > core_release_edge + 3)
        note_error($sformatf("port %0d took its first request %0d cycles after the core reset ended",
                             p, extra_accept_cycle[probe[p]] - core_release_edge));
    end
    $display("core reset: %0d requests lost, probes accepted %0d cycles after release",
             lost_requests, extra_accept_cycle[probe[0]] - core_release_edge);
    wait_core_ready();
    load_all_contexts();
    traffic_on = 1'b1;
  endtask

  // short core reset that cuts a context load while walks are held in flight

  task automatic core_reset_during_command();
    logic [31:0] status;
    int thread;
    int waited;
    thread = -1;
    for (int t = 7; t >= 0; t--) if (context_mode(t)[0]) thread = t;
    if (thread < 0) fail("no valid context in the case");

    waited = 0;
    while (memory_reads.size() == 0) begin
      @(posedge clk);
      waited += 1;
      if (waited > 20000) fail("no walk in flight for the short core reset");
    end
    memory_freeze = 1'b1;
    traffic_on = 1'b0;

    wait_not_busy(status);
    write_staging(thread);
    apb_write(COMMAND, {25'h0, 3'(thread), OP_LOAD_CONTEXT});
    @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    wait_not_busy(status);
    if (!status[2]) note_error("STATUS bit 2 clear after a core reset cut the context load");
    memory_freeze = 1'b0;
    wait_core_ready();
    load_all_contexts();
    apb_read(STATUS, status);
    if (status[2]) note_error("STATUS bit 2 still set after the next command");
    $display("short core reset: context load cut, STATUS bit 2 seen, %0d requests lost in all", lost_requests);
    traffic_on = 1'b1;
  endtask

  // context load in mid-traffic, with staging and command writes refused while it is busy

  task automatic wait_for_walk(input string what);
    int waited;
    waited = 0;
    while (memory_reads.size() == 0) begin
      @(posedge clk);
      waited += 1;
      if (waited > 20000 || !work_left()) fail($sformatf("no walk in flight for %s", what));
    end
  endtask

  task automatic reload_in_traffic(input int thread, input bit held = 1'b0);
    logic [31:0] status;
    logic [31:0] data;
    if (!held) begin
      wait_not_busy(status);
      write_staging(thread);
    end

    // memory answers are held so that the load stays busy behind the walks in flight
    wait_for_walk("the context load in traffic");
    memory_freeze = 1'b1;
    apb_write(COMMAND, {25'h0, 3'(thread), OP_LOAD_CONTEXT});
    apb_write(COMMAND, {25'h0, 3'(thread), OP_LOAD_CONTEXT}, 1'b1);
    apb_write(STAGE_GUEST_LO, ~context_guest(thread)[31:0], 1'b1);
    apb_write(STAGE_MODE, 32'h0, 1'b1);
    apb_read(STATUS, status);
    if (!status[0]) note_error("STATUS not busy while a context load waits for walks");
    memory_freeze = 1'b0;
    wait_not_busy(status);
    if (status[2]) note_error("STATUS bit 2 set after a context load in traffic");
    apb_read(STAGE_GUEST_LO, data);
    if (data != context_guest(thread)[31:0]) note_error($sformatf("STAGE_GUEST_LO changed by a write while busy: %h", data));
    apb_read(STAGE_MODE, data);
    if (data[2:0] != context_mode(thread)[2:0]) note_error($sformatf("STAGE_MODE changed by a write while busy: %h", data));
    $display("cycle %0d: context of thread %0d reloaded in traffic", cycle, thread);
  endtask

  function automatic int changed_thread();
    for (int t = 0; t < 8; t++) if (context_line2[t] != context_line[t]) return t;
    return -1;
  endfunction

  // the context of contexts2.hex is loaded while walks of the barrier are held in flight, and the
  // next barrier, which holds that thread's requests, waits for it
  task automatic load_in_traffic();
    logic [31:0] status;
    logic [31:0] data;
    int thread;
    thread = changed_thread();
    wait_for_walk("the context load in traffic");
    memory_freeze = 1'b1;
    apb_write(COMMAND, {25'h0, 3'(thread), OP_LOAD_CONTEXT});
    apb_write(COMMAND, {25'h0, 3'(thread), OP_LOAD_CONTEXT}, 1'b1);
    apb_write(STAGE_GUEST_LO, ~context_line2[thread][239:208], 1'b1);
    apb_read(STATUS, status);
    if (!status[0]) note_error("STATUS not busy while a context load waits for walks");
    memory_freeze = 1'b0;
    wait_not_busy(status);
    if (status[2]) note_error("STATUS bit 2 set after a context load in traffic");
    apb_read(STAGE_GUEST_LO, data);
    if (data != context_line2[thread][239:208]) note_error($sformatf("STAGE_GUEST_LO changed by a write while busy: %h", data));
    context_line[thread] = context_line2[thread];
    load_done = 1'b1;
    $display("cycle %0d: thread %0d loaded with a changed context in barrier %0d", cycle, thread, barrier_number[load_barrier]);
  endtask

  task automatic serve_barrier_actions();
    logic [31:0] status;
    if (action_barrier >= 0) begin
      int b;
      b = action_barrier;
      for (int c = 0; c < 3; c++) begin
        if (barrier_line[b][35 + c]) arm_parity(c);
      end
      if (barrier_line[b][33]) begin
        wait_not_busy(status);
        write_staging_line(context_line2[changed_thread()]);
      end
      barrier_prepared[b] = 1'b1;
      action_barrier = -1;
    end
    if (load_barrier >= 0 && released_barrier == load_barrier && !load_done) load_in_traffic();
  endtask

  // context load cut by an apb reset

  // a context is probed at four fault-free translations of the thread that owns it in the case, each at
  // its own page
  task automatic choose_probe_lines(input int candidate, input int owner);
    int count;
    count = 0;
    for (int i = 0; i < line_total && count < 4; i++) begin
      bit repeated;
      repeated = 1'b0;
      for (int k = 0; k < count; k++) repeated |= request_line[candidate_probe[candidate][k]][56:12] == request_line[i][56:12];
      if (int'(request_line[i][59:57]) == owner && request_line[i][73:71] == 3'd0 && expected_line[i][15:12] == 4'd0
          && !repeated) begin
        candidate_probe[candidate][count] = i;
        count += 1;
      end
    end
    if (count < 4) fail($sformatf("case %s has too few fault-free translations of thread %0d to probe a context", case_name, owner));
  endtask

  // the probed thread translates the probe addresses of both candidates, and a candidate is named only when
  // all of its own probes give the result that its owner gets in the case
  task automatic probe_context(input int thread, output int held);
    int id [2][4];
    logic [95:0] expect_word [2][4];
    bit match [2];
    int port;
    int tag;
    port = thread / 2;
    tag = 255;
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 4; k++) begin
        int line;
        logic [95:0] word;
        line = candidate_probe[c][k];
        while (tag_used[port][tag] || pending[port][tag]) tag -= 1;
        word = request_line[line][95:0];
        word[59:57] = 3'(thread);
        word[70:63] = 8'(tag);
        expect_word[c][k] = expected_line[line][95:0];
        expect_word[c][k][7:0] = 8'(tag);
        expect_word[c][k][10:8] = 3'(thread);
        queue_extra(port, word, expect_word[c][k], -1, 1'b0, id[c][k]);
        extra_any_result[id[c][k]] = 1'b1;
        tag -= 1;
      end
    end

    for (int c = 0; c < 2; c++) begin
      match[c] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        wait_extra(id[c][k]);
        match[c] &= extra_fill[id[c][k]] === expect_word[c][k];
      end
    end
    if (match[0] && match[1]) fail("the probes do not tell the two candidate contexts apart");
    held = match[0] ? 0 : match[1] ? 1 : -1;
    if (held < 0) begin
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 4; k++) begin
          $display("thread %0d probe at line %0d of candidate %0d: fill %h, expected %h", thread,
                   candidate_probe[c][k] + 1, c, extra_fill[id[c][k]], expect_word[c][k]);
        end
      end
    end
  endtask

  // a transfer cut by an apb reset takes effect whole or not at all, and only a transfer that the core
  // took before the reset may complete after it
  task automatic load_cut_by_apb_reset(input int thread, input int delay, input bit hold_walk, inout int held);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] unused;
    logic [255:0] stray;
    bit refused [11];
    int refused_count;
    int target;
    int walk;
    int outcome;
    bit taken;
    logic [31:0] judged_status;
    longint judged_cycle;
    string held_name;
    string core_state;

    target = 1 - held;
    wait_core_ready();
    write_staging_line(candidate_line[target]);

    // a walk of another thread held at the memory keeps the load waiting at the core
    if (hold_walk) begin
      int line;
      line = -1;
      for (int i = 0; i < line_total && line < 0; i++) begin
        if (int'(request_line[i][59:57]) != thread && request_line[i][73:71] == 3'd0 && expected_line[i][15:12] == 4'd0)
          line = i;
      end
      queue_extra(line_port(line), request_line[line][95:0], expected_line[line][95:0], -1, 1'b0, walk);
      wait_for_walk("the context load cut by an APB reset");
      memory_freeze = 1'b1;
    end

    // presetn is first sampled low at the delay-th pclk edge after the command
    apb_write(COMMAND, {25'h0, 3'(thread), OP_LOAD_CONTEXT});
    repeat (delay - 1) @(negedge pclk);
    presetn = 1'b0;
    repeat (10) @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    @(posedge pclk);

    // software writes the complement of the new context, with valid clear, from the first access after the reset
    stray = ~candidate_line[target];
    stray[255:248] = 8'h0;
    refused_count = 0;
    for (int r = 0; r < 11; r++) begin
      apb_transfer(1'b1, 12'(4 * r), staging_value(stray, r), unused, refused[r]);
      refused_count += refused[r];
    end
    apb_read(STATUS, judged_status);
    judged_cycle = cycle;
    if (hold_walk && (extra_done[walk] || memory_reads.size() == 0)) fail("the held walk ended before the load was judged");
    if (!refused[0]) note_error("a staging write in the first access after an APB reset was accepted while busy reads 1");
    if (judged_status[2]) note_error("STATUS lost set after an APB reset alone");
    taken = hold_walk && judged_status[0];
    if (taken && refused_count != 11)
      note_error($sformatf("%0d staging writes accepted while the load taken before the APB reset waits", 11 - refused_count));
    for (int r = 0; r < 11; r++) begin
      logic [31:0] expected;
      expected = staging_value(refused[r] ? candidate_line[target] : stray, r);
      apb_read(12'(4 * r), data);
      if (data != expected)
        note_error($sformatf("staging register %h reads %h after a write with pslverr %0d, expected %h", 4 * r, data,
                             refused[r], expected));
      staged_known[r] = 1'b0;
    end

    memory_freeze = 1'b0;
    if (hold_walk) wait_extra(walk);
    wait_not_busy(status);
    if (status[2]) note_error("STATUS lost set after a context load cut by an APB reset");
    probe_context(thread, outcome);
    if (outcome < 0)
      note_error($sformatf("thread %0d holds neither the old nor the new context whole after an APB reset from pclk edge %0d",
                           thread, delay));
    else if (taken && outcome != target)
      note_error($sformatf("thread %0d kept its old context, though STATUS read %h at cycle %0d after the APB reset",
                           thread, judged_status, judged_cycle));
    else if (hold_walk && !taken && outcome != held)
      note_error($sformatf("thread %0d took the new context, though STATUS read %h at cycle %0d with the walk held (%0d staging writes accepted)",
                           thread, judged_status, judged_cycle, 11 - refused_count));
    held_name = outcome == target ? "new" : outcome == held ? "old" : "mixed";
    core_state = hold_walk ? "behind a held walk" : "with the core idle";
    $display("cycle %0d: APB reset from pclk edge %0d after the load of thread %0d %s, %0d of 11 staging writes refused, %s context",
             cycle, delay, thread, core_state, refused_count, held_name);
    if (outcome >= 0) held = outcome;
  endtask

  task automatic load_and_probe(input int thread, input int candidate);
    logic [31:0] status;
    int outcome;
    wait_core_ready();
    write_staging_line(candidate_line[candidate]);
    apb_write(COMMAND, {25'h0, 3'(thread), OP_LOAD_CONTEXT});
    wait_not_busy(status);
    if (status[2]) note_error("STATUS lost set after a context load");
    probe_context(thread, outcome);
    if (outcome < 0) note_error($sformatf("a context load after the APB resets left thread %0d with a mixed context", thread));
    else if (outcome != candidate) note_error($sformatf("a context load after the APB resets left thread %0d unchanged", thread));
  endtask

  // thread 0 is loaded with the context of thread 1 and back, each load cut by an apb reset at another
  // point, with the core idle or waiting for a held walk, and then loaded without a reset
  task automatic apb_reset_during_loads();
    int thread;
    int held;
    int delay [3];
    thread = 0;
    candidate_line[0] = context_line[0];
    candidate_line[1] = context_line[1];
    if (candidate_line[0][247:128] == candidate_line[1][247:128]) fail("threads 0 and 1 of the case share their roots");
    choose_probe_lines(0, 0);
    choose_probe_lines(1, 1);
    traffic_on = 1'b0;
    held = 0;
    delay = '{1, 3, 6};
    foreach (delay[i]) begin
      load_cut_by_apb_reset(thread, delay[i], 1'b0, held);
      load_cut_by_apb_reset(thread, delay[i], 1'b1, held);
    end
    context_line[thread] = candidate_line[held];
    load_and_probe(thread, 1 - held);
    if (held == 0) load_and_probe(thread, 0);
    context_line[thread] = candidate_line[0];
    $display("cycle %0d: thread %0d reloaded after the APB resets", cycle, thread);
  endtask

  function automatic int last_valid_thread();
    for (int t = 7; t >= 0; t--) if (context_mode(t)[0]) return t;
    return -1;
  endfunction

  // stalled fill ports

  bit          chosen_tag [4][256];

  task automatic clear_chosen_tags();
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 256; t++) chosen_tag[p][t] = 1'b0;
    end
  endtask

  // a tag that is not in the case, not outstanding and not yet given to a queued request
  task automatic take_fresh_tag(input int p, output int tag);
    tag = -1;
    for (int t = 255; t >= 0 && tag < 0; t--) begin
      if (!tag_used[p][t] && !pending[p][t] && !chosen_tag[p][t]) tag = t;
    end
    if (tag < 0) fail($sformatf("no free tag on port %0d", p));
    chosen_tag[p][tag] = 1'b1;
  endtask

  task automatic queue_line_tagged(input int p, input int line, input int tag, output int id);
    logic [95:0] word;
    logic [95:0] expect_word;
    word = request_line[line][95:0];
    word[70:63] = 8'(tag);
    expect_word = expected_line[line][95:0];
    expect_word[7:0] = 8'(tag);
    queue_extra(p, word, expect_word, -1, 1'b0, id);
  endtask

  task automatic queue_line_copy(input int p, input int line, output int id);
    int tag;
    take_fresh_tag(p, tag);
    queue_line_tagged(p, line, tag, id);
  endtask

  // copies of port p's case lines from its k-th line on, so the ids of one call are consecutive
  task automatic queue_port_translates(input int p, input int first_line, input int count, output int first_id);
    int id;
    first_id = extra_count;
    for (int k = 0; k < count; k++) queue_line_copy(p, port_lines[p][(first_line + k) % port_lines[p].size()], id);
  endtask

  task automatic queue_command(input int p, input int command, input logic [56:0] address, output int id);
    int tag;
    logic [95:0] word;
    logic [95:0] expect_word;
    take_fresh_tag(p, tag);
    word = translate_word(address, 3'(2 * p), 3'b000, 8'(tag), 3'(command));
    expect_word = ack_fill(8'(tag), 3'(2 * p));
    if (command >= 4) expect_word[15:12] = 4'd7;
    queue_extra(p, word, expect_word, -1, 1'b0, id);
  endtask

  task automatic wait_answers(input int first_id, input int count, input int limit, input string what);
    int answered;
    for (int i = 0; ; i++) begin
      answered = 0;
      for (int k = 0; k < count; k++) answered += int'(extra_done[first_id + k]);
      if (answered == count) return;
      if (i == limit) break;
      @(posedge clk);
    end
    show_state();
    fail($sformatf("%s: %0d of %0d answered within %0d cycles", what, answered, count, limit));
  endtask

  // fill_ready follows hold_fill_port one edge later
  task automatic hold_fill_ports(input logic [3:0] ports);
    for (int p = 0; p < 4; p++) hold_fill_port[p] = ports[p];
    wait_cycles(2);
  endtask

  // walks of port p complete behind its held fill port, two fills in its queue and the rest in their slots
  task automatic park_walks(input int p, input int count, output int first_id);
    queue_port_translates(p, 4, count, first_id);
    wait_cycles(100);
    wait_memory_quiet();
    if (offering[p] || extra_queue[p].size() != 0)
      fail($sformatf("port %0d did not take %0d translates while its fill port was held", p, count));
    if (!fill_valid[p]) fail($sformatf("port %0d offers no fill after %0d walks completed", p, count));
  endtask

  function automatic logic [56:0] warm_address(input int p);
    return request_line[port_lines[p][0]][56:0];
  endfunction

  // the directory entries of the warm-up lines lie in distinct sets, so after a whole clear each of the
  // twelve copies makes at least two reads, and after an address clear of one of them that one does
  function automatic int least_reads(input int command, input int count);
    if (command == 2 || command == 3) return 2 * count;
    if (command == 1) return count + 1;
    return count;
  endfunction

  task automatic check_stalled_ack();
    for (int round = 0; round < 7; round++) begin
      int p;
      int count;
      int command;
      int parked;
      int ack;
      int others;
      int first;
      longint reads_before;
      longint reads;
      p = round % 4;
      count = 3 + round % 4;
      command = round + 1;
      clear_chosen_tags();
      hold_fill_ports(4'(1 << p));
      park_walks(p, count, parked);

      queue_command(p, command, warm_address((p + 1) % 4), ack);
      reads_before = memory_requests;
      wait_cycles(20);
      others = extra_count;
      for (int q = 1; q < 4; q++) queue_port_translates((p + q) % 4, 0, 4, first);
      wait_answers(others, 12, 1000, $sformatf("other ports after command %0d on port %0d, whose fill port is held with %0d walks done",
                                               command, p, count));
      reads = memory_requests - reads_before;
      if (reads < least_reads(command, 12))
        note_error($sformatf("command %0d on held port %0d: the 12 later walks made %0d reads, so it was not carried out at once",
                             command, p, reads));

      hold_fill_ports(4'b0);
      wait_answers(parked, count, 500, $sformatf("fills of port %0d after its fill port was released", p));
      wait_answers(ack, 1, 500, $sformatf("acknowledgement of command %0d after port %0d took its fills", command, p));
      while (outstanding != 0) @(posedge clk);
      $display("cycle %0d: command %0d on held port %0d with %0d walks done, other ports served, %0d reads",
               cycle, command, p, count, reads);
    end
  endtask

  // a second command that is answered by an acknowledgement waits on its own port while the first
  // acknowledgement waits for the held fill port
  task automatic check_second_ack();
    int first_command [4];
    int second_command [4];
    first_command = '{1, 4, 2, 3};
    second_command = '{2, 1, 6, 5};
    for (int round = 0; round < 4; round++) begin
      int p;
      int parked;
      int first_ack;
      int second_ack;
      int others;
      int first;
      longint reads_before;
      longint reads;
      p = (round + 2) % 4;
      clear_chosen_tags();
      hold_fill_ports(4'(1 << p));
      park_walks(p, 2, parked);

      queue_command(p, first_command[round], warm_address((p + 1) % 4), first_ack);
      reads_before = memory_requests;
      wait_cycles(20);
      queue_command(p, second_command[round], warm_address((p + 2) % 4), second_ack);
      wait_cycles(60);
      others = extra_count;
      for (int q = 1; q < 4; q++) queue_port_translates((p + q) % 4, 0, 2, first);
      wait_answers(others, 6, 1000, $sformatf("other ports after commands %0d and %0d on port %0d, whose fill port is held",
                                              first_command[round], second_command[round], p));
      reads = memory_requests - reads_before;
      if (reads < least_reads(first_command[round], 6))
        note_error($sformatf("command %0d on held port %0d: the 6 later walks made %0d reads, so it was not carried out at once",
                             first_command[round], p, reads));

      hold_fill_ports(4'b0);
      wait_answers(parked, 2, 500, $sformatf("fills of port %0d after its fill port was released", p));
      wait_answers(first_ack, 2, 500, $sformatf("acknowledgements of commands %0d and %0d after port %0d took its fills",
                                                first_command[round], second_command[round], p));
      while (outstanding != 0) @(posedge clk);
      $display("cycle %0d: commands %0d and %0d on held port %0d, other ports served, acknowledgements in order",
               cycle, first_command[round], second_command[round], p);
    end
  endtask

  // two held fill ports fill the slots with completed walks, and the two ports that take their fills
  // must still be served, with memory answering 1 to 24 cycles after each read
  task automatic check_two_stalled_ports();
    int saved_latency;
    int saved_spread;
    bit saved_order;
    int held;
    int served;
    int first;
    saved_latency = memory_latency;
    saved_spread = memory_spread;
    saved_order = out_of_order;
    memory_latency = 1;
    memory_spread = 23;
    out_of_order = 1'b1;
    clear_chosen_tags();
    hold_fill_ports(4'b0011);
    queue_port_translates(0, 4, 30, held);
    queue_port_translates(1, 4, 30, first);
    wait_cycles(600);

    queue_port_translates(2, 4, 20, served);
    queue_port_translates(3, 4, 20, first);
    wait_answers(served, 40, 3000, "ports 2 and 3 while fill ports 0 and 1 are held with 30 translates each");
    $display("cycle %0d: ports 2 and 3 answered all 40 translates while fill ports 0 and 1 were held", cycle);

    hold_fill_ports(4'b0);
    wait_answers(held, 60, 3000, "ports 0 and 1 after their fill ports were released");
    while (outstanding != 0) @(posedge clk);
    memory_latency = saved_latency;
    memory_spread = saved_spread;
    out_of_order = saved_order;
  endtask

  task automatic run_stalled_ports();
    traffic_on = 1'b1;
    wait_all_done();
    traffic_on = 1'b0;
    case (test_name)
      "stalled_ack": check_stalled_ack();
      "second_ack": check_second_ack();
      "two_stalled_ports": check_two_stalled_ports();
    endcase
  endtask

  // runs

  task automatic run_plain();
    traffic_on = 1'b1;
    wait_all_done();
  endtask

  task automatic run_basic();
    traffic_on = 1'b1;
    wait_lines(line_total / 3);
    reload_in_traffic(last_valid_thread());
    wait_all_done();
  endtask

  task automatic run_workload(input string figure);
    real per_translation;
    int count;
    traffic_on = 1'b1;
    wait_all_done();
    count = steady_fill_cycle.size();
    if (count < 16) fail($sformatf("workload has too few steady-window fills (%0d)", count));
    per_translation = real'(steady_fill_cycle[count - 1] - steady_fill_cycle[0]) / real'(count - 1);
    $display("steady window: %0d fills from cycle %0d to %0d, at most %0d requests in flight",
             count, steady_fill_cycle[0], steady_fill_cycle[count - 1], max_in_flight);
    $display("FIGURE %s %0.3f", figure, per_translation);
    if (figure == "cycles_per_translation" && per_translation > 2.0)
      note_error($sformatf("cycles per translation %0.3f over the limit of 2.0", per_translation));
  endtask

  task automatic run_latency();
    traffic_on = 1'b1;
    wait_all_done();
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    $display("FIGURE restart_latency_cycles %0d", restart_latency_max);
    if (hit_samples == 0) note_error("no hit latency was measured");
    if (restart_samples == 0) note_error("no restart latency was measured");
    if (hit_latency_max > 6) note_error($sformatf("hit latency %0d over the limit of 6", hit_latency_max));
    if (restart_latency_max > 5) note_error($sformatf("restart latency %0d over the limit of 5", restart_latency_max));

    // the specification's pipeline takes 5 and 4 cycles, so a lost cycle within the limits still fails
    if (hit_latency_max != 5) note_error($sformatf("hit latency %0d, the specified hit path takes 5", hit_latency_max));
    if (restart_latency_max != 4)
      note_error($sformatf("restart latency %0d, the specified restart path takes 4", restart_latency_max));
  endtask

  function automatic int find_clean_line(input int kind);
    for (int i = 0; i < line_total; i++) begin
      logic [95:0] word;
      word = request_line[i][95:0];
      if (word[73:71] == 3'd0 && expected_line[i][15:12] == 4'd0 && expected_line[i][11] == 1'b0 &&
          context_mode(int'(word[59:57]))[0] && root_kind(word) == kind) return i;
    end
    return -1;
  endfunction

  // parity flips are armed by the case's barriers, and the counters are compared at the end of the run
  task automatic run_errors();
    run_plain();
    if (parity_expected[0] == 0 || parity_expected[1] == 0 || parity_expected[2] == 0)
      note_error("the case injects no parity error into some cache");
  endtask

  task automatic queue_copy(input int p, input int line, output int id);
    logic [95:0] word;
    logic [95:0] expect_word;
    int tag;
    tag = free_tag(p);
    word = request_line[line][95:0];
    word[70:63] = 8'(tag);
    expect_word = expected_line[line][95:0];
    expect_word[7:0] = 8'(tag);
    queue_extra(p, word, expect_word, -1, 1'b0, id);
  endtask

  task automatic wait_memory_quiet();
    longint quiet_since;
    longint requests_seen;
    quiet_since = cycle;
    requests_seen = memory_requests;
    while (cycle - quiet_since < 40) begin
      @(posedge clk);
      if (memory_requests != requests_seen || memory_reads.size() != 0) begin
        quiet_since = cycle;
        requests_seen = memory_requests;
      end
    end
  endtask

  // an invalidation must wait for a walk in flight in whichever slot the walk runs. Walks parked in
  // completed slots behind held fill ports 1 and 2 (two fills first fill a port's queue) move the probe
  // walk of port 0 to the next slot each round, since a new walk takes the lowest free slot. The probe
  // also completes while both held ports have no fill credit.
  task automatic check_invalidation_waits();
    int line;
    int probe;
    int command;
    int parked;
    int park_port;
    int id;
    logic [95:0] word;
    logic [95:0] expect_word;
    line = find_clean_line(0);
    if (line < 0) fail("the case has no clean guest-table translation for the invalidation probe");
    hold_fill_port[1] = 1'b1;
    hold_fill_port[2] = 1'b1;
    parked = 0;
    for (int round = 0; round < 16; round++) begin
      queue_copy(0, line, probe);
      wait_for_walk("the invalidation probe");
      memory_freeze = 1'b1;
      word = translate_word(request_line[line][56:0], request_line[line][59:57], 3'b000, 8'(free_tag(3)), 3'd1);
      queue_extra(3, word, ack_fill(word[70:63], word[59:57]), -1, 1'b0, command);
      wait_cycles(64);
      if (extra_done[command])
        note_error($sformatf("invalidation acknowledged while a walk waited for memory, with %0d walks parked", parked));
      memory_freeze = 1'b0;
      wait_extra(probe, 2000);
      wait_extra(command, 2000);

      // a reserved command completes from the same slot through the fill-credit check of its own port
      word = translate_word(57'h0, 3'd0, 3'b000, 8'(free_tag(0)), 3'd4);
      expect_word = ack_fill(word[70:63], 3'd0);
      expect_word[15:12] = 4'd7;
      queue_extra(0, word, expect_word, -1, 1'b0, id);
      wait_extra(id, 2000);
      if (round == 15) break;

      // park one more walk in the lowest free slot
      park_port = parked < 8 ? 1 : 2;
      for (int k = 0; k < ((parked == 0 || parked == 8) ? 3 : 1); k++) begin
        queue_copy(park_port, line, id);
        wait_memory_quiet();
      end
      parked += 1;
    end
    hold_fill_port[1] = 1'b0;
    hold_fill_port[2] = 1'b0;
    while (outstanding != 0) @(posedge clk);
    $display("invalidation probe: a walk held in flight blocked the invalidation with 0 to %0d walks parked", parked);
  endtask

  task automatic run_invalidate();
    check_invalidation_waits();
    run_plain();
    if (!load_done) note_error("the context load of the case did not run");
  endtask

  task automatic run_backpressure();
    int held;
    int others;
    int waited;
    held = 1;
    others = 0;
    for (int p = 0; p < 4; p++) if (p != held) others += port_lines[p].size();
    traffic_on = 1'b1;

    // the port is held from the last barrier on, since a barrier waits for every fill before it
    while (released_barrier + 1 < barrier_count) @(posedge clk);
    hold_fill_port[held] = 1'b1;
    wait_cycles(100);

    // credits are not returned until the design has sat at zero for a while
    credit_hold = 1'b1;
    waited = 0;
    while (credit_empty_cycles < 200) begin
      @(posedge clk);
      waited += 1;
      if (waited > 20000) fail("credits were never exhausted");
    end
    credit_hold = 1'b0;
    $display("credits held back for %0d cycles, %0d of them at zero", waited, credit_empty_cycles);

    waited = 0;
    forever begin
      int done;
      done = 0;
      for (int p = 0; p < 4; p++) begin
        if (p != held) foreach (port_lines[p][k]) done += line_done[port_lines[p][k]];
      end
      if (done == others) break;
      @(posedge clk);
      waited += 1;
      if (waited > 40000) fail($sformatf("ports beside the held port %0d are blocked (%0d of %0d answered)", held, done, others));
    end
    $display("ports beside port %0d answered all %0d requests while it was held", held, others);
    hold_fill_port[held] = 1'b0;
    wait_all_done();

    // sign-off takes at most twelve bench runs, so the stalled-port tests also run here
    traffic_on = 1'b0;
    check_stalled_ack();
    check_second_ack();
    check_two_stalled_ports();
  endtask

  task automatic run_core_reset();
    traffic_on = 1'b1;
    wait_lines(line_total / 3);
    core_reset_with_probes();
    wait_lines(2 * line_total / 3);
    core_reset_during_command();
    wait_all_done();
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    logic [31:0] status;
    int waits;
    int value;
    traffic_on = 1'b1;
    wait_lines(line_total / 3);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (10) @(negedge pclk);
    presetn = 1'b1;
    for (int r = 0; r < 11; r++) staged_known[r] = 1'b0;

    // the synchronized reset rises at the second edge, and the setup phase is the cycle after it
    @(posedge pclk);
    @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = STATUS;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      waits += 1;
      if (waits > 16) fail("no APB access completed after the APB reset");
    end
    if (waits != 0) note_error($sformatf("first APB access after the APB reset took %0d wait states", waits));
    if (apb_pslverr) note_error("first APB access after the APB reset got pslverr");
    $display("first APB access after the APB reset read STATUS %h", apb_prdata);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    repeat (2) @(posedge pclk);
    apb_read(STATUS, status);
    if (status[2:0] != 3'b010) note_error($sformatf("STATUS %h two cycles after the APB reset", status));
    apb_write(STAGE_BASE_LO, 32'h1357_9bdf);
    staged_known[6] = 1'b0;
    apb_read(STAGE_BASE_LO, data);
    if (data != 32'h1357_9bdf) note_error($sformatf("STAGE_BASE_LO read back %h after the APB reset", data));
    read_counter(0, value);
    if (value != 0) note_error($sformatf("guest parity counter %0d after the APB reset", value));
    if (lines_done == line_total) note_error("traffic ended before the APB reset was over, so it was not mid-traffic");
    wait_all_done();
    apb_reset_during_loads();
  endtask

  // directory hits of threads 0 to 2 streamed on every port against one cold walk of thread 5

  int          stream_tag [4];
  int          stream_next [4];
  int          reserved_tag [4];
  bit          streaming;

  // tags turn over all 256 per port, so a tag comes back only long after its fill
  task automatic take_tag(input int p, output int tag);
    tag = stream_tag[p];
    while (pending[p][tag] || tag == reserved_tag[p]) tag = (tag + 1) % 256;
    stream_tag[p] = (tag + 1) % 256;
  endtask

  task automatic copy_line(input int p, input int line, output int id);
    int tag;
    take_tag(p, tag);
    queue_line_tagged(p, line, tag, id);
  endtask

  int          stream_lines [$];

  task automatic feed_streams();
    int id;
    while (streaming) begin
      for (int p = 0; p < 4; p++) begin
        while (streaming && extra_queue[p].size() < 2) begin
          copy_line(p, stream_lines[(4 * stream_next[p] + p) % stream_lines.size()], id);
          stream_next[p] += 1;
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_drained(input string what);
    int waited;
    waited = 0;
    while (outstanding != 0 || offers_open() != 0 || extra_queue[0].size() + extra_queue[1].size()
           + extra_queue[2].size() + extra_queue[3].size() != 0) begin
      @(posedge clk);
      waited += 1;
      if (waited > 20000) begin
        show_state();
        fail($sformatf("requests of %s never drained", what));
      end
    end
  endtask

  // the bounds are loose against the few hundred cycles that the warm-up and the cold walk take, and a
  // starved walk never ends while the other ports stream
  task automatic cold_walk_point(input int latency, input int cold_line);
    localparam int FIRST_READ_BOUND = 200;
    localparam int FILL_BOUND = 1000;
    logic [95:0] word;
    logic [95:0] expect_word;
    int port;
    int id;
    int waited;
    int warm_ids [$];
    longint taken_before;
    longint reads_before;
    longint accepted;
    longint first_read;
    longint streamed;
    longint warmed;

    // all three caches are cleared and only threads 0 to 2 are warmed again, so nothing of thread 5 is cached
    memory_latency = latency;
    take_tag(0, id);
    queue_extra(0, translate_word(57'h0, 3'd0, 3'b000, 8'(id), 3'd3), ack_fill(8'(id), 3'd0), -1, 1'b0, id);
    wait_extra(id, 2000);

    // The streams follow the warm-up on every port with no pause, so the reads that the warm-up walks add stay
    // queued at the memory port while decode takes a request every cycle. The cycle that decode gives to the
    // cold walk then leaves no gap in the reads or in the nested lookups that their answers make. At a memory
    // latency of 10 the 16 slots hold decode below one request a cycle, and gaps remain.
    warm_ids.delete();
    for (int i = 0; i < barrier_lines[0]; i++) begin
      if (request_line[i][59:57] < 3'd3) begin
        copy_line(line_port(i), i, id);
        warm_ids.push_back(id);
      end
    end
    streaming = 1'b1;
    fork
      feed_streams();
    join_none
    streamed = cycle;
    foreach (warm_ids[i]) begin
      while (!extra_done[warm_ids[i]]) begin
        @(posedge clk);
        if (cycle - streamed > FILL_BOUND) begin
          show_state();
          fail($sformatf("cold walk with memory latency %0d: warm-up walk %0d of %0d not answered within %0d cycles while the ports stream hits",
                         latency, i + 1, warm_ids.size(), FILL_BOUND));
        end
      end
    end
    warmed = cycle - streamed;
    wait_cycles(100);
    taken_before = accept_order;
    reads_before = memory_requests;
    wait_cycles(200);
    taken_before = accept_order - taken_before;
    reads_before = memory_requests - reads_before;

    // the case maps one 1 GB region per thread, so the region beside it has no level-3 entry
    port = line_port(cold_line);
    word = request_line[cold_line][95:0];
    word[30] = ~word[30];
    word[73:60] = {3'd0, 8'(reserved_tag[port]), 3'b000};
    expect_word = fault_fill(8'(reserved_tag[port]), word[59:57], 4'd1);
    expect_word[18:16] = 3'd3;
    queue_extra(port, word, expect_word, -1, 1'b0, id);

    waited = 0;
    while (extra_accept_cycle[id] == 0) begin
      @(posedge clk);
      waited += 1;
      if (waited > 200) fail("the cold request was not accepted within 200 cycles");
    end
    accepted = extra_accept_cycle[id];
    first_read = -1;
    while (!extra_done[id]) begin
      @(posedge clk);
      if (first_read < 0 && mem_req_valid && !(mem_req_data[55:54] == 2'd0 && mem_req_data[58:56] == 3'd1))
        first_read = cycle;
      if (first_read < 0 && cycle - accepted > FIRST_READ_BOUND) begin
        show_state();
        fail($sformatf("cold walk with memory latency %0d: no read within %0d cycles of its request while the ports stream hits",
                       latency, FIRST_READ_BOUND));
      end
      if (cycle - accepted > FILL_BOUND) begin
        show_state();
        fail($sformatf("cold walk with memory latency %0d: no fill within %0d cycles of its request while the ports stream hits",
                       latency, FILL_BOUND));
      end
    end
    streaming = 1'b0;
    wait_drained("the cold walk stream");
    $display("cold walk with memory latency %0d: warm-up answered after %0d cycles, %0d requests accepted and %0d reads in 200 cycles, first read after %0d and fill after %0d cycles",
             latency, warmed, taken_before, reads_before, first_read - accepted, cycle - accepted);
  endtask

  task automatic run_cold_walk();
    int cold_line;
    int latencies [4];
    cold_line = -1;
    for (int i = 0; i < line_total && cold_line < 0; i++) begin
      if (request_line[i][59:57] == 3'd5 && request_line[i][73:71] == 3'd0 && expected_line[i][15:12] == 4'd0)
        cold_line = i;
    end
    if (cold_line < 0) fail($sformatf("case %s has no translation of thread 5 for the cold walk", case_name));
    stream_lines.delete();
    for (int i = barrier_lines[0]; i < line_total; i++) begin
      if (request_line[i][59:57] < 3'd3 && request_line[i][73:71] == 3'd0 && expected_line[i][15:12] == 4'd0)
        stream_lines.push_back(i);
    end
    if (stream_lines.size() < 16) fail($sformatf("case %s has too few translations of threads 0 to 2 to stream", case_name));
    wait_drained("the case");
    traffic_on = 1'b0;
    fill_ready_percent = 100;
    for (int p = 0; p < 4; p++) begin
      hold_fill_port[p] = 1'b0;
      stream_tag[p] = 0;
      stream_next[p] = 0;
      reserved_tag[p] = 255;
    end

    // the module cache advertises 31 buffers, all that the credit counter holds
    credits_owed += 31 - buffer_count;
    buffer_count = 31;
    latencies = '{4, 6, 1, 10};
    foreach (latencies[i]) cold_walk_point(latencies[i], cold_line);
  endtask

  // a load context whose request stays high through a short core reset

  task automatic reset_request_point(input int line, input real offset_ns, input bit check_lost);
    logic [31:0] status;
    logic [31:0] unused;
    logic [95:0] word;
    bit refused;
    int thread;
    int port;
    int tag;
    int id;
    longint reads_before;
    thread = int'(request_line[line][59:57]);
    port = line_port(line);
    wait_core_ready();
    write_staging(thread);

    // the write completes at the second rising pclk edge after its setup phase begins
    fork
      apb_transfer(1'b1, COMMAND, {25'h0, 3'(thread), OP_LOAD_CONTEXT}, unused, refused);
      begin
        @(negedge pclk);
        #(15.0 + offset_ns);
        rst_n = 1'b0;
        #(8.0 * period_ns);
        rst_n = 1'b1;
      end
    join
    if (refused) note_error($sformatf("load context refused with the core reset from %0.1f ns", offset_ns));

    wait_not_busy(status);
    if (check_lost && !status[2])
      note_error($sformatf("STATUS lost clear after a core reset from %0.1f ns cut the load of thread %0d", offset_ns, thread));
    wait_core_ready();
    take_tag(port, tag);
    word = request_line[line][95:0];
    word[70:63] = 8'(tag);
    reads_before = memory_requests;
    queue_extra(port, word, fault_fill(8'(tag), 3'(thread), FAULT_NO_CONTEXT), -1, 1'b0, id);
    wait_extra(id, 2000);
    if (extra_fill[id] !== fault_fill(8'(tag), 3'(thread), FAULT_NO_CONTEXT))
      $display("reset from %0.1f ns after the load of thread %0d: the load was taken after the reset", offset_ns, thread);
    if (memory_requests != reads_before)
      note_error($sformatf("a translate of thread %0d read memory after a core reset from %0.1f ns", thread, offset_ns));

    // the core takes the next command and walks with the context
    load_context(thread);
    copy_line(port, line, id);
    wait_extra(id, 2000);
    $display("reset from %0.1f ns after the load of thread %0d: STATUS %h", offset_ns, thread, status);
  endtask

  // both resets asserted together, released together or either one first
  task automatic both_resets(input int order, input int line);
    int id;
    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (10) @(negedge pclk);
    if (order != 2) presetn = 1'b1;
    if (order != 1) rst_n = 1'b1;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    for (int r = 0; r < 11; r++) staged_known[r] = 1'b0;
    wait_core_ready();
    load_context(int'(request_line[line][59:57]));
    copy_line(line_port(line), line, id);
    wait_extra(id, 2000);
    $display("both resets with release order %0d: the core armed and took a context load", order);
  endtask

  task automatic run_reset_request();
    int line;
    line = find_clean_line(0);
    if (line < 0) fail($sformatf("case %s has no clean guest-table translation", case_name));
    wait_drained("the case");
    traffic_on = 1'b0;
    for (int p = 0; p < 4; p++) begin
      stream_tag[p] = 0;
      reserved_tag[p] = -1;
    end
    for (int order = 0; order < 3; order++) both_resets(order, line);

    // lost is set over the window of the sweep, and the thread has no context after every reset
    for (int step = -20; step <= 20; step++) reset_request_point(line, 0.5 * step, step <= 12);
  endtask

  // two restarts and a guest directory fill that meet at the guest cache

  task automatic restart_order_point(input int warm_first, input int warm_count, input int pair_line [3],
                                     input int fill_edge, input int restart_edge, input int second_edge,
                                     input bit lower_first, inout int worst);
    logic [95:0] word;
    int id;
    int ids [3];
    int tag;
    int hyp_slot [2];
    int guest_slot;
    int hyp_count;
    longint edge_zero;
    longint seen_cycle;
    longint restart_at [2];
    int latency [2];
    bit timed;
    int found;
    int first_slot;

    // the guest and hypervisor caches are cleared and warmed again, so the guest walk misses its directory entry
    take_tag(3, tag);
    word = translate_word(57'h0, request_line[pair_line[2]][59:57], 3'b000, 8'(tag), 3'd2);
    queue_extra(3, word, ack_fill(8'(tag), word[59:57]), -1, 1'b0, id);
    wait_extra(id, 2000);
    for (int i = 0; i < warm_count; i++) copy_line(line_port(warm_first + i), warm_first + i, id);
    wait_drained("the restart pair warm-up");
    wait_memory_quiet();

    for (int k = 0; k < 3; k++) copy_line(line_port(pair_line[k]), pair_line[k], ids[k]);
    while (extra_accept_cycle[ids[0]] == 0 || extra_accept_cycle[ids[1]] == 0 || extra_accept_cycle[ids[2]] == 0) begin
      @(posedge clk);
    end
    edge_zero = extra_accept_cycle[ids[0]];
    if (extra_accept_cycle[ids[1]] != edge_zero || extra_accept_cycle[ids[2]] != edge_zero)
      fail("the restart pair and the guest walk were not transferred at one edge");

    // edges count from the transfer, and each slot has one read outstanding, tagged with its number
    hyp_slot = '{-1, -1};
    guest_slot = -1;
    hyp_count = 0;
    restart_at = '{0, 0};
    latency = '{-1, -1};
    timed = 1'b0;
    seen_cycle = 0;
    while (!(extra_done[ids[0]] && extra_done[ids[1]] && extra_done[ids[2]])) begin
      @(posedge clk);
      if (cycle - edge_zero > 1000) begin
        show_state();
        fail("the restart pair was not answered within 1000 cycles");
      end
      if (mem_rsp_valid && mem_port_ready) begin
        for (int r = 0; r < 2; r++) begin
          if (hyp_slot[r] >= 0 && int'(mem_rsp_tag) == hyp_slot[r] && restart_at[r] == 0) restart_at[r] = cycle;
        end
      end
      if (mem_req_valid) begin
        int slot;
        slot = int'(mem_req_data[53:49]);
        if (mem_req_data[55:54] == 2'd1 && mem_req_data[58:56] == 3'd1 && hyp_count < 2) begin
          hyp_slot[hyp_count] = slot;
          hyp_count += 1;
          seen_cycle = cycle;
        end else if (mem_req_data[55:54] == 2'd0 && mem_req_data[58:56] == 3'd2 && guest_slot < 0) begin
          guest_slot = slot;
          seen_cycle = cycle;
        end else if (mem_req_data[55:54] == 2'd0 && mem_req_data[58:56] == 3'd1) begin
          for (int r = 0; r < 2; r++) begin
            if (slot == hyp_slot[r] && restart_at[r] != 0 && latency[r] < 0) latency[r] = int'(cycle - restart_at[r] - 2);
          end
        end
      end

      // the reads are timed once all three are queued in the memory model
      if (!timed && hyp_count == 2 && guest_slot >= 0 && cycle > seen_cycle) begin
        if (cycle >= edge_zero + fill_edge - 1) fail("the first reads of the restart pair left too late to be timed");
        first_slot = (hyp_slot[0] < hyp_slot[1]) == lower_first ? hyp_slot[0] : hyp_slot[1];
        found = 0;
        foreach (memory_reads[i]) begin
          if (memory_reads[i].tag == guest_slot) begin
            memory_reads[i].due = edge_zero + fill_edge;
            found += 1;
          end else if (memory_reads[i].tag == hyp_slot[0] || memory_reads[i].tag == hyp_slot[1]) begin
            memory_reads[i].due = edge_zero + (memory_reads[i].tag == first_slot ? restart_edge : second_edge);
            found += 1;
          end
        end
        if (found != 3) fail($sformatf("%0d of the three first reads of the restart pair found unanswered", found));
        timed = 1'b1;
      end
    end
    wait_drained("the restart pair");

    for (int r = 0; r < 2; r++) begin
      if (latency[r] < 0) note_error($sformatf("no guest leaf read was seen after the restart of slot %0d", hyp_slot[r]));
      else if (latency[r] > 5)
        note_error($sformatf("restart latency %0d of slot %0d over the limit of 5 (fill answer at edge %0d, restarts at %0d and %0d, slot %0d first)",
                             latency[r], hyp_slot[r], fill_edge, restart_edge, second_edge, first_slot));
      if (latency[r] > worst) worst = latency[r];
    end
    $display("restart pair in slots %0d and %0d, guest fill in slot %0d answered at edge %0d, restarts at edges %0d (slot %0d) and %0d: latencies %0d and %0d",
             hyp_slot[0], hyp_slot[1], guest_slot, fill_edge, restart_edge, first_slot, second_edge, latency[0], latency[1]);
  endtask

  task automatic run_restart_order();
    int last;
    int pair_line [3];
    int restarts;
    int worst;
    last = barrier_count - 1;
    if (last < 1 || barrier_lines[last] != 3) fail($sformatf("case %s has no restart pair in its last barrier", case_name));

    // the two restarts are the lines inside a protected range, and the guest walk is the third
    restarts = 0;
    pair_line[2] = -1;
    for (int i = barrier_first_line[last]; i < line_total; i++) begin
      if (root_kind(request_line[i][95:0]) == 1 && restarts < 2) begin
        pair_line[restarts] = i;
        restarts += 1;
      end else begin
        pair_line[2] = i;
      end
    end
    if (restarts != 2 || pair_line[2] < 0) fail($sformatf("case %s has no restart pair in its last barrier", case_name));
    wait_drained("the case");
    traffic_on = 1'b0;
    for (int p = 0; p < 4; p++) begin
      stream_tag[p] = 0;
      reserved_tag[p] = -1;
    end

    // the guest fill is answered 1 to 8 edges ahead of the first restart, the second restart follows
    // 1 or 2 edges later, and the earlier restart is in the lower or the higher slot
    worst = 0;
    for (int gap = 1; gap <= 2; gap++) begin
      for (int lead = 1; lead <= 8; lead++) begin
        for (int order = 0; order < 2; order++) begin
          restart_order_point(barrier_first_line[last - 1], barrier_lines[last - 1], pair_line, 38 - lead, 38,
                              38 + gap, order == 0, worst);
        end
      end
    end
    $display("restart order: 32 points, worst restart latency %0d", worst);
  endtask

  // Mixed translates and acknowledged commands on every port, with each fill port held in random bursts and
  // memory answering 1 to 49 cycles after each read. Completed walks park in their slots behind the held
  // ports, so decode finds low slots busy and an acknowledgement can take a high one. Every port ends on an
  // acknowledged command, so each acknowledgement must have cleared its port's pending flag.
  localparam int MIXED_REQUESTS = 160;
  localparam int MIXED_BOUND = 3000;

  int          mixed_lines [$];
  int          mixed_sent [4];
  int          mixed_translates [4];
  int          mixed_invalidations [4];
  int          mixed_reserved [4];
  bit          mixed_streaming;

  task automatic queue_ack_command(input int p, input int command, input int line, output int id);
    logic [95:0] word;
    logic [95:0] expect_word;
    int tag;
    take_tag(p, tag);
    word = translate_word(request_line[line][56:0], request_line[line][59:57], 3'b000, 8'(tag), 3'(command));
    expect_word = ack_fill(8'(tag), request_line[line][59:57]);
    if (command >= 4) expect_word[15:12] = 4'd7;
    queue_extra(p, word, expect_word, -1, 1'b0, id);
    if (command >= 4) mixed_reserved[p] += 1;
    else mixed_invalidations[p] += 1;
  endtask

  function automatic int mixed_line();
    return mixed_lines[$urandom_range(0, mixed_lines.size() - 1)];
  endfunction

  task automatic queue_mixed_request(input int p, input bit last);
    int choice;
    int id;
    choice = last ? 99 : $urandom_range(0, 99);
    if (choice < 80) begin
      copy_line(p, mixed_line(), id);
      mixed_translates[p] += 1;
    end else if (choice < 83) begin
      queue_ack_command(p, 1 + choice % 3, mixed_line(), id);
    end else begin
      queue_ack_command(p, 4 + choice % 4, mixed_line(), id);
    end
  endtask

  task automatic feed_mixed_streams();
    while (mixed_streaming) begin
      for (int p = 0; p < 4; p++) begin
        while (mixed_sent[p] < MIXED_REQUESTS && extra_queue[p].size() < 2) begin
          queue_mixed_request(p, mixed_sent[p] == MIXED_REQUESTS - 1);
          mixed_sent[p] += 1;
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic hold_fill_bursts();
    longint change [4];
    for (int p = 0; p < 4; p++) change[p] = cycle + $urandom_range(0, 100);
    while (mixed_streaming) begin
      for (int p = 0; p < 4; p++) begin
        if (cycle >= change[p]) begin
          hold_fill_port[p] = !hold_fill_port[p];
          change[p] = cycle + (hold_fill_port[p] ? $urandom_range(20, 300) : $urandom_range(4, 20));
        end
      end
      @(posedge clk);
    end
    for (int p = 0; p < 4; p++) hold_fill_port[p] = 1'b0;
  endtask

  task automatic run_mixed_streams();
    int waiting [4];
    longint started;
    bit done;
    for (int p = 0; p < 4; p++) begin
      mixed_sent[p] = 0;
      waiting[p] = 0;
    end
    mixed_streaming = 1'b1;
    fork
      feed_mixed_streams();
      hold_fill_bursts();
    join_none
    started = cycle;
    done = 1'b0;
    while (!done) begin
      @(posedge clk);

      // every request is answered, and every offer taken, within the bound
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < 256; t++) begin
          if (pending[p][t] && cycle - pending_cycle[p][t] > MIXED_BOUND) begin
            show_state();
            fail($sformatf("mixed stream: port %0d tag %0d request %h unanswered after %0d cycles", p, t,
                           pending_request[p][t].word, MIXED_BOUND));
          end
        end
        waiting[p] = (offering[p] && !request_ready[p]) ? waiting[p] + 1 : 0;
        if (waiting[p] > MIXED_BOUND) begin
          show_state();
          fail($sformatf("mixed stream: port %0d offer %h not taken within %0d cycles", p, offer[p].word, MIXED_BOUND));
        end
      end
      done = outstanding == 0 && offers_open() == 0;
      for (int p = 0; p < 4; p++) done &= mixed_sent[p] == MIXED_REQUESTS && extra_queue[p].size() == 0;
    end
    mixed_streaming = 1'b0;
    @(posedge clk);
    $display("mixed stream: %0d requests answered in %0d cycles, each within %0d", 4 * MIXED_REQUESTS,
             cycle - started, MIXED_BOUND);
  endtask

  // With every fill port held, two translates per port fill the fill queues and free their slots, s more
  // park in slots 0 to s - 1, and the reserved command decoded next takes slot s.
  task automatic place_ack(input int p, input int s);
    int first;
    int id;
    hold_fill_ports(4'b1111);
    first = extra_count;
    for (int q = 0; q < 4; q++) begin
      copy_line(q, mixed_line(), id);
      copy_line(q, mixed_line(), id);
    end
    wait_memory_quiet();
    if (fill_valid != 4'b1111) fail($sformatf("slot %0d of port %0d: fill queues not full after two walks each", s, p));
    for (int i = 0; i < s; i++) begin
      copy_line(i % 4, mixed_line(), id);
      mixed_translates[i % 4] += 1;
    end
    wait_memory_quiet();
    queue_ack_command(p, 4 + s % 4, mixed_line(), id);
    wait_cycles(16);
    hold_fill_ports(4'b0);
    wait_answers(first, extra_count - first, MIXED_BOUND,
                 $sformatf("acknowledgement of port %0d placed in slot %0d and the walks before it", p, s));
  endtask

  task automatic run_ack_stream();
    int saved_latency;
    int saved_spread;
    int saved_ready;
    bit saved_order;
    int first;
    int id;
    for (int i = 0; i < line_total; i++) begin
      if (request_line[i][59:57] < 3'd3 && request_line[i][73:71] == 3'd0 && expected_line[i][15:11] == 5'd0)
        mixed_lines.push_back(i);
    end
    if (mixed_lines.size() < 16) fail($sformatf("case %s has too few translations of threads 0 to 2 to mix", case_name));
    wait_drained("the case");
    traffic_on = 1'b0;
    saved_latency = memory_latency;
    saved_spread = memory_spread;
    saved_ready = fill_ready_percent;
    saved_order = out_of_order;
    memory_latency = 1;
    memory_spread = 48;
    out_of_order = 1'b1;
    fill_ready_percent = 80;
    for (int p = 0; p < 4; p++) begin
      stream_tag[p] = 0;
      reserved_tag[p] = -1;
      mixed_translates[p] = 0;
      mixed_invalidations[p] = 0;
      mixed_reserved[p] = 0;
    end
    run_mixed_streams();

    // every slot in turn, on every port, each acknowledgement followed by one on the same port
    fill_ready_percent = 100;
    memory_latency = 4;
    out_of_order = 1'b0;
    for (int s = 0; s < 16; s++) begin
      for (int p = 0; p < 4; p++) place_ack(p, s);
    end
    first = extra_count;
    for (int p = 0; p < 4; p++) queue_ack_command(p, 4 + p, mixed_line(), id);
    wait_answers(first, 4, MIXED_BOUND, "last acknowledgement of each port");
    $display("acknowledgements placed in slots 0 to 15 of every port, each followed by another on its port");

    memory_latency = saved_latency;
    memory_spread = saved_spread;
    fill_ready_percent = saved_ready;
    out_of_order = saved_order;
    for (int p = 0; p < 4; p++)
      $display("ack stream port %0d: %0d translates, %0d invalidations, %0d reserved commands", p,
               mixed_translates[p], mixed_invalidations[p], mixed_reserved[p]);
  endtask

  // end of run checks

  task automatic finish_run();
    longint requests_before;
    int value;
    int checked_barriers;
    if (lines_done == line_total && barrier_count != 0) check_barrier_reads(released_barrier);
    checked_barriers = 0;
    for (int b = 0; b < barrier_count; b++) checked_barriers += barrier_line[b][32];
    if (checked_barriers != 0)
      $display("table reads checked in %0d of %0d barriers%s", reads_checked, checked_barriers,
               reads_valid ? "" : " (requests were lost to a reset or added by the bench, so counts are not compared)");
    requests_before = memory_requests;
    wait_cycles(64);
    if (memory_requests != requests_before) note_error("memory read after every request was answered");
    if (memory_reads.size() != 0) note_error($sformatf("%0d memory reads unanswered at the end", memory_reads.size()));
    if (lost_requests == 0 && error_responses != line_memory_errors())
      note_error($sformatf("%0d memory error responses for %0d MEMORY_ERROR results", error_responses, line_memory_errors()));
    for (int c = 0; c < 3; c++) begin
      read_counter(c, value);
      if (value != parity_expected[c]) note_error($sformatf("parity counter %0d reads %0d, expected %0d", c, value, parity_expected[c]));
    end
    read_counter(COUNTER_MEMORY_ERRORS, value);
    if (value != (error_responses_since_reset > 65535 ? 65535 : error_responses_since_reset))
      note_error($sformatf("memory error counter reads %0d, expected %0d", value, error_responses_since_reset));
    wait_cycles(16);
    for (int p = 0; p < 4; p++) begin
      if (fill_valid[p]) note_error($sformatf("port %0d offers a fill after the run", p));
    end

    $display("run %s: %0d cycles, %0d requests, %0d fills, %0d lost to reset, %0d memory reads, %0d error responses",
             test_name, cycle, line_total, fills_taken, lost_requests, memory_requests, error_responses);
    if (fills_taken != 0)
      $display("request to fill: mean %0.1f, max %0d cycles", real'(latency_total) / real'(fills_taken), latency_max);
    if (steady_fill_cycle.size() != 0)
      $display("steady-window request to fill: max %0d cycles%s", steady_latency_max,
               max_latency > 0 ? $sformatf(", bound %0d", max_latency) : "");
    if (error_count != 0) fail($sformatf("%0d errors, first: %s", error_count, first_error));
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // a test that runs after the case, alone or behind another test's run
  task automatic run_after(input string name, input bit required);
    case (name)
      "cold_walk": run_cold_walk();
      "reset_request": run_reset_request();
      "restart_order": run_restart_order();
      "ack_stream": run_ack_stream();
      default: if (required) fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic read_options();
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "errors": case_name = "caches";
        "stress": case_name = "basic";
        "backpressure": case_name = "workload";
        "stalled_ack": case_name = "workload";
        "second_ack": case_name = "workload";
        "two_stalled_ports": case_name = "workload";
        "core_reset": case_name = "basic";
        "apb_reset": case_name = "basic";
        "cold_walk": case_name = "workload";
        "reset_request": case_name = "basic";
        "restart_order": case_name = "latency";
        "ack_stream": case_name = "caches";
        default: case_name = test_name;
      endcase
    end
    case_folder = {"tests/cases/", case_name};
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    out_of_order = $test$plusargs("ooo");
    if (!$value$plusargs("latency=%d", memory_latency)) memory_latency = 16;
    if (!$value$plusargs("spread=%d", memory_spread)) memory_spread = out_of_order ? 24 : 0;
    if (!$value$plusargs("buffers=%d", buffer_count)) buffer_count = 16;
    if (!$value$plusargs("fill_ready=%d", fill_ready_percent)) fill_ready_percent = 100;
    if (!$value$plusargs("in_flight=%d", max_in_flight)) max_in_flight = test_name.substr(0, 7) == "workload" ? 16 : 0;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 400000;
    if (!$value$plusargs("stall=%d", stall_cycles)) stall_cycles = 20000;
    if (!$value$plusargs("max_latency=%d", max_latency)) max_latency = test_name.substr(0, 7) == "workload" ? 200 : 0;
    if (buffer_count < 1 || buffer_count > 31) fail("buffers must be 1 to 31");
  endtask

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    request_valid = '0;
    for (int p = 0; p < 4; p++) request_data[p] = '0;
    fill_ready = '0;
    mem_req_credit = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_data = '0;
    mem_rsp_tag = '0;
    mem_rsp_error = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    clear_bench_state();
    read_options();
    load_case();
    $display("run %s on case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);

    power_on();
    if (test_name == "basic") check_register_map();
    load_all_contexts();

    case (test_name)
      "basic": run_basic();
      "faults", "hypervisor", "stress": run_plain();
      "workload": run_workload("cycles_per_translation");
      "workload4k": run_workload("cycles_per_translation_4k");
      "latency": run_latency();
      "invalidate": run_invalidate();
      "backpressure": run_backpressure();
      "stalled_ack", "second_ack", "two_stalled_ports": run_stalled_ports();
      "errors": run_errors();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "cold_walk", "reset_request", "restart_order", "ack_stream": run_plain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run_after(test_name, 1'b0);
    if ($value$plusargs("then=%s", then_name)) run_after(then_name, 1'b1);
    finish_run();
  end

endmodule
