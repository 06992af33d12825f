module pmh
  import pmh_pkg::*;
#(
  parameter int NUM_SLOTS = 16
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out,

  input  logic        tlb0_req_valid,
  output logic        tlb0_req_ready,
  input  logic [95:0] tlb0_req_data,
  input  logic        tlb1_req_valid,
  output logic        tlb1_req_ready,
  input  logic [95:0] tlb1_req_data,
  input  logic        tlb2_req_valid,
  output logic        tlb2_req_ready,
  input  logic [95:0] tlb2_req_data,
  input  logic        tlb3_req_valid,
  output logic        tlb3_req_ready,
  input  logic [95:0] tlb3_req_data,

  output logic        tlb0_fill_valid,
  input  logic        tlb0_fill_ready,
  output logic [95:0] tlb0_fill_data,
  output logic        tlb1_fill_valid,
  input  logic        tlb1_fill_ready,
  output logic [95:0] tlb1_fill_data,
  output logic        tlb2_fill_valid,
  input  logic        tlb2_fill_ready,
  output logic [95:0] tlb2_fill_data,
  output logic        tlb3_fill_valid,
  input  logic        tlb3_fill_ready,
  output logic [95:0] tlb3_fill_data,

  output logic        mem_req_valid,
  output logic [63:0] mem_req_data,
  input  logic        mem_req_credit,
  output logic        mem_port_ready,
  input  logic        mem_rsp_valid,
  input  logic [63:0] mem_rsp_data,
  input  logic [4:0]  mem_rsp_tag,
  input  logic        mem_rsp_error,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // resets
  logic                                 core_rst_n_sync;
  logic                                 apb_rst_n_sync;
  logic                                 core_rst;
  logic                                 apb_rst;

  // request and fill ports
  logic [NUM_PORTS-1:0]                 req_valid;
  logic [NUM_PORTS-1:0][95:0]           req_data;
  logic [NUM_PORTS-1:0]                 req_ready_flop;
  logic [NUM_PORTS-1:0]                 head_valid;
  logic [NUM_PORTS-1:0][95:0]           head_data;
  logic [NUM_PORTS-1:0]                 head_take;
  logic [NUM_PORTS-1:0]                 fill_ready;
  logic [NUM_PORTS-1:0]                 fill_valid_flop;
  logic [NUM_PORTS-1:0][95:0]           fill_data;
  logic [NUM_PORTS-1:0]                 push_valid;
  logic [95:0]                          push_data;
  logic [NUM_PORTS-1:0]                 pop_taken;

  // contexts and the command handshake
  logic [39:0]                          stage_guest_root;
  logic [39:0]                          stage_hyp_root;
  logic [39:0]                          stage_nested_root;
  logic [44:0]                          stage_base;
  logic [44:0]                          stage_limit;
  logic [2:0]                           stage_mode;
  logic [3:0]                           command_op;
  logic [2:0]                           command_index;
  logic                                 command_request;
  logic                                 command_request_sync;
  logic                                 command_ack;
  logic                                 command_ack_sync;
  logic                                 command_busy;
  logic                                 command_busy_sync;
  logic                                 core_armed;
  logic                                 core_ready_sync;
  logic [15:0]                          counter_hold;
  logic                                 apb_pready_flop;
  logic                                 drain_request;
  logic                                 drained;
  logic                                 load_strobe;
  logic [2:0]                           load_thread;
  logic [44:0]                          load_base;
  logic [44:0]                          load_limit;
  logic                                 clear_all;
  logic [NUM_CACHES-1:0]                parity_flip;
  logic [NUM_CACHES-1:0]                parity_error;
  logic                                 memory_error;
  logic [NUM_THREADS-1:0]               context_valid;
  logic [NUM_THREADS-1:0]               context_hyp_enable;
  logic [NUM_THREADS-1:0]               context_nested_ad;
  logic [NUM_THREADS-1:0][39:0]         guest_root;
  logic [NUM_THREADS-1:0][39:0]         hyp_root;
  logic [NUM_THREADS-1:0][39:0]         nested_root;

  // decode
  logic [1:0]                           new_valid;
  logic [4:0]                           new_slot;
  logic [2:0]                           new_thread;
  logic [44:0]                          new_page;
  logic [1:0]                           new_ready;
  new_walk_t                            new_walk;
  logic                                 inv_set_valid;
  logic [44:0]                          inv_page;
  logic                                 inv_all_main;
  logic                                 inv_all_nested;

  // slots and scheduler
  slot_t [NUM_SLOTS-1:0]                slots;
  logic                                 slots_walking;
  logic [NUM_SLOTS-1:0]                 completion_held;
  logic [NUM_PORTS-1:0]                 ack_completed;
  grant_t                               completion_grant;
  logic [NUM_SLOTS-1:0]                 redirect_hits;
  logic [NUM_SLOTS-1:0]                 nested_lookup_hits;
  logic [NUM_CACHES-1:0][NUM_SLOTS-1:0] fill_hits;
  logic [NUM_SLOTS-1:0]                 read_hits;
  logic [NUM_SLOTS-1:0]                 completion_hits;
  logic                                 completion_direct;
  logic [1:0]                           completion_port;
  logic                                 check_lookup_taken;
  logic [NUM_CACHES-1:0]                fill_write_pending;
  logic [NUM_CACHES-1:0]                fill_pending;

  logic                                 redirect_valid;
  logic [4:0]                           redirect_slot;
  logic [2:0]                           redirect_thread;
  logic [44:0]                          redirect_page;
  logic                                 redirect_ready;
  logic                                 nested_valid;
  logic [4:0]                           nested_slot;
  logic [2:0]                           nested_thread;
  logic [44:0]                          nested_page;
  logic                                 nested_write;
  logic                                 nested_ready;

  logic [NUM_CACHES-1:0]                fill_valid;
  logic [NUM_CACHES-1:0]                fill_level;
  logic [NUM_CACHES-1:0][2:0]           fill_thread;
  logic [NUM_CACHES-1:0][44:0]          fill_page;
  logic [NUM_CACHES-1:0][39:0]          fill_pointer;
  logic [NUM_CACHES-1:0]                fill_writable;
  logic [NUM_CACHES-1:0]                fill_user;
  logic [NUM_CACHES-1:0]                fill_xd;
  logic [NUM_CACHES-1:0]                fill_large;
  logic [NUM_CACHES-1:0]                fill_dirty;
  logic [NUM_CACHES-1:0]                fill_accepted;

  // caches
  lookup_result_t [NUM_CACHES-1:0]      results;
  logic [NUM_CACHES-1:0]                cache_redirect_valid;
  logic [NUM_CACHES-1:0]                cache_redirect_ready;
  logic [NUM_CACHES-1:0]                cache_new_valid;
  logic [NUM_CACHES-1:0]                cache_new_ready;
  logic [NUM_CACHES-1:0][4:0]           cache_new_slot;
  logic [NUM_CACHES-1:0][2:0]           cache_new_thread;
  logic [NUM_CACHES-1:0][44:0]          cache_new_page;
  logic [NUM_CACHES-1:0]                cache_new_write;
  logic [NUM_CACHES-1:0]                cache_walk_valid;
  logic [NUM_CACHES-1:0]                cache_walk_ready;
  logic [NUM_CACHES-1:0]                cache_walk_write;
  logic [NUM_CACHES-1:0]                cache_inv_set;
  logic [NUM_CACHES-1:0]                cache_inv_all;

  // memory port
  logic                                 mem_req_valid_flop;
  logic                                 direct_valid;
  logic [1:0]                           direct_source;
  logic [63:0]                          direct_word;
  logic                                 direct_taken;
  logic                                 scheduled_valid;
  logic [63:0]                          scheduled_word;
  logic                                 scheduled_ready;
  logic                                 response_valid;
  logic [63:0]                          response_data;
  logic [4:0]                           response_tag;
  logic [NUM_SLOTS-1:0]                 response_select;
  logic                                 response_error;
  check_result_t                        check;

  // reset synchronizers
  pmh_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  pmh_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n_sync)
  );

  assign core_rst = !core_rst_n_sync;
  assign apb_rst = !apb_rst_n_sync;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // request ports
  assign req_valid = {tlb3_req_valid, tlb2_req_valid, tlb1_req_valid, tlb0_req_valid};
  assign req_data = {tlb3_req_data, tlb2_req_data, tlb1_req_data, tlb0_req_data};

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_req_port
    pmh_req_port u_req_port (
      .clk        (clk),
      .rst        (core_rst),
      .req_valid  (req_valid[p]),
      .req_ready  (req_ready_flop[p]),
      .req_data   (req_data[p]),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .head_take  (head_take[p])
    );
  end

  assign tlb0_req_ready = req_ready_flop[0] && core_rst_n_sync;
  assign tlb1_req_ready = req_ready_flop[1] && core_rst_n_sync;
  assign tlb2_req_ready = req_ready_flop[2] && core_rst_n_sync;
  assign tlb3_req_ready = req_ready_flop[3] && core_rst_n_sync;

  // fill ports
  assign fill_ready = {tlb3_fill_ready, tlb2_fill_ready, tlb1_fill_ready, tlb0_fill_ready};

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_fill_port
    pmh_fill_port u_fill_port (
      .clk        (clk),
      .rst        (core_rst),
      .push_valid (push_valid[p]),
      .push_data  (push_data),
      .pop_taken  (pop_taken[p]),
      .fill_valid (fill_valid_flop[p]),
      .fill_ready (fill_ready[p]),
      .fill_data  (fill_data[p])
    );
  end

  assign tlb0_fill_valid = fill_valid_flop[0] && core_rst_n_sync;
  assign tlb1_fill_valid = fill_valid_flop[1] && core_rst_n_sync;
  assign tlb2_fill_valid = fill_valid_flop[2] && core_rst_n_sync;
  assign tlb3_fill_valid = fill_valid_flop[3] && core_rst_n_sync;
  assign tlb0_fill_data = fill_data[0];
  assign tlb1_fill_data = fill_data[1];
  assign tlb2_fill_data = fill_data[2];
  assign tlb3_fill_data = fill_data[3];

  // APB slave and the command crossing
  pmh_apb u_apb (
    .pclk              (pclk),
    .rst               (apb_rst),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready_flop),
    .apb_pslverr       (apb_pslverr),
    .stage_guest_root  (stage_guest_root),
    .stage_hyp_root    (stage_hyp_root),
    .stage_nested_root (stage_nested_root),
    .stage_base        (stage_base),
    .stage_limit       (stage_limit),
    .stage_mode        (stage_mode),
    .command_op        (command_op),
    .command_index     (command_index),
    .command_request   (command_request),
    .command_ack       (command_ack_sync),
    .core_busy         (command_busy_sync),
    .core_ready        (core_ready_sync),
    .counter_value     (counter_hold)
  );

  assign apb_pready = apb_pready_flop && apb_rst_n_sync;

  pmh_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk (clk),
    .rst (core_rst),
    .d   (command_request),
    .q   (command_request_sync)
  );

  // the acknowledge synchronizer resets to busy
  pmh_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (pclk),
    .rst (apb_rst),
    .d   (command_ack),
    .q   (command_ack_sync)
  );

  pmh_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk (pclk),
    .rst (apb_rst),
    .d   (command_busy),
    .q   (command_busy_sync)
  );

  pmh_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk (pclk),
    .rst (apb_rst),
    .d   (core_armed),
    .q   (core_ready_sync)
  );

  // thread contexts
  pmh_context u_context (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .command_request    (command_request_sync),
    .command_ack        (command_ack),
    .command_busy       (command_busy),
    .core_armed         (core_armed),
    .command_op         (command_op),
    .command_index      (command_index),
    .counter_hold       (counter_hold),
    .stage_guest_root   (stage_guest_root),
    .stage_hyp_root     (stage_hyp_root),
    .stage_nested_root  (stage_nested_root),
    .stage_base         (stage_base),
    .stage_limit        (stage_limit),
    .stage_mode         (stage_mode),
    .drain_request      (drain_request),
    .drained            (drained),
    .load_strobe        (load_strobe),
    .load_thread        (load_thread),
    .load_base          (load_base),
    .load_limit         (load_limit),
    .clear_all          (clear_all),
    .parity_flip        (parity_flip),
    .parity_error       (parity_error),
    .memory_error       (memory_error),
    .context_valid      (context_valid),
    .context_hyp_enable (context_hyp_enable),
    .context_nested_ad  (context_nested_ad),
    .guest_root         (guest_root),
    .hyp_root           (hyp_root),
    .nested_root        (nested_root)
  );

  // request decode
  pmh_req_decode #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_req_decode (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_take          (head_take),
    .context_valid      (context_valid),
    .context_hyp_enable (context_hyp_enable),
    .context_nested_ad  (context_nested_ad),
    .range_load         (load_strobe),
    .range_thread       (load_thread),
    .load_base          (load_base),
    .load_limit         (load_limit),
    .context_drain      (drain_request),
    .drained            (drained),
    .slots_walking      (slots_walking),
    .fill_write_pending (fill_write_pending | fill_pending),
    .completion_grant   (completion_grant),
    .completion_port    (completion_port),
    .ack_completed      (ack_completed),
    .new_valid          (new_valid),
    .new_slot           (new_slot),
    .new_thread         (new_thread),
    .new_page           (new_page),
    .new_ready          (new_ready),
    .new_walk           (new_walk),
    .inv_set_valid      (inv_set_valid),
    .inv_page           (inv_page),
    .inv_all_main       (inv_all_main),
    .inv_all_nested     (inv_all_nested)
  );

  // walk slots
  pmh_walk_slots #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_walk_slots (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .new_walk            (new_walk),
    .results             (results),
    .direct_taken        (direct_taken),
    .direct_source       (direct_source),
    .check               (check),
    .redirect_hits       (redirect_hits),
    .nested_lookup_hits  (nested_lookup_hits),
    .fill_hits           (fill_hits),
    .read_hits           (read_hits),
    .completion_hits     (completion_hits),
    .completion_direct   (completion_direct),
    .check_lookup_taken  (check_lookup_taken),
    .guest_root          (guest_root),
    .hyp_root            (hyp_root),
    .nested_root         (nested_root),
    .slots               (slots),
    .slots_walking       (slots_walking),
    .completion_held     (completion_held),
    .ack_completed       (ack_completed)
  );

  // scheduler
  pmh_scheduler #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_scheduler (
    .clk                 (clk),
    .rst                 (core_rst),
    .slots               (slots),
    .redirect_valid      (redirect_valid),
    .redirect_slot       (redirect_slot),
    .redirect_thread     (redirect_thread),
    .redirect_page       (redirect_page),
    .redirect_ready      (redirect_ready),
    .nested_valid        (nested_valid),
    .nested_slot         (nested_slot),
    .nested_thread       (nested_thread),
    .nested_page         (nested_page),
    .nested_write        (nested_write),
    .nested_ready        (nested_ready),
    .fill_valid          (fill_valid),
    .fill_level          (fill_level),
    .fill_thread         (fill_thread),
    .fill_page           (fill_page),
    .fill_pointer        (fill_pointer),
    .fill_writable       (fill_writable),
    .fill_user           (fill_user),
    .fill_xd             (fill_xd),
    .fill_large          (fill_large),
    .fill_dirty          (fill_dirty),
    .fill_ready          (fill_accepted),
    .results             (results),
    .direct_valid        (direct_valid),
    .direct_source       (direct_source),
    .direct_word         (direct_word),
    .scheduled_valid     (scheduled_valid),
    .scheduled_word      (scheduled_word),
    .scheduled_ready     (scheduled_ready),
    .pop_taken           (pop_taken),
    .completion_held     (completion_held),
    .completion_grant    (completion_grant),
    .completion_direct   (completion_direct),
    .completion_port     (completion_port),
    .push_valid          (push_valid),
    .push_data           (push_data),
    .redirect_hits       (redirect_hits),
    .nested_lookup_hits  (nested_lookup_hits),
    .fill_hits           (fill_hits),
    .read_hits           (read_hits),
    .completion_hits     (completion_hits)
  );

  // cache port connections: redirect only at the guest cache; new lookups from decode at guest and
  // hypervisor, and from the check register at the nested cache; walk lookups only at the nested cache
  assign cache_redirect_valid = {1'b0, 1'b0, redirect_valid};
  assign redirect_ready = cache_redirect_ready[KIND_GUEST];
  assign cache_new_valid = {check.valid && check.nested_request, new_valid};
  assign new_ready = cache_new_ready[1:0];
  assign check_lookup_taken = check.valid && check.nested_request && cache_new_ready[KIND_NESTED];
  assign cache_walk_valid = {nested_valid, 1'b0, 1'b0};
  assign cache_walk_write = {nested_write, 1'b0, 1'b0};
  assign nested_ready = cache_walk_ready[KIND_NESTED];
  assign cache_new_slot = {check.slot, new_slot, new_slot};
  assign cache_new_thread = {check.thread, new_thread, new_thread};
  assign cache_new_page = {{5'd0, check.gpa}, new_page, new_page};
  assign cache_new_write = {check.write, 1'b0, 1'b0};
  assign cache_inv_set = {1'b0, inv_set_valid, inv_set_valid};
  assign cache_inv_all = {inv_all_nested || clear_all, inv_all_main || clear_all, inv_all_main || clear_all};

  for (genvar k = 0; k < NUM_CACHES; k++) begin : g_cache
    // verilator lint_off PINCONNECTEMPTY
    pmh_psc #(
      .KIND (k)
    ) u_psc (
      .clk                   (clk),
      .rst                   (core_rst),
      .redirect_valid        (cache_redirect_valid[k]),
      .redirect_slot         (redirect_slot),
      .redirect_thread       (redirect_thread),
      .redirect_page         (redirect_page),
      .redirect_write        (1'b0),
      .redirect_ready        (cache_redirect_ready[k]),
      .new_valid             (cache_new_valid[k]),
      .new_slot              (cache_new_slot[k]),
      .new_thread            (cache_new_thread[k]),
      .new_page              (cache_new_page[k]),
      .new_write             (cache_new_write[k]),
      .new_ready             (cache_new_ready[k]),
      .walk_valid            (cache_walk_valid[k]),
      .walk_slot             (nested_slot),
      .walk_thread           (nested_thread),
      .walk_page             (nested_page),
      .walk_write            (cache_walk_write[k]),
      .walk_ready            (cache_walk_ready[k]),
      .fill_valid            (fill_valid[k]),
      .fill_level            (fill_level[k]),
      .fill_thread           (fill_thread[k]),
      .fill_page             (fill_page[k]),
      .fill_pointer          (fill_pointer[k]),
      .fill_writable         (fill_writable[k]),
      .fill_user             (fill_user[k]),
      .fill_xd               (fill_xd[k]),
      .fill_large            (fill_large[k]),
      .fill_dirty            (fill_dirty[k]),
      .fill_ready            (fill_accepted[k]),
      .inv_set_valid         (cache_inv_set[k]),
      .inv_page              (inv_page),
      .inv_all               (cache_inv_all[k]),
      .parity_flip           (parity_flip[k]),
      .result_valid          (results[k].valid),
      .result_slot           (results[k].slot),
      .result_dir_hit        (results[k].dir_hit),
      .result_dir_pointer    (results[k].dir_pointer),
      .result_dir_writable   (results[k].dir_writable),
      .result_dir_user       (results[k].dir_user),
      .result_dir_xd         (results[k].dir_xd),
      .result_dir_large      (results[k].dir_large),
      .result_dir_dirty      (results[k].dir_dirty),
      .result_upper_hit      (results[k].upper_hit),
      .result_upper_pointer  (results[k].upper_pointer),
      .result_upper_writable (results[k].upper_writable),
      .result_upper_user     (results[k].upper_user),
      .result_upper_xd       (results[k].upper_xd),
      .parity_error          (parity_error[k]),
      .fill_done             (fill_write_pending[k]),
      .fill_pending          (fill_pending[k])
    );
    // verilator lint_on PINCONNECTEMPTY
  end

  // memory port and entry checker
  pmh_mem_port #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_mem_port (
    .clk             (clk),
    .rst             (core_rst),
    .mem_req_valid   (mem_req_valid_flop),
    .mem_req_data    (mem_req_data),
    .mem_req_credit  (mem_req_credit),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_data    (mem_rsp_data),
    .mem_rsp_tag     (mem_rsp_tag),
    .mem_rsp_error   (mem_rsp_error),
    .direct_valid    (direct_valid),
    .direct_word     (direct_word),
    .direct_taken    (direct_taken),
    .scheduled_valid (scheduled_valid),
    .scheduled_word  (scheduled_word),
    .scheduled_ready (scheduled_ready),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_tag    (response_tag),
    .response_select (response_select),
    .response_error  (response_error),
    .memory_error    (memory_error)
  );

  assign mem_req_valid = mem_req_valid_flop && core_rst_n_sync;
  assign mem_port_ready = core_rst_n_sync;

  pmh_entry_check #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_entry_check (
    .clk             (clk),
    .rst             (core_rst),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_tag    (response_tag),
    .response_select (response_select),
    .response_error  (response_error),
    .slots           (slots),
    .check           (check)
  );

endmodule
