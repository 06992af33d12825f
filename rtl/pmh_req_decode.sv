module pmh_req_decode
  import pmh_pkg::*;
#(
  parameter int NUM_SLOTS = 16
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // request port heads
  input  logic [NUM_PORTS-1:0]        head_valid,
  input  logic [NUM_PORTS-1:0][95:0]  head_data,
  output logic [NUM_PORTS-1:0]        head_take,

  // thread modes and range load
  input  logic [NUM_THREADS-1:0]      context_valid,
  input  logic [NUM_THREADS-1:0]      context_hyp_enable,
  input  logic [NUM_THREADS-1:0]      context_nested_ad,
  input  logic                        range_load,
  input  logic [2:0]                  range_thread,
  input  logic [44:0]                 load_base,
  input  logic [44:0]                 load_limit,

  // drain
  input  logic                        context_drain,
  output logic                        drained,
  input  logic                        slots_walking,
  input  logic [NUM_CACHES-1:0]       fill_write_pending,

  // slots freed by completion
  input  grant_t                      completion_grant,
  input  logic [1:0]                  completion_port,
  input  logic [NUM_PORTS-1:0]        ack_completed,

  // new lookup, guest cache and hypervisor cache
  output logic [1:0]                  new_valid,
  output logic [4:0]                  new_slot,
  output logic [2:0]                  new_thread,
  output logic [44:0]                 new_page,
  input  logic [1:0]                  new_ready,

  // new walk to the slots
  output new_walk_t                   new_walk,

  // invalidation
  output logic                        inv_set_valid,
  output logic [44:0]                 inv_page,
  output logic                        inv_all_main,
  output logic                        inv_all_nested
);

  logic [NUM_THREADS-1:0][44:0] range_base;
  logic [NUM_THREADS-1:0][44:0] range_limit;
  logic [NUM_THREADS-1:0]       range_clock;

  logic [NUM_SLOTS-1:0]         free_mask;
  logic [4:0]                   free_count;
  logic [4:0]                   free_count_next;
  logic [NUM_PORTS-1:0][4:0]    port_count;
  logic [NUM_PORTS-1:0][4:0]    port_count_next;
  logic [NUM_PORTS-1:0]         port_done;
  logic [NUM_PORTS-1:0]         port_empty_next;
  logic [NUM_PORTS-1:0][1:0]    others_empty;
  logic [NUM_PORTS-1:0]         slot_allowed;
  logic [NUM_PORTS-1:0]         slot_allowed_next;
  logic [NUM_PORTS-1:0]         ack_pending;
  logic [NUM_PORTS-1:0]         head_ack;
  logic [1:0]                   last_port;

  logic [NUM_PORTS-1:0]         eligible;
  logic [1:0]                   pick_port;
  logic                         pick_found;
  logic                         take;
  logic                         free_found;
  logic [4:0]                   free_slot;
  // verilator lint_off UNUSEDSIGNAL
  logic [95:0]                  word;
  // verilator lint_on UNUSEDSIGNAL
  logic [44:0]                  word_page;
  logic [2:0]                   word_thread;
  logic [2:0]                   word_command;
  logic                         in_range;

  logic                         decoded_valid;
  logic [4:0]                   decoded_slot;
  logic [1:0]                   decoded_port;
  logic [2:0]                   decoded_thread;
  logic [7:0]                   decoded_tag;
  logic                         decoded_write;
  logic                         decoded_execute;
  logic                         decoded_user;
  logic [44:0]                  decoded_page;
  logic [2:0]                   decoded_command;
  logic                         decoded_root_hyp;
  logic                         decoded_context_valid;
  logic                         decoded_nested_ad;

  logic                         is_translate;
  logic                         is_no_context;
  logic                         is_invalidate;
  logic                         is_reserved;
  logic                         inv_ready;
  logic                         decoded_leaving;

  // protected ranges, loaded with the context
  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_range
    pmh_clock_gate u_range_gate (
      .clk         (clk),
      .enable      (range_load && (range_thread == 3'(t))),
      .test_enable (scan_en),
      .gated_clk   (range_clock[t])
    );

    logic [44:0] base;
    logic [44:0] limit;

    always_ff @(posedge range_clock[t]) begin
      base <= load_base;
      limit <= load_limit;
    end

    assign range_base[t] = base;
    assign range_limit[t] = limit;
  end

  // port choice
  // a command answered by an acknowledgement waits in its port's buffer while the port has one pending,
  // because the slots order one acknowledgement per port behind that port's fills
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_head_command
    assign head_ack[p] = |head_data[p][REQ_COMMAND_LSB +: 3];
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      eligible[p] = head_valid[p] && slot_allowed[p] && !(head_ack[p] && ack_pending[p]);
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [5:0]                   pick;
  // verilator lint_on UNUSEDSIGNAL

  assign pick = round_robin_pick({28'd0, eligible}, {3'd0, last_port});
  assign pick_found = pick[5];
  assign pick_port = pick[1:0];

  always_comb begin
    free_found = 1'b0;
    free_slot = 5'd0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      if (free_mask[s]) begin
        free_found = 1'b1;
        free_slot = 5'(s);
      end
    end
  end

  assign take = pick_found && free_found && !context_drain && (!decoded_valid || decoded_leaving);

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      head_take[p] = take && (pick_port == 2'(p));
    end
  end

  // command decode and range compare
  assign word = head_data[pick_port];
  assign word_page = word[REQ_PAGE_LSB +: 45];
  assign word_thread = word[REQ_THREAD_LSB +: 3];
  assign word_command = word[REQ_COMMAND_LSB +: 3];
  assign in_range = context_hyp_enable[word_thread]
                    && (word_page >= range_base[word_thread])
                    && (word_page <= range_limit[word_thread]);

  // decode register
  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_valid <= 1'b0;
    end else if (take) begin
      decoded_valid <= 1'b1;
    end else if (decoded_leaving) begin
      decoded_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      decoded_slot <= free_slot;
      decoded_port <= pick_port;
      decoded_thread <= word_thread;
      decoded_tag <= word[REQ_TAG_LSB +: 8];
      decoded_write <= word[REQ_WRITE_BIT];
      decoded_execute <= word[REQ_EXECUTE_BIT];
      decoded_user <= word[REQ_USER_BIT];
      decoded_page <= word_page;
      decoded_command <= word_command;
      decoded_root_hyp <= in_range;
      decoded_context_valid <= context_valid[word_thread];
      decoded_nested_ad <= context_nested_ad[word_thread];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_port <= 2'd0;
    end else if (take) begin
      last_port <= pick_port;
    end
  end

  // action of the decoded request
  assign is_translate = (decoded_command == COMMAND_TRANSLATE) && decoded_context_valid;
  assign is_no_context = (decoded_command == COMMAND_TRANSLATE) && !decoded_context_valid;
  assign is_invalidate = (decoded_command == COMMAND_INV_ADDRESS)
                         || (decoded_command == COMMAND_INV_THREAD)
                         || (decoded_command == COMMAND_INV_NESTED);
  assign is_reserved = decoded_command[2];

  // an invalidation waits for the last cache write of every walk; its acknowledgement waits in its slot
  // behind the port's earlier fills
  assign inv_ready = !slots_walking && !(|fill_write_pending);

  always_comb begin
    decoded_leaving = 1'b0;
    if (is_translate) begin
      decoded_leaving = new_ready[decoded_root_hyp];
    end else if (is_invalidate) begin
      decoded_leaving = inv_ready;
    end else if (is_reserved) begin
      decoded_leaving = 1'b1;
    end else if (is_no_context) begin
      decoded_leaving = 1'b1;
    end
  end

  assign new_valid[0] = decoded_valid && is_translate && !decoded_root_hyp;
  assign new_valid[1] = decoded_valid && is_translate && decoded_root_hyp;
  assign new_slot = decoded_slot;
  assign new_thread = decoded_thread;
  assign new_page = decoded_page;

  assign inv_set_valid = decoded_valid && inv_ready && (decoded_command == COMMAND_INV_ADDRESS);
  assign inv_page = decoded_page;
  assign inv_all_main = decoded_valid && inv_ready
                        && ((decoded_command == COMMAND_INV_THREAD) || (decoded_command == COMMAND_INV_NESTED));
  assign inv_all_nested = decoded_valid && inv_ready && (decoded_command == COMMAND_INV_NESTED);

  // new walk: a translation waits for its lookup, everything else completes at once
  always_comb begin
    new_walk = '0;
    new_walk.valid = decoded_valid && decoded_leaving;
    new_walk.slot = decoded_slot;
    new_walk.phase = PHASE_DONE;
    if (is_translate) begin
      new_walk.phase = PHASE_LOOKUP_WAIT;
    end
    new_walk.port = decoded_port;
    new_walk.thread = decoded_thread;
    new_walk.tag = decoded_tag;
    new_walk.access_write = decoded_write;
    new_walk.access_execute = decoded_execute;
    new_walk.access_user = decoded_user;
    new_walk.nested_ad = decoded_nested_ad;
    new_walk.page = decoded_page;
    new_walk.root_hyp = decoded_root_hyp;
    new_walk.ack = is_invalidate || is_reserved;
    if (is_no_context) begin
      new_walk.fault = FAULT_NO_CONTEXT;
    end else if (is_reserved) begin
      new_walk.fault = FAULT_BAD_COMMAND;
    end
  end

  assign drained = !decoded_valid && !slots_walking && !(|fill_write_pending);

  // registered free mask and per-port slot counts
  always_ff @(posedge clk) begin
    if (rst) begin
      free_mask <= '1;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (take && (free_slot == 5'(s))) begin
          free_mask[s] <= 1'b0;
        end else if (completion_grant.valid && (completion_grant.slot == 5'(s))) begin
          free_mask[s] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_done[p] = completion_grant.valid && (completion_port == 2'(p));
      case ({head_take[p], port_done[p]})
        2'b10: port_count_next[p] = port_count[p] + 5'd1;
        2'b01: port_count_next[p] = port_count[p] - 5'd1;
        default: port_count_next[p] = port_count[p];
      endcase
      port_empty_next[p] = !head_take[p] && ((port_count[p] == 5'd0) || ((port_count[p] == 5'd1) && port_done[p]));
    end
  end

  assign free_count_next = free_count - {4'd0, take} + {4'd0, completion_grant.valid};

  // a port takes a slot only while more slots are free than there are other ports holding none, so that
  // every port keeps one however many fill ports are stalled
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      others_empty[p] = 2'd0;
      for (int q = 0; q < NUM_PORTS; q++) begin
        if ((q != p) && port_empty_next[q]) begin
          others_empty[p] = others_empty[p] + 2'd1;
        end
      end
      slot_allowed_next[p] = (free_count_next > {3'd0, others_empty[p]});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_count <= '0;
      free_count <= 5'(NUM_SLOTS);
      slot_allowed <= '1;
    end else begin
      port_count <= port_count_next;
      free_count <= free_count_next;
      slot_allowed <= slot_allowed_next;
    end
  end

  // pending acknowledgement per port, from the command's decode to its completion
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_pending <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (head_take[p] && head_ack[p]) begin
          ack_pending[p] <= 1'b1;
        end else if (ack_completed[p]) begin
          ack_pending[p] <= 1'b0;
        end
      end
    end
  end

endmodule
