// Configuration unit, core side
//
// We hold the configuration registers and answer one request at a time. When the synchronized
// request rises we copy its fields, execute it in the next cycle and raise the acknowledge with
// the status and read data, which stay unchanged until the request has fallen. After a reset we
// wait a fixed hold-off before we report ready. A request that was already up when the reset
// began and stayed up through it is acknowledged with status RESET and has no effect.
module iqc_config_core
  import iqc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // handshake with the management side
  input  logic         request,
  input  logic         mgmt_reset,
  input  logic [1:0]   request_opcode,
  input  logic [15:0]  request_address,
  input  logic [15:0]  request_data,
  output logic         acknowledge,
  output logic [1:0]   response_status,
  output logic [31:0]  response_data,
  output logic         core_ready,

  // commands and settings
  output logic         trigger_cmd,
  output logic         restore_cmd,
  output logic [2:0]   cfg_control,
  output logic [7:0]   cfg_step,
  output logic [15:0]  cfg_capture,

  // status and readback
  input  logic [2:0]   state,
  input  logic         trigger_pending,
  input  logic         restore_pending,
  input  logic         restore_failed,
  input  logic [7:0]   dropped,
  input  logic         tag_valid,
  input  logic [11:0]  last_tag,
  input  logic [31:0]  windows,
  input  logic [31:0]  errpow_id,
  input  logic [31:0]  errpow_pc,
  input  logic [6:0]   used,
  input  logic [239:0] model_tap,
  input  logic [239:0] precomp_tap
);

  localparam logic [31:0] BLOCK_ID = 32'h4951_4301;

  localparam logic [1:0] OPCODE_WRITE = 2'd0;
  localparam logic [1:0] OPCODE_READ = 2'd1;
  localparam logic [1:0] OPCODE_COMMAND = 2'd2;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_RESET = 2'd2;

  localparam logic [15:0] ADDRESS_ID = 16'h000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h001;
  localparam logic [15:0] ADDRESS_STEP = 16'h002;
  localparam logic [15:0] ADDRESS_CAPTURE = 16'h003;
  localparam logic [15:0] ADDRESS_STATUS = 16'h004;
  localparam logic [15:0] ADDRESS_WINDOWS = 16'h005;
  localparam logic [15:0] ADDRESS_ERRPOW_ID = 16'h006;
  localparam logic [15:0] ADDRESS_ERRPOW_PC = 16'h007;
  localparam logic [15:0] ADDRESS_USED = 16'h008;
  localparam logic [15:0] ADDRESS_MODEL_TAP = 16'h010;
  localparam logic [15:0] ADDRESS_PRECOMP_TAP = 16'h030;

  localparam logic [15:0] COMMAND_TRIGGER = 16'h0001;
  localparam logic [15:0] COMMAND_RESTORE = 16'h0002;

  // the hold-off outlasts the management side's view of an acknowledge from before the reset
  localparam int HOLDOFF_BITS = 5;

  logic                    ready_q;
  logic [HOLDOFF_BITS-1:0] holdoff_q;
  logic                    stale_q;
  logic                    in_reset_q;
  logic                    busy_q;
  logic                    acknowledge_q;
  logic                    request_seen;
  logic                    take_request;
  logic                    stale_answer;

  // request copy and response
  logic [1:0]   opcode_q;
  logic [15:0]  address_q;
  logic [3:0]   data_low_q;
  logic [3:0]   data_middle_q;
  logic [7:0]   data_high_q;
  logic [1:0]   status_q;
  logic [31:0]  read_data_q;

  // registers
  logic [2:0]   control_q;
  logic [3:0]   mu_id_q;
  logic [3:0]   mu_pc_q;
  logic [3:0]   grid_phase_q;
  logic [3:0]   lb_skip_q;
  logic [7:0]   lb_timeout_q;
  logic         trigger_q;
  logic         restore_q;

  // decode
  logic         model_hit;
  logic         precomp_hit;
  logic [4:0]   model_index;
  logic [4:0]   precomp_index;
  logic [11:0]  model_value;
  logic [11:0]  precomp_value;
  logic         read_hit;
  logic [31:0]  read_value;
  logic         writable;
  logic         command_hit;
  logic [1:0]   execute_status;

  // A request seen while the management side is in reset is left alone: its
  // request level is about to fall.
  assign request_seen = request && !mgmt_reset;
  assign take_request = ready_q && request_seen && !busy_q && !acknowledge_q;
  assign stale_answer = take_request && stale_q;

  // register and tap decode
  assign model_hit = (address_q >= ADDRESS_MODEL_TAP) && (address_q < ADDRESS_MODEL_TAP + 16'(TAPS));
  assign precomp_hit = (address_q >= ADDRESS_PRECOMP_TAP) && (address_q < ADDRESS_PRECOMP_TAP + 16'(TAPS));
  assign model_index = 5'(address_q - ADDRESS_MODEL_TAP);
  assign precomp_index = 5'(address_q - ADDRESS_PRECOMP_TAP);

  always_comb begin
    model_value = '0;
    precomp_value = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (model_index == 5'(t)) begin
        model_value = model_tap[TAP_WIDTH*t +: TAP_WIDTH];
      end
      if (precomp_index == 5'(t)) begin
        precomp_value = precomp_tap[TAP_WIDTH*t +: TAP_WIDTH];
      end
    end
  end

  always_comb begin
    read_hit = 1'b1;
    read_value = '0;
    case (address_q)
      ADDRESS_ID: begin
        read_value = BLOCK_ID;
      end

      ADDRESS_CONTROL: begin
        read_value = {29'd0, control_q};
      end

      ADDRESS_STEP: begin
        read_value = {20'd0, mu_pc_q, 4'd0, mu_id_q};
      end

      ADDRESS_CAPTURE: begin
        read_value = {8'd0, lb_timeout_q, 4'd0, lb_skip_q, 4'd0, grid_phase_q};
      end

      ADDRESS_STATUS: begin
        read_value = {4'd0, last_tag, dropped, 1'b0, tag_valid, restore_failed, restore_pending, trigger_pending, state};
      end

      ADDRESS_WINDOWS: begin
        read_value = windows;
      end

      ADDRESS_ERRPOW_ID: begin
        read_value = errpow_id;
      end

      ADDRESS_ERRPOW_PC: begin
        read_value = errpow_pc;
      end

      ADDRESS_USED: begin
        read_value = {25'd0, used};
      end

      default: begin
        if (model_hit) begin
          read_value = {{(32 - TAP_WIDTH){model_value[TAP_WIDTH-1]}}, model_value};
        end else if (precomp_hit) begin
          read_value = {{(32 - TAP_WIDTH){precomp_value[TAP_WIDTH-1]}}, precomp_value};
        end else begin
          read_hit = 1'b0;
        end
      end
    endcase
  end

  assign writable = (address_q == ADDRESS_CONTROL) || (address_q == ADDRESS_STEP) || (address_q == ADDRESS_CAPTURE);
  assign command_hit = (address_q == COMMAND_TRIGGER) || (address_q == COMMAND_RESTORE);

  always_comb begin
    case (opcode_q)
      OPCODE_WRITE: begin
        execute_status = writable ? STATUS_OK : STATUS_ERROR;
      end

      OPCODE_READ: begin
        execute_status = read_hit ? STATUS_OK : STATUS_ERROR;
      end

      OPCODE_COMMAND: begin
        execute_status = command_hit ? STATUS_OK : STATUS_ERROR;
      end

      default: begin
        execute_status = STATUS_ERROR;
      end
    endcase
  end

  // handshake and execution
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      holdoff_q <= '0;
      in_reset_q <= 1'b1;
      busy_q <= 1'b0;
      acknowledge_q <= 1'b0;
      trigger_q <= 1'b0;
      restore_q <= 1'b0;
      control_q <= 3'd0;
      mu_id_q <= 4'd8;
      mu_pc_q <= 4'd12;
      grid_phase_q <= 4'd0;
      lb_skip_q <= 4'd0;
      lb_timeout_q <= 8'd64;

      // A request that is up in the first reset cycle was sent before the reset.
      // One that rises later was sent into it, and it is executed afterwards.
      if (in_reset_q) begin
        stale_q <= stale_q && request;
      end else begin
        stale_q <= request;
      end
    end else begin
      in_reset_q <= 1'b0;
      trigger_q <= 1'b0;
      restore_q <= 1'b0;

      if (!ready_q) begin
        holdoff_q <= holdoff_q + 1'b1;
        if (&holdoff_q) begin
          ready_q <= 1'b1;
        end
      end

      // a request level that is down once is no longer the one from before the reset
      if (!request && !busy_q && !acknowledge_q) begin
        stale_q <= 1'b0;
      end

      if (acknowledge_q) begin
        if (!request) begin
          acknowledge_q <= 1'b0;
        end
      end else if (busy_q) begin
        busy_q <= 1'b0;
        acknowledge_q <= 1'b1;
        if (opcode_q == OPCODE_WRITE) begin
          case (address_q)
            ADDRESS_CONTROL: begin
              control_q <= data_low_q[2:0];
            end

            ADDRESS_STEP: begin
              mu_id_q <= data_low_q;
              mu_pc_q <= data_middle_q;
            end

            ADDRESS_CAPTURE: begin
              grid_phase_q <= data_low_q;
              lb_skip_q <= data_middle_q;
              lb_timeout_q <= data_high_q;
            end

            default: begin
            end
          endcase
        end
        if (opcode_q == OPCODE_COMMAND) begin
          trigger_q <= (address_q == COMMAND_TRIGGER);
          restore_q <= (address_q == COMMAND_RESTORE);
        end
      end else if (stale_answer) begin
        stale_q <= 1'b0;
        acknowledge_q <= 1'b1;
      end else if (take_request) begin
        busy_q <= 1'b1;
      end
    end
  end

  // The request fields come from the other clock domain. They are copied only
  // after the synchronized request has been seen, and they hold while it is up.
  always_ff @(posedge clk) begin
    if (take_request) begin
      opcode_q <= request_opcode;
      address_q <= request_address;
      data_low_q <= request_data[3:0];
      data_middle_q <= request_data[7:4];
      data_high_q <= request_data[15:8];
    end
  end

  // response, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (busy_q) begin
      status_q <= execute_status;
      read_data_q <= (opcode_q == OPCODE_READ && read_hit) ? read_value : 32'd0;
    end else if (stale_answer) begin
      status_q <= STATUS_RESET;
      read_data_q <= 32'd0;
    end
  end

  assign acknowledge = acknowledge_q;
  assign response_status = status_q;
  assign response_data = read_data_q;
  assign core_ready = ready_q;
  assign trigger_cmd = trigger_q;
  assign restore_cmd = restore_q;
  assign cfg_control = control_q;
  assign cfg_step = {mu_pc_q, mu_id_q};
  assign cfg_capture = {lb_timeout_q, lb_skip_q, grid_phase_q};

endmodule
