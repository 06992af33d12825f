module pmh_walk_slots
  import pmh_pkg::*;
#(
  parameter int NUM_SLOTS = 16
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // new walks from decode
  input  new_walk_t                           new_walk,

  // lookup results: guest, hypervisor, nested cache
  input  lookup_result_t [NUM_CACHES-1:0]     results,
  input  logic                                direct_taken,
  input  logic [1:0]                          direct_source,

  // checked memory responses, and their nested lookup taken straight from the check register
  // verilator lint_off UNUSEDSIGNAL
  input  check_result_t                       check,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                check_lookup_taken,

  // grants
  // grants of the scheduler, one bit a slot
  input  logic [NUM_SLOTS-1:0]                redirect_hits,
  input  logic [NUM_SLOTS-1:0]                nested_lookup_hits,
  input  logic [NUM_CACHES-1:0][NUM_SLOTS-1:0] fill_hits,
  input  logic [NUM_SLOTS-1:0]                read_hits,
  input  logic [NUM_SLOTS-1:0]                completion_hits,
  input  logic                                completion_direct,

  // thread roots
  input  logic [NUM_THREADS-1:0][39:0]        guest_root,
  input  logic [NUM_THREADS-1:0][39:0]        hyp_root,
  input  logic [NUM_THREADS-1:0][39:0]        nested_root,

  output slot_t [NUM_SLOTS-1:0]               slots,
  output logic                                slots_walking,
  output logic [NUM_SLOTS-1:0]                completion_held,
  output logic [NUM_PORTS-1:0]                ack_completed
);

  logic [NUM_CACHES-1:0][2:0]  result_thread;
  logic [NUM_CACHES-1:0][39:0] result_root;
  logic [NUM_CACHES-1:0][2:0]  result_level;
  logic [NUM_CACHES-1:0][39:0] result_pointer;
  logic [NUM_CACHES-1:0]       result_writable;
  logic [NUM_CACHES-1:0]       result_user;
  logic [NUM_CACHES-1:0]       result_execute_disable;
  logic [NUM_CACHES-1:0]       result_read;
  logic [NUM_CACHES-1:0]       result_direct;
  logic                        nested_large_hit;

  // shared decode of each lookup result
  always_comb begin
    for (int k = 0; k < NUM_CACHES; k++) begin
      result_thread[k] = 3'd0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (results[k].slot == 5'(s)) begin
          result_thread[k] = slots[s].thread;
        end
      end
    end
  end

  assign result_root[KIND_GUEST] = guest_root[result_thread[KIND_GUEST]];
  assign result_root[KIND_HYP] = hyp_root[result_thread[KIND_HYP]];
  assign result_root[KIND_NESTED] = nested_root[result_thread[KIND_NESTED]];

  always_comb begin
    for (int k = 0; k < NUM_CACHES; k++) begin
      if (results[k].dir_hit) begin
        result_level[k] = 3'd1;
        result_pointer[k] = results[k].dir_pointer;
        result_writable[k] = results[k].dir_writable;
        result_user[k] = results[k].dir_user;
        result_execute_disable[k] = results[k].dir_xd;
      end else if (results[k].upper_hit) begin
        result_level[k] = 3'd2;
        result_pointer[k] = results[k].upper_pointer;
        result_writable[k] = results[k].upper_writable;
        result_user[k] = results[k].upper_user;
        result_execute_disable[k] = results[k].upper_xd;
      end else begin
        result_level[k] = 3'd5;
        result_pointer[k] = result_root[k];
        result_writable[k] = 1'b1;
        result_user[k] = 1'b1;
        result_execute_disable[k] = 1'b0;
      end
      result_read[k] = results[k].dir_hit || results[k].upper_hit;
      result_direct[k] = direct_taken && (direct_source == 2'(k));
    end
  end

  assign nested_large_hit = results[KIND_NESTED].dir_hit && results[KIND_NESTED].dir_large;

  // slots
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    slot_t                  current;
    slot_t                  next;
    logic                   slot_clock;
    logic                   slot_enable;
    logic                   gate_reset;
    logic                   hit_new;
    logic [NUM_CACHES-1:0]  hit_result;
    logic                   hit_check;
    logic                   hit_redirect;
    logic                   hit_nested_lookup;
    logic [NUM_CACHES-1:0]  hit_fill;
    logic                   hit_read;
    logic                   hit_completion;
    logic                   main_cache;
    logic [1:0]             main_kind;
    logic [39:0]            large_frame;
    logic                   large_permission_fault;
    slot_t                  control;
    logic                   request_clock;
    logic                   pointer_clock;
    logic                   gpa_clock;
    logic                   pointer_write;
    logic                   gpa_write;
    logic [39:0]            pointer_next;
    logic [39:0]            gpa_next;
    logic [39:0]            pointer;
    logic [39:0]            gpa;
    logic [1:0]             port;
    logic [2:0]             thread;
    logic [7:0]             tag;
    logic [2:0]             access;
    logic                   nested_ad;
    logic [44:0]            page;

    assign hit_new = new_walk.valid && (new_walk.slot == 5'(s));
    assign hit_check = check.valid && (check.slot == 5'(s));
    assign hit_redirect = redirect_hits[s];
    assign hit_nested_lookup = nested_lookup_hits[s];
    assign hit_read = read_hits[s];
    assign hit_completion = completion_hits[s];

    for (genvar k = 0; k < NUM_CACHES; k++) begin : g_cache
      assign hit_result[k] = results[k].valid && (results[k].slot == 5'(s));
      assign hit_fill[k] = fill_hits[k][s];
    end

    // every event but a new walk arrives while the slot is busy, so the gate opens on the registered phase
    // and on a new walk, and not on the late grants; a registered copy of the reset opens it for the reset
    // of a slot that powered up busy
    always_ff @(posedge clk) begin
      gate_reset <= rst;
    end

    assign slot_enable = gate_reset || hit_new || (control.phase != PHASE_IDLE);

    assign main_kind = current.root_hyp ? KIND_HYP : KIND_GUEST;
    assign main_cache = hit_result[main_kind];
    assign large_frame = {results[KIND_NESTED].dir_pointer[39:9], current.gpa[8:0]};
    assign large_permission_fault = current.final_lookup
                                    && ((current.access_write && !results[KIND_NESTED].dir_writable)
                                        || (current.access_execute && results[KIND_NESTED].dir_xd));

    always_comb begin
      next = current;

      // new walk
      // fields that a walk sets before it reads them are left as they are
      if (hit_new) begin
        next.phase = new_walk.phase;
        next.root_hyp = new_walk.root_hyp;
        next.ack = new_walk.ack;
        next.fault = new_walk.fault;
        next.fault_level = 3'd0;
        next.fault_stage = 1'b0;
        next.restart_taken = 1'b0;
        next.in_nested = 1'b0;
        next.final_done = 1'b0;
        next.main_fill_pending = 1'b0;
        next.nested_fill_pending = 1'b0;
      end

      // lookup in the root's own cache
      if (main_cache) begin
        next.level = result_level[main_kind];
        next.writable = result_writable[main_kind];
        next.user = result_user[main_kind];
        next.execute_disable = result_execute_disable[main_kind];
        if (result_read[main_kind]) begin
          if (result_direct[main_kind]) begin
            next.phase = PHASE_READ_WAIT;
          end else begin
            next.phase = PHASE_READ;
          end
        end else begin
          next.in_nested = 1'b1;
          next.final_lookup = 1'b0;
          next.main_fill_pending = 1'b0;
          next.nested_fill_pending = 1'b0;
          next.nested_large = 1'b0;
          next.phase = PHASE_NESTED_LOOKUP;
        end
      end

      // nested lookup
      if (hit_result[KIND_NESTED]) begin
        next.nested_writable = result_writable[KIND_NESTED];
        next.nested_execute_disable = result_execute_disable[KIND_NESTED];
        if (nested_large_hit && large_permission_fault) begin
          next.fault = FAULT_PERMISSION;
          next.fault_level = 3'd2;
          next.fault_stage = 1'b1;
          next.phase = PHASE_DONE;
        end else if (nested_large_hit) begin
          next.nested_large = 1'b1;
          next.nested_dirty = results[KIND_NESTED].dir_dirty;
          if (current.final_lookup) begin
            next.final_done = 1'b1;
            next.phase = PHASE_DONE;
          end else begin
            next.in_nested = 1'b0;
            if (current.main_fill_pending) begin
              next.phase = PHASE_FILL;
            end else begin
              next.phase = PHASE_READ;
            end
          end
        end else begin
          next.nested_level = result_level[KIND_NESTED];
          if (result_read[KIND_NESTED] && result_direct[KIND_NESTED]) begin
            next.phase = PHASE_READ_WAIT;
          end else begin
            next.phase = PHASE_READ;
          end
        end
      end

      // checked entry
      if (hit_check) begin
        if (check.fault != FAULT_NONE) begin
          next.fault = check.fault;
          next.fault_level = current.in_nested ? current.nested_level : current.level;
          next.fault_stage = current.in_nested;
          next.phase = PHASE_DONE;
        end else if (!current.in_nested && check.restart) begin
          next.root_hyp = 1'b0;
          next.restart_taken = 1'b1;
          next.writable = 1'b1;
          next.user = 1'b1;
          next.execute_disable = 1'b0;
          next.phase = PHASE_REDIRECT;
        end else if (!current.in_nested) begin
          next.writable = check.writable;
          next.user = check.user;
          next.execute_disable = check.execute_disable;
          next.in_nested = 1'b1;
          next.final_lookup = check.leaf;
          next.nested_fill_pending = 1'b0;
          next.nested_large = 1'b0;
          if (check_lookup_taken) begin
            next.phase = PHASE_LOOKUP_WAIT;
          end else begin
            next.phase = PHASE_NESTED_LOOKUP;
          end
          if (check.leaf) begin
            next.guest_large = check.large_page;
            next.guest_dirty = check.dirty;
          end else begin
            next.level = current.level - 3'd1;
            next.main_fill_pending = (current.level == 3'd3) || (current.level == 3'd2);
            next.main_fill_upper = (current.level == 3'd3);
          end
        end else begin
          next.nested_writable = check.writable;
          next.nested_execute_disable = check.execute_disable;
          if (check.leaf) begin
            next.nested_large = check.large_page;
            next.nested_dirty = check.dirty;
            next.nested_fill_pending = check.large_page && check.accessed;
            next.nested_fill_upper = 1'b0;
            if (current.final_lookup) begin
              next.final_done = 1'b1;
              if (check.large_page && check.accessed) begin
                next.phase = PHASE_FILL;
              end else begin
                next.phase = PHASE_DONE;
              end
            end else begin
              next.in_nested = 1'b0;
              if ((check.large_page && check.accessed) || current.main_fill_pending) begin
                next.phase = PHASE_FILL;
              end else begin
                next.phase = PHASE_READ;
              end
            end
          end else begin
            next.nested_level = current.nested_level - 3'd1;
            next.nested_fill_pending = check.accessed && ((current.nested_level == 3'd3) || (current.nested_level == 3'd2));
            next.nested_fill_upper = (current.nested_level == 3'd3);
            if (next.nested_fill_pending) begin
              next.phase = PHASE_FILL;
            end else begin
              next.phase = PHASE_READ;
            end
          end
        end
      end

      // grants
      if (hit_redirect || hit_nested_lookup) begin
        next.phase = PHASE_LOOKUP_WAIT;
      end

      if (hit_read) begin
        next.phase = PHASE_READ_WAIT;
      end

      if (|hit_fill) begin
        if (current.nested_fill_pending) begin
          next.nested_fill_pending = 1'b0;
        end else begin
          next.main_fill_pending = 1'b0;
        end
        if (current.nested_fill_pending && current.main_fill_pending && !current.in_nested) begin
          next.phase = PHASE_FILL;
        end else if (current.final_done) begin
          next.phase = PHASE_DONE;
        end else begin
          next.phase = PHASE_READ;
        end
      end

      if (hit_completion) begin
        next.phase = PHASE_IDLE;
      end
    end

    // pointer and guest-physical address are written without a hold path: their own clock gates open only
    // on the events that write them, and a value written where the walk does not read it is a don't-care
    assign pointer_write = main_cache || hit_result[KIND_NESTED] || (hit_check && current.in_nested);
    assign gpa_write = main_cache || (hit_check && !current.in_nested);

    always_comb begin
      if (main_cache) begin
        pointer_next = result_pointer[main_kind];
      end else if (hit_result[KIND_NESTED] && nested_large_hit) begin
        pointer_next = large_frame;
      end else if (hit_result[KIND_NESTED]) begin
        pointer_next = result_pointer[KIND_NESTED];
      end else if (check.large_page) begin
        pointer_next = {check.address[39:9], current.gpa[8:0]};
      end else begin
        pointer_next = check.address;
      end
    end

    assign gpa_next = main_cache ? result_root[main_kind] : check.gpa;

    pmh_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    pmh_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (hit_new),
      .test_enable (scan_en),
      .gated_clk   (request_clock)
    );

    pmh_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (pointer_write),
      .test_enable (scan_en),
      .gated_clk   (pointer_clock)
    );

    pmh_clock_gate u_gpa_gate (
      .clk         (clk),
      .enable      (gpa_write),
      .test_enable (scan_en),
      .gated_clk   (gpa_clock)
    );

    // only the phase is reset; every other field is written when a walk starts
    always_ff @(posedge slot_clock) begin
      control <= next;
      if (rst) begin
        control.phase <= PHASE_IDLE;
      end
    end

    always_ff @(posedge request_clock) begin
      port <= new_walk.port;
      thread <= new_walk.thread;
      tag <= new_walk.tag;
      access <= {new_walk.access_user, new_walk.access_execute, new_walk.access_write};
      nested_ad <= new_walk.nested_ad;
      page <= new_walk.page;
    end

    always_ff @(posedge pointer_clock) begin
      pointer <= pointer_next;
    end

    always_ff @(posedge gpa_clock) begin
      gpa <= gpa_next;
    end

    always_comb begin
      current = control;
      current.port = port;
      current.thread = thread;
      current.tag = tag;
      current.access_write = access[0];
      current.access_execute = access[1];
      current.access_user = access[2];
      current.nested_ad = nested_ad;
      current.page = page;
      current.pointer = pointer;
      current.gpa = gpa;
    end

    assign slots[s] = current;

    // events arrive only in the phase that waits for them, one at a time
    logic [7:0] slot_events;

    assign slot_events = {hit_new, |hit_result, hit_check, hit_redirect, hit_nested_lookup, |hit_fill, hit_read,
                          hit_completion && !completion_direct};

    assert property (@(posedge clk) disable iff (rst)
      !hit_new || (current.phase == PHASE_IDLE));
    assert property (@(posedge clk) disable iff (rst)
      !(|hit_result) || (current.phase == PHASE_LOOKUP_WAIT));
    assert property (@(posedge clk) disable iff (rst)
      !hit_check || (current.phase == PHASE_READ_WAIT));
    assert property (@(posedge clk) disable iff (rst)
      (slot_events & (slot_events - 8'd1)) == 8'd0);
  end

  // a restart is granted the guest cache within two cycles of its check result
  logic [NUM_SLOTS-1:0] redirect_waiting;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      redirect_waiting[s] = (slots[s].phase == PHASE_REDIRECT);
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    (redirect_waiting & $past(redirect_waiting) & $past(redirect_waiting, 2)) == '0);

  // drain state for decode
  always_comb begin
    slots_walking = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if ((slots[s].phase != PHASE_IDLE) && (slots[s].phase != PHASE_DONE)) begin
        slots_walking = 1'b1;
      end
    end
  end

  // pending acknowledgements
  // an acknowledgement completes only after every slot that its port held when the command left decode;
  // one mask serves all ports, because decode lets each port have only one acknowledgement pending
  logic [NUM_SLOTS-1:0] ack_wait;
  logic [NUM_SLOTS-1:0] ack_wait_next;
  logic [NUM_PORTS-1:0] ack_hold;
  logic [NUM_PORTS-1:0] ack_hold_next;
  logic                 ack_start;

  assign ack_start = new_walk.valid && new_walk.ack;

  always_comb begin
    ack_hold_next = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      ack_wait_next[s] = (ack_wait[s]
                          || (ack_start && (slots[s].phase != PHASE_IDLE) && (slots[s].port == new_walk.port)))
                         && !completion_hits[s];
      if (ack_wait_next[s]) begin
        ack_hold_next[slots[s].port] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_wait <= '0;
      ack_hold <= '0;
    end else begin
      ack_wait <= ack_wait_next;
      ack_hold <= ack_hold_next;
    end
  end

  always_comb begin
    ack_completed = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      completion_held[s] = slots[s].ack && ack_hold[slots[s].port];
      if (completion_hits[s] && slots[s].ack) begin
        ack_completed[slots[s].port] = 1'b1;
      end
    end
  end

endmodule
