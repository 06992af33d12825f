module pmh_apb (
  input  logic        pclk,
  input  logic        rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [39:0] stage_guest_root,
  output logic [39:0] stage_hyp_root,
  output logic [39:0] stage_nested_root,
  output logic [44:0] stage_base,
  output logic [44:0] stage_limit,
  output logic [2:0]  stage_mode,
  output logic [3:0]  command_op,
  output logic [2:0]  command_index,
  output logic        command_request,
  input  logic        command_ack,
  input  logic        core_busy,
  input  logic        core_ready,
  input  logic [15:0] counter_value
);

  localparam logic [11:0] ADDR_GUEST_LO  = 12'h000;
  localparam logic [11:0] ADDR_GUEST_HI  = 12'h004;
  localparam logic [11:0] ADDR_HYP_LO    = 12'h008;
  localparam logic [11:0] ADDR_HYP_HI    = 12'h00C;
  localparam logic [11:0] ADDR_NESTED_LO = 12'h010;
  localparam logic [11:0] ADDR_NESTED_HI = 12'h014;
  localparam logic [11:0] ADDR_BASE_LO   = 12'h018;
  localparam logic [11:0] ADDR_BASE_HI   = 12'h01C;
  localparam logic [11:0] ADDR_LIMIT_LO  = 12'h020;
  localparam logic [11:0] ADDR_LIMIT_HI  = 12'h024;
  localparam logic [11:0] ADDR_MODE      = 12'h028;
  localparam logic [11:0] ADDR_COMMAND   = 12'h040;
  localparam logic [11:0] ADDR_STATUS    = 12'h044;
  localparam logic [11:0] ADDR_RESULT    = 12'h048;

  localparam logic [3:0] OP_LOAD_CONTEXT = 4'd1;
  localparam logic [3:0] OP_READ_COUNTER = 4'd2;
  localparam logic [3:0] OP_ARM_PARITY   = 4'd3;

  logic        access;
  logic        busy;
  logic        lost;
  logic [15:0] result;
  logic        staging_select;
  logic        command_select;
  logic        status_select;
  logic        result_select;
  logic [3:0]  write_op;
  logic [2:0]  write_index;
  logic        op_allowed;
  logic        error;
  logic        staging_write;
  logic        command_write;
  logic [31:0] read_data;

  assign access = apb_psel & apb_penable & ~rst;
  assign busy = command_request | command_ack | core_busy;

  // address decode
  always_comb begin
    staging_select = 1'b0;
    read_data = 32'd0;
    case (apb_paddr)
      ADDR_GUEST_LO: begin
        staging_select = 1'b1;
        read_data = stage_guest_root[31:0];
      end
      ADDR_GUEST_HI: begin
        staging_select = 1'b1;
        read_data = {24'd0, stage_guest_root[39:32]};
      end
      ADDR_HYP_LO: begin
        staging_select = 1'b1;
        read_data = stage_hyp_root[31:0];
      end
      ADDR_HYP_HI: begin
        staging_select = 1'b1;
        read_data = {24'd0, stage_hyp_root[39:32]};
      end
      ADDR_NESTED_LO: begin
        staging_select = 1'b1;
        read_data = stage_nested_root[31:0];
      end
      ADDR_NESTED_HI: begin
        staging_select = 1'b1;
        read_data = {24'd0, stage_nested_root[39:32]};
      end
      ADDR_BASE_LO: begin
        staging_select = 1'b1;
        read_data = stage_base[31:0];
      end
      ADDR_BASE_HI: begin
        staging_select = 1'b1;
        read_data = {19'd0, stage_base[44:32]};
      end
      ADDR_LIMIT_LO: begin
        staging_select = 1'b1;
        read_data = stage_limit[31:0];
      end
      ADDR_LIMIT_HI: begin
        staging_select = 1'b1;
        read_data = {19'd0, stage_limit[44:32]};
      end
      ADDR_MODE: begin
        staging_select = 1'b1;
        read_data = {29'd0, stage_mode};
      end
      ADDR_STATUS: begin
        read_data = {29'd0, lost, core_ready, busy};
      end
      ADDR_RESULT: begin
        read_data = {16'd0, result};
      end
      default: begin
        read_data = 32'd0;
      end
    endcase
  end

  assign command_select = apb_paddr == ADDR_COMMAND;
  assign status_select = apb_paddr == ADDR_STATUS;
  assign result_select = apb_paddr == ADDR_RESULT;

  // command checks
  assign write_op = apb_pwdata[3:0];
  assign write_index = apb_pwdata[6:4];

  always_comb begin
    case (write_op)
      OP_LOAD_CONTEXT: op_allowed = 1'b1;
      OP_READ_COUNTER: op_allowed = write_index <= 3'd3;
      OP_ARM_PARITY: op_allowed = write_index <= 3'd2;
      default: op_allowed = 1'b0;
    endcase
  end

  // slave error
  always_comb begin
    if (apb_pwrite) begin
      if (staging_select) begin
        error = busy;
      end else if (command_select) begin
        error = busy | ~core_ready | ~op_allowed;
      end else begin
        error = 1'b1;
      end
    end else begin
      error = ~(staging_select | status_select | result_select);
    end
  end

  assign staging_write = access & apb_pwrite & staging_select & ~error;
  assign command_write = access & apb_pwrite & command_select & ~error;

  assign apb_pready = ~rst;
  assign apb_pslverr = access & error;
  assign apb_prdata = error ? 32'd0 : read_data;

  // staging registers, no reset
  always_ff @(posedge pclk) begin
    if (staging_write) begin
      case (apb_paddr)
        ADDR_GUEST_LO: stage_guest_root[31:0] <= apb_pwdata;
        ADDR_GUEST_HI: stage_guest_root[39:32] <= apb_pwdata[7:0];
        ADDR_HYP_LO: stage_hyp_root[31:0] <= apb_pwdata;
        ADDR_HYP_HI: stage_hyp_root[39:32] <= apb_pwdata[7:0];
        ADDR_NESTED_LO: stage_nested_root[31:0] <= apb_pwdata;
        ADDR_NESTED_HI: stage_nested_root[39:32] <= apb_pwdata[7:0];
        ADDR_BASE_LO: stage_base[31:0] <= apb_pwdata;
        ADDR_BASE_HI: stage_base[44:32] <= apb_pwdata[12:0];
        ADDR_LIMIT_LO: stage_limit[31:0] <= apb_pwdata;
        ADDR_LIMIT_HI: stage_limit[44:32] <= apb_pwdata[12:0];
        ADDR_MODE: stage_mode <= apb_pwdata[2:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (command_write) begin
      command_op <= write_op;
      command_index <= write_index;
    end
  end

  // four-phase request
  always_ff @(posedge pclk) begin
    if (rst) begin
      command_request <= 1'b0;
    end else if (command_write) begin
      command_request <= 1'b1;
    end else if (command_ack || !core_ready) begin
      command_request <= 1'b0;
    end
  end

  // a core reset under a held request ends the transfer and is reported
  always_ff @(posedge pclk) begin
    if (rst) begin
      lost <= 1'b0;
    end else if (command_write) begin
      lost <= 1'b0;
    end else if (command_request && !command_ack && !core_ready) begin
      lost <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      result <= 16'd0;
    end else if (command_request && command_ack && command_op == OP_READ_COUNTER) begin
      result <= counter_value;
    end
  end

endmodule
