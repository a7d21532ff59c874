// Configuration unit, management side
//
// We take one request packet at a time from the request stream, hold its fields in registers
// and raise the request level to the core side. When the synchronized acknowledge arrives we
// drop the request and offer the response, and we take the next packet only after the response
// has been accepted and the acknowledge has fallen again. Both streams stop while the core side
// reports that it is not ready, which covers its reset.
module iqc_config_mgmt (
  input  logic        clk,
  input  logic        rst,

  // request stream
  input  logic        cfg_in_valid,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_in_ready,

  // response stream
  output logic        cfg_out_valid,
  output logic [31:0] cfg_out_data,
  input  logic        cfg_out_ready,

  // handshake with the core side
  output logic        request,
  output logic [1:0]  request_opcode,
  output logic [15:0] request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data,
  input  logic        core_ready
);

  localparam logic [1:0] OPCODE_WRITE = 2'd0;
  localparam logic [1:0] OPCODE_READ = 2'd1;

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_DATA,
    STATE_REQUEST,
    STATE_RESPONSE_HEADER,
    STATE_RESPONSE_DATA
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        request_q;
  logic        in_ready_q;
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic        in_accept;
  logic        out_accept;

  // request fields, held while the request is up
  logic [1:0]  opcode_q;
  logic [7:0]  tag_q;
  logic [15:0] address_q;
  logic [15:0] data_q;
  logic [31:0] read_data_q;

  assign in_accept = cfg_in_valid && in_ready_q;
  assign out_accept = out_valid_q && cfg_out_ready;

  // packet sequence
  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_HEADER: begin
        if (in_accept) begin
          state_next = (cfg_in_data[31:30] == OPCODE_WRITE) ? STATE_DATA : STATE_REQUEST;
        end
      end

      STATE_DATA: begin
        if (in_accept) begin
          state_next = STATE_REQUEST;
        end
      end

      STATE_REQUEST: begin
        if (acknowledge) begin
          state_next = STATE_RESPONSE_HEADER;
        end
      end

      STATE_RESPONSE_HEADER: begin
        if (out_accept) begin
          state_next = (opcode_q == OPCODE_READ) ? STATE_RESPONSE_DATA : STATE_HEADER;
        end
      end

      STATE_RESPONSE_DATA: begin
        if (out_accept) begin
          state_next = STATE_HEADER;
        end
      end

      default: begin
        state_next = STATE_HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_HEADER;
      request_q <= 1'b0;
      in_ready_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      state_q <= state_next;

      // four-phase request
      if (state_next == STATE_REQUEST && state_q != STATE_REQUEST) begin
        request_q <= 1'b1;
      end else if (state_q == STATE_REQUEST && acknowledge) begin
        request_q <= 1'b0;
      end

      // A new packet waits for the previous acknowledge to fall, and neither stream
      // moves while the core side is in reset.
      in_ready_q <= (state_next == STATE_HEADER || state_next == STATE_DATA) && core_ready && !acknowledge;
      out_valid_q <= (state_next == STATE_RESPONSE_HEADER || state_next == STATE_RESPONSE_DATA) && core_ready;
    end
  end

  // request fields
  always_ff @(posedge clk) begin
    if (state_q == STATE_HEADER && in_accept) begin
      opcode_q <= cfg_in_data[31:30];
      tag_q <= cfg_in_data[23:16];
      address_q <= cfg_in_data[15:0];
    end

    // Only the write data bits that some register keeps cross to the core.
    if (state_q == STATE_DATA && in_accept) begin
      data_q <= {cfg_in_data[23:16], cfg_in_data[11:8], cfg_in_data[3:0]};
    end
  end

  // response words, copied once the synchronized acknowledge is up
  always_ff @(posedge clk) begin
    if (state_q == STATE_REQUEST && acknowledge) begin
      out_data_q <= {opcode_q, response_status, 4'd0, tag_q, address_q};
      read_data_q <= response_data;
    end else if (state_q == STATE_RESPONSE_HEADER && out_accept) begin
      out_data_q <= read_data_q;
    end
  end

  assign cfg_in_ready = in_ready_q;
  assign cfg_out_valid = out_valid_q;
  assign cfg_out_data = out_data_q;
  assign request = request_q;
  assign request_opcode = opcode_q;
  assign request_address = address_q;
  assign request_data = data_q;

endmodule
