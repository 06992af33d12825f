module pmh_context
  import pmh_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // command handshake, core side
  input  logic                                command_request,
  output logic                                command_ack,
  output logic                                command_busy,
  output logic                                core_armed,
  input  logic [3:0]                          command_op,
  input  logic [2:0]                          command_index,
  output logic [15:0]                         counter_hold,

  // staging registers
  input  logic [39:0]                         stage_guest_root,
  input  logic [39:0]                         stage_hyp_root,
  input  logic [39:0]                         stage_nested_root,
  input  logic [44:0]                         stage_base,
  input  logic [44:0]                         stage_limit,
  input  logic [2:0]                          stage_mode,

  // context load
  output logic                                drain_request,
  input  logic                                drained,
  output logic                                load_strobe,
  output logic [2:0]                          load_thread,
  output logic [44:0]                         load_base,
  output logic [44:0]                         load_limit,
  output logic                                clear_all,
  output logic [NUM_CACHES-1:0]               parity_flip,

  // error events
  input  logic [NUM_CACHES-1:0]               parity_error,
  input  logic                                memory_error,

  // thread contexts
  output logic [NUM_THREADS-1:0]              context_valid,
  output logic [NUM_THREADS-1:0]              context_hyp_enable,
  output logic [NUM_THREADS-1:0]              context_nested_ad,
  output logic [NUM_THREADS-1:0][39:0]        guest_root,
  output logic [NUM_THREADS-1:0][39:0]        hyp_root,
  output logic [NUM_THREADS-1:0][39:0]        nested_root
);

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_DRAIN,
    COMMAND_ACK
  } command_state_t;

  command_state_t                      state;
  logic                                request_seen;
  logic                                request_edge;
  logic [NUM_THREADS-1:0]              context_clock;
  logic [NUM_THREADS-1:0]              context_write;
  logic [3:0][COUNTER_BITS-1:0]        counter;
  logic [3:0]                          counter_event;
  logic [2:0]                          held_index;
  logic                                held_clock;
  logic [39:0]                         held_guest_root;
  logic [39:0]                         held_hyp_root;
  logic [39:0]                         held_nested_root;
  logic [2:0]                          held_mode;

  // request edge, taken only after the request was seen low since reset
  always_ff @(posedge clk) begin
    if (rst) begin
      core_armed <= 1'b0;
      request_seen <= 1'b1;
    end else begin
      core_armed <= core_armed || !command_request;
      request_seen <= command_request;
    end
  end

  assign request_edge = core_armed && command_request && !request_seen && (state == COMMAND_IDLE);

  // the command and its staging data are copied when the edge is taken, so an APB reset that lets software
  // rewrite staging cannot reach a load still waiting for the drain
  always_ff @(posedge clk) begin
    if (request_edge) begin
      held_index <= command_index;
    end
  end

  pmh_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (request_edge && (command_op == OP_LOAD_CONTEXT)),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_guest_root <= stage_guest_root;
    held_hyp_root <= stage_hyp_root;
    held_nested_root <= stage_nested_root;
    held_mode <= stage_mode;
    load_base <= stage_base;
    load_limit <= stage_limit;
  end

  // the acknowledge rises when the work is done, so the APB side holds its request until then and sees
  // core ready fall if a core reset cuts the command
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= COMMAND_IDLE;
    end else begin
      case (state)
        COMMAND_IDLE: begin
          if (request_edge && (command_op == OP_LOAD_CONTEXT)) begin
            state <= COMMAND_DRAIN;
          end else if (request_edge) begin
            state <= COMMAND_ACK;
          end
        end
        COMMAND_DRAIN: begin
          if (drained) begin
            state <= COMMAND_ACK;
          end
        end
        default: begin
          if (!command_request) begin
            state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_ack <= 1'b0;
    end else begin
      command_ack <= (state == COMMAND_ACK) && command_request;
    end
  end

  // busy from the edge taken to the return to idle, so that the APB side refuses staging writes and
  // commands while a load taken before an APB reset is still draining
  always_ff @(posedge clk) begin
    if (rst) begin
      command_busy <= 1'b0;
    end else begin
      command_busy <= request_edge || (state != COMMAND_IDLE);
    end
  end

  assign drain_request = (state == COMMAND_DRAIN);
  assign load_strobe = (state == COMMAND_DRAIN) && drained;
  assign load_thread = held_index;

  // cache clear in the cycle after the load
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_all <= 1'b0;
    end else begin
      clear_all <= load_strobe;
    end
  end

  // parity flip pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_flip <= '0;
    end else begin
      for (int c = 0; c < NUM_CACHES; c++) begin
        parity_flip[c] <= request_edge && (command_op == OP_PARITY_FLIP) && (command_index == 3'(c));
      end
    end
  end

  // thread contexts
  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_thread
    assign context_write[t] = load_strobe && (held_index == 3'(t));

    pmh_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (context_write[t] || rst),
      .test_enable (scan_en),
      .gated_clk   (context_clock[t])
    );

    logic        valid;
    logic        hyp_enable;
    logic        nested_ad;
    logic [39:0] guest;
    logic [39:0] hyp;
    logic [39:0] nested;

    always_ff @(posedge context_clock[t]) begin
      if (rst) begin
        valid <= 1'b0;
        hyp_enable <= 1'b0;
        nested_ad <= 1'b0;
      end else begin
        valid <= held_mode[0];
        hyp_enable <= held_mode[1];
        nested_ad <= held_mode[2];
      end
    end

    always_ff @(posedge context_clock[t]) begin
      if (!rst) begin
        guest <= held_guest_root;
        hyp <= held_hyp_root;
        nested <= held_nested_root;
      end
    end

    assign context_valid[t] = valid;
    assign context_hyp_enable[t] = hyp_enable;
    assign context_nested_ad[t] = nested_ad;
    assign guest_root[t] = guest;
    assign hyp_root[t] = hyp;
    assign nested_root[t] = nested;
  end

  // error counters, 16 bits, saturating
  assign counter_event = {memory_error, parity_error};

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (counter_event[i] && !(&counter[i])) begin
          counter[i] <= counter[i] + 16'd1;
        end
      end
    end
  end

  // counter holding register, valid from the acknowledge until the next command
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_hold <= '0;
    end else if (request_edge && (command_op == OP_READ_COUNTER)) begin
      counter_hold <= command_index[2] ? 16'd0 : counter[command_index[1:0]];
    end
  end

endmodule
