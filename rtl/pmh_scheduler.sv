module pmh_scheduler
  import pmh_pkg::*;
#(
  parameter int NUM_SLOTS = 16
) (
  input  logic                                clk,
  input  logic                                rst,

  input  slot_t [NUM_SLOTS-1:0]               slots,

  // restart redirect to the guest cache
  output logic                                redirect_valid,
  output logic [4:0]                          redirect_slot,
  output logic [2:0]                          redirect_thread,
  output logic [44:0]                         redirect_page,
  input  logic                                redirect_ready,

  // walk lookup to the nested cache
  output logic                                nested_valid,
  output logic [4:0]                          nested_slot,
  output logic [2:0]                          nested_thread,
  output logic [44:0]                         nested_page,
  output logic                                nested_write,
  input  logic                                nested_ready,

  // cache fills
  output logic [NUM_CACHES-1:0]               fill_valid,
  output logic [NUM_CACHES-1:0]               fill_level,
  output logic [NUM_CACHES-1:0][2:0]          fill_thread,
  output logic [NUM_CACHES-1:0][44:0]         fill_page,
  output logic [NUM_CACHES-1:0][39:0]         fill_pointer,
  output logic [NUM_CACHES-1:0]               fill_writable,
  output logic [NUM_CACHES-1:0]               fill_user,
  output logic [NUM_CACHES-1:0]               fill_xd,
  output logic [NUM_CACHES-1:0]               fill_large,
  output logic [NUM_CACHES-1:0]               fill_dirty,
  input  logic [NUM_CACHES-1:0]               fill_ready,

  // memory reads
  input  lookup_result_t [NUM_CACHES-1:0]     results,
  output logic                                direct_valid,
  output logic [1:0]                          direct_source,
  output logic [63:0]                         direct_word,
  output logic                                scheduled_valid,
  output logic [63:0]                         scheduled_word,
  input  logic                                scheduled_ready,

  // completions into the fill queues
  input  logic [NUM_PORTS-1:0]                pop_taken,
  input  logic [NUM_SLOTS-1:0]                completion_held,
  output grant_t                              completion_grant,
  output logic                                completion_direct,
  output logic [1:0]                          completion_port,
  output logic [NUM_PORTS-1:0]                push_valid,
  output logic [95:0]                         push_data,

  // the same grants as one-hot slot vectors, so that a slot needs no compare of the slot number
  output logic [NUM_SLOTS-1:0]                redirect_hits,
  output logic [NUM_SLOTS-1:0]                nested_lookup_hits,
  output logic [NUM_CACHES-1:0][NUM_SLOTS-1:0] fill_hits,
  output logic [NUM_SLOTS-1:0]                read_hits,
  output logic [NUM_SLOTS-1:0]                completion_hits
);

  // one-hot select of a slot: the and-or of every slot with its select bit, as a balanced OR tree
  function automatic slot_t select_slot(input logic [NUM_SLOTS-1:0] onehot, input slot_t [NUM_SLOTS-1:0] walks);
    slot_t level [NUM_SLOTS];
    for (int s = 0; s < NUM_SLOTS; s++) begin
      level[s] = onehot[s] ? walks[s] : '0;
    end
    for (int width = NUM_SLOTS; width > 1; width = (width + 1) / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        level[i] = level[2 * i] | level[2 * i + 1];
      end
      if (width % 2 != 0) begin
        level[width / 2] = level[width - 1];
      end
    end
    return level[0];
  endfunction

  logic [31:0]                    redirect_request;
  logic [31:0]                    nested_request;
  logic [31:0]                    main_fill_request;
  logic [31:0]                    nested_fill_request;
  logic [31:0]                    read_request;
  logic [31:0]                    completion_request;

  logic [31:0]                    redirect_onehot;
  logic [31:0]                    nested_onehot;
  logic [31:0]                    main_fill_onehot;
  logic [31:0]                    nested_fill_onehot;
  logic [31:0]                    read_onehot;
  logic [31:0]                    completion_onehot;
  logic [31:0]                    finished_onehot;
  logic [NUM_CACHES-1:0][31:0]    result_onehot;
  logic [4:0]                     redirect_index;
  logic [4:0]                     nested_index;
  logic [4:0]                     main_fill_index;
  logic [4:0]                     nested_fill_index;
  logic [4:0]                     read_index;
  logic [4:0]                     completion_index;
  logic                           completion_found;

  logic [NUM_SLOTS-1:0]           redirect_above;
  logic [NUM_SLOTS-1:0]           nested_above;
  logic [NUM_SLOTS-1:0]           main_fill_above;
  logic [NUM_SLOTS-1:0]           nested_fill_above;
  logic [NUM_SLOTS-1:0]           read_above;
  logic [NUM_SLOTS-1:0]           completion_above;

  logic [NUM_PORTS-1:0][1:0]      port_credit;
  grant_t                         read_grant;
  grant_t [NUM_CACHES-1:0]        fill_grant;
  grant_t                         nested_lookup_grant;
  grant_t                         redirect_grant;
  logic [NUM_SLOTS-1:0]           root_hyp;
  logic [31:0]                    redirect_next_above;
  logic [31:0]                    nested_next_above;
  logic [31:0]                    main_fill_next_above;
  logic [31:0]                    nested_fill_next_above;
  logic [31:0]                    read_next_above;
  logic [31:0]                    completion_next_above;

  // verilator lint_off UNUSEDSIGNAL
  slot_t                          redirect_walk;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  slot_t                          nested_walk;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  slot_t                          read_walk;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  slot_t                          main_fill_walk;
  slot_t                          nested_fill_walk;
  slot_t                          completion_walk;
  // verilator lint_on UNUSEDSIGNAL
  slot_t                          finished_walk;
  logic                           finished_fault;
  logic                           finished_ready;

  logic [NUM_CACHES-1:0][17:0]    result_page;
  logic [NUM_CACHES-1:0]          result_read;
  logic [NUM_CACHES-1:0][2:0]     result_level;
  logic [NUM_CACHES-1:0][39:0]    result_pointer;

  // requests of the slots
  always_comb begin
    redirect_request = '0;
    nested_request = '0;
    main_fill_request = '0;
    nested_fill_request = '0;
    read_request = '0;
    completion_request = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      redirect_request[s] = (slots[s].phase == PHASE_REDIRECT);
      nested_request[s] = (slots[s].phase == PHASE_NESTED_LOOKUP);
      read_request[s] = (slots[s].phase == PHASE_READ);
      completion_request[s] = (slots[s].phase == PHASE_DONE) && (port_credit[slots[s].port] != 2'd0)
                              && !completion_held[s];
      main_fill_request[s] = (slots[s].phase == PHASE_FILL) && !slots[s].nested_fill_pending;
      nested_fill_request[s] = (slots[s].phase == PHASE_FILL) && slots[s].nested_fill_pending;
    end
  end

  // one-hot grants select slot fields through and-or multiplexers
  assign redirect_onehot = round_robin_onehot(redirect_request, 32'(redirect_above));
  assign nested_onehot = round_robin_onehot(nested_request, 32'(nested_above));
  assign read_onehot = round_robin_onehot(read_request, 32'(read_above));
  assign completion_onehot = round_robin_onehot(completion_request, 32'(completion_above));
  assign main_fill_onehot = round_robin_onehot(main_fill_request, 32'(main_fill_above));
  assign nested_fill_onehot = round_robin_onehot(nested_fill_request, 32'(nested_fill_above));

  assign redirect_index = onehot_index(redirect_onehot);
  assign nested_index = onehot_index(nested_onehot);
  assign read_index = onehot_index(read_onehot);
  assign completion_index = onehot_index(completion_onehot);
  assign main_fill_index = onehot_index(main_fill_onehot);
  assign nested_fill_index = onehot_index(nested_fill_onehot);
  assign completion_found = |completion_request;

  // each select is an and-or tree over the slots, so that its depth grows with log2 of the slot count: a loop
  // that ORs one slot after another was mapped as a chain of 8 AO221 cells, the worst path of run flow_d60e93e
  assign redirect_walk = select_slot(redirect_onehot[NUM_SLOTS-1:0], slots);
  assign nested_walk = select_slot(nested_onehot[NUM_SLOTS-1:0], slots);
  assign read_walk = select_slot(read_onehot[NUM_SLOTS-1:0], slots);
  assign completion_walk = select_slot(completion_onehot[NUM_SLOTS-1:0], slots);
  assign main_fill_walk = select_slot(main_fill_onehot[NUM_SLOTS-1:0], slots);
  assign nested_fill_walk = select_slot(nested_fill_onehot[NUM_SLOTS-1:0], slots);

  // restart redirect
  assign redirect_valid = |redirect_request;
  assign redirect_slot = redirect_index;
  assign redirect_thread = redirect_walk.thread;
  assign redirect_page = redirect_walk.page;
  assign redirect_grant.valid = redirect_valid && redirect_ready;
  assign redirect_grant.slot = redirect_index;

  // nested walk lookup
  assign nested_valid = |nested_request;
  assign nested_slot = nested_index;
  assign nested_thread = nested_walk.thread;
  assign nested_page = {5'd0, nested_walk.gpa};
  assign nested_write = nested_walk.final_lookup && nested_walk.access_write && nested_walk.nested_ad;
  assign nested_lookup_grant.valid = nested_valid && nested_ready;
  assign nested_lookup_grant.slot = nested_index;

  // cache fills, assembled from the slot: one arbiter for the guest and hypervisor caches, one for the
  // nested cache
  assign fill_valid[KIND_GUEST] = (|main_fill_request) && !main_fill_walk.root_hyp;
  assign fill_valid[KIND_HYP] = (|main_fill_request) && main_fill_walk.root_hyp;
  assign fill_valid[KIND_NESTED] = |nested_fill_request;

  for (genvar k = 0; k < NUM_CACHES - 1; k++) begin : g_main_fill
    assign fill_level[k] = main_fill_walk.main_fill_upper;
    assign fill_thread[k] = main_fill_walk.thread;
    assign fill_page[k] = main_fill_walk.page;
    assign fill_pointer[k] = main_fill_walk.pointer;
    assign fill_writable[k] = main_fill_walk.writable;
    assign fill_user[k] = main_fill_walk.user;
    assign fill_xd[k] = main_fill_walk.execute_disable;
    assign fill_large[k] = 1'b0;
    assign fill_dirty[k] = 1'b0;
    assign fill_grant[k].valid = fill_valid[k] && fill_ready[k];
    assign fill_grant[k].slot = main_fill_index;
  end

  assign fill_level[KIND_NESTED] = nested_fill_walk.nested_fill_upper;
  assign fill_thread[KIND_NESTED] = nested_fill_walk.thread;
  assign fill_page[KIND_NESTED] = {5'd0, nested_fill_walk.gpa};
  assign fill_pointer[KIND_NESTED] = nested_fill_walk.nested_large ? {nested_fill_walk.pointer[39:9], 9'd0}
                                                                   : nested_fill_walk.pointer;
  assign fill_writable[KIND_NESTED] = nested_fill_walk.nested_writable;
  assign fill_user[KIND_NESTED] = 1'b1;
  assign fill_xd[KIND_NESTED] = nested_fill_walk.nested_execute_disable;
  assign fill_large[KIND_NESTED] = nested_fill_walk.nested_large;
  assign fill_dirty[KIND_NESTED] = nested_fill_walk.nested_large && nested_fill_walk.nested_dirty;
  assign fill_grant[KIND_NESTED].valid = fill_valid[KIND_NESTED] && fill_ready[KIND_NESTED];
  assign fill_grant[KIND_NESTED].slot = nested_fill_index;

  // direct read from a lookup result: a directory or upper-level hit names the next entry
  for (genvar k = 0; k < NUM_CACHES; k++) begin : g_result
    logic [31:0] onehot;
    logic [17:0] page;
    // verilator lint_off UNUSEDSIGNAL
    slot_t       walk;
    // verilator lint_on UNUSEDSIGNAL

    always_comb begin
      onehot = '0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        onehot[s] = (results[k].slot == 5'(s));
      end
    end

    assign walk = select_slot(onehot[NUM_SLOTS-1:0], slots);
    assign page = (k == int'(KIND_NESTED)) ? walk.gpa[17:0] : walk.page[17:0];

    assign result_onehot[k] = onehot;
    assign result_page[k] = page;
    assign result_level[k] = results[k].dir_hit ? 3'd1 : 3'd2;
    assign result_pointer[k] = results[k].dir_hit ? results[k].dir_pointer : results[k].upper_pointer;
  end

  assign result_read[KIND_GUEST] = results[KIND_GUEST].valid
                                   && (results[KIND_GUEST].dir_hit || results[KIND_GUEST].upper_hit);
  assign result_read[KIND_HYP] = results[KIND_HYP].valid && (results[KIND_HYP].dir_hit || results[KIND_HYP].upper_hit);
  assign result_read[KIND_NESTED] = results[KIND_NESTED].valid
                                    && ((results[KIND_NESTED].dir_hit && !results[KIND_NESTED].dir_large)
                                        || (!results[KIND_NESTED].dir_hit && results[KIND_NESTED].upper_hit));

  always_comb begin
    direct_source = KIND_NESTED;
    if (result_read[KIND_GUEST]) begin
      direct_source = KIND_GUEST;
    end else if (result_read[KIND_HYP]) begin
      direct_source = KIND_HYP;
    end
  end

  assign direct_valid = |result_read;
  assign direct_word = memory_word(result_pointer[direct_source],
                                   table_index({27'd0, result_page[direct_source]}, result_level[direct_source]),
                                   results[direct_source].slot, direct_source, result_level[direct_source]);

  // scheduled read
  assign scheduled_valid = |read_request;

  always_comb begin
    if (read_walk.in_nested) begin
      scheduled_word = memory_word(read_walk.pointer,
                                   table_index({5'd0, read_walk.gpa}, read_walk.nested_level),
                                   read_index, KIND_NESTED, read_walk.nested_level);
    end else begin
      scheduled_word = memory_word(read_walk.pointer,
                                   table_index(read_walk.page, read_walk.level),
                                   read_index, read_walk.root_hyp ? KIND_HYP : KIND_GUEST, read_walk.level);
    end
  end

  assign read_grant.valid = scheduled_valid && scheduled_ready;
  assign read_grant.slot = read_index;

  // completion: a final nested lookup that hits a 2 MB entry completes straight from its result when no
  // completed slot is waiting
  assign finished_onehot = result_onehot[KIND_NESTED];

  always_comb begin
    finished_walk = select_slot(finished_onehot[NUM_SLOTS-1:0], slots);
    finished_walk.pointer = {results[KIND_NESTED].dir_pointer[39:9], finished_walk.gpa[8:0]};
    finished_walk.nested_writable = results[KIND_NESTED].dir_writable;
    finished_walk.nested_execute_disable = results[KIND_NESTED].dir_xd;
    finished_walk.nested_dirty = results[KIND_NESTED].dir_dirty;
    finished_walk.nested_large = 1'b1;
  end

  assign finished_fault = (finished_walk.access_write && !results[KIND_NESTED].dir_writable)
                          || (finished_walk.access_execute && results[KIND_NESTED].dir_xd);
  assign finished_ready = results[KIND_NESTED].valid && results[KIND_NESTED].dir_hit && results[KIND_NESTED].dir_large
                          && finished_walk.final_lookup && !finished_fault && !completion_found
                          && (port_credit[finished_walk.port] != 2'd0);

  assign completion_direct = finished_ready;
  assign completion_grant.valid = completion_found || finished_ready;
  assign completion_grant.slot = finished_ready ? results[KIND_NESTED].slot : completion_index;
  assign completion_port = finished_ready ? finished_walk.port : completion_walk.port;

  // one-hot hits: the main fill arbiter's cache follows the picked slot's root, taken from the request side
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      root_hyp[s] = slots[s].root_hyp;
    end
  end

  assign redirect_hits = redirect_ready ? redirect_onehot[NUM_SLOTS-1:0] : '0;
  assign nested_lookup_hits = nested_ready ? nested_onehot[NUM_SLOTS-1:0] : '0;
  assign fill_hits[KIND_GUEST] = fill_ready[KIND_GUEST] ? (main_fill_onehot[NUM_SLOTS-1:0] & ~root_hyp) : '0;
  assign fill_hits[KIND_HYP] = fill_ready[KIND_HYP] ? (main_fill_onehot[NUM_SLOTS-1:0] & root_hyp) : '0;
  assign fill_hits[KIND_NESTED] = fill_ready[KIND_NESTED] ? nested_fill_onehot[NUM_SLOTS-1:0] : '0;
  assign read_hits = scheduled_ready ? read_onehot[NUM_SLOTS-1:0] : '0;
  assign completion_hits = completion_onehot[NUM_SLOTS-1:0] | (finished_ready ? finished_onehot[NUM_SLOTS-1:0] : '0);

  // fill queue credits, two per port
  always_ff @(posedge clk) begin
    if (rst) begin
      port_credit <= {NUM_PORTS{2'd2}};
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_credit[p] <= port_credit[p] + {1'b0, pop_taken[p]}
                          - {1'b0, completion_grant.valid && (completion_port == 2'(p))};
      end
    end
  end

  // completion station between the slots and the fill queues
  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        push_valid[p] <= completion_grant.valid && (completion_port == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finished_ready) begin
      push_data <= fill_word(finished_walk);
    end else if (completion_found) begin
      push_data <= fill_word(completion_walk);
    end
  end

  // round-robin state: the positions above the last grant of each arbiter
  assign redirect_next_above = positions_above(redirect_onehot);
  assign nested_next_above = positions_above(nested_onehot);
  assign main_fill_next_above = positions_above(main_fill_onehot);
  assign nested_fill_next_above = positions_above(nested_fill_onehot);
  assign read_next_above = positions_above(read_onehot);
  assign completion_next_above = positions_above(completion_onehot);

  always_ff @(posedge clk) begin
    if (rst) begin
      redirect_above <= '0;
      nested_above <= '0;
      main_fill_above <= '0;
      nested_fill_above <= '0;
      read_above <= '0;
      completion_above <= '0;
    end else begin
      if (redirect_grant.valid) begin
        redirect_above <= redirect_next_above[NUM_SLOTS-1:0];
      end
      if (nested_lookup_grant.valid) begin
        nested_above <= nested_next_above[NUM_SLOTS-1:0];
      end
      if (fill_grant[KIND_GUEST].valid || fill_grant[KIND_HYP].valid) begin
        main_fill_above <= main_fill_next_above[NUM_SLOTS-1:0];
      end
      if (fill_grant[KIND_NESTED].valid) begin
        nested_fill_above <= nested_fill_next_above[NUM_SLOTS-1:0];
      end
      if (read_grant.valid) begin
        read_above <= read_next_above[NUM_SLOTS-1:0];
      end
      if (completion_found) begin
        completion_above <= completion_next_above[NUM_SLOTS-1:0];
      end
    end
  end

endmodule
