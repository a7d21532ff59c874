// Configuration unit
//
// The packet side runs on clk_mgmt and the registers on clk_core. A request crosses as a
// four-phase request and acknowledge pair, each level through its own synchronizer, while the
// request fields and the response stay in registers that do not change until the level that
// qualifies them has fallen. The core side's ready level and the management reset cross the same
// way, so each side sees the other's reset.
module iqc_config (
  input  logic         clk_core,
  input  logic         clk_mgmt,
  input  logic         rst_core,
  input  logic         rst_mgmt,

  // request and response streams (clk_mgmt)
  input  logic         cfg_in_valid,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_in_ready,
  output logic         cfg_out_valid,
  output logic [31:0]  cfg_out_data,
  input  logic         cfg_out_ready,

  // commands and settings (clk_core)
  output logic         trigger_cmd,
  output logic         restore_cmd,
  output logic [2:0]   cfg_control,
  output logic [7:0]   cfg_step,
  output logic [15:0]  cfg_capture,

  // status and readback (clk_core)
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

  // management side levels and fields
  logic        request_mgmt;
  logic [1:0]  request_opcode;
  logic [15:0] request_address;
  logic [15:0] request_data;
  logic        acknowledge_mgmt;
  logic        core_ready_mgmt;

  // core side levels and fields
  logic        request_core;
  logic        mgmt_reset_core;
  logic        acknowledge_core;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        core_ready_core;

  iqc_config_mgmt u_mgmt (
    .clk             (clk_mgmt),
    .rst             (rst_mgmt),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_ready   (cfg_out_ready),
    .request         (request_mgmt),
    .request_opcode  (request_opcode),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge_mgmt),
    .response_status (response_status),
    .response_data   (response_data),
    .core_ready      (core_ready_mgmt)
  );

  // management to core
  iqc_sync u_sync_request (
    .clk      (clk_core),
    .data_in  (request_mgmt),
    .data_out (request_core)
  );

  iqc_sync u_sync_mgmt_reset (
    .clk      (clk_core),
    .data_in  (rst_mgmt),
    .data_out (mgmt_reset_core)
  );

  // core to management
  iqc_sync u_sync_acknowledge (
    .clk      (clk_mgmt),
    .data_in  (acknowledge_core),
    .data_out (acknowledge_mgmt)
  );

  iqc_sync u_sync_core_ready (
    .clk      (clk_mgmt),
    .data_in  (core_ready_core),
    .data_out (core_ready_mgmt)
  );

  iqc_config_core u_core (
    .clk             (clk_core),
    .rst             (rst_core),
    .request         (request_core),
    .mgmt_reset      (mgmt_reset_core),
    .request_opcode  (request_opcode),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge_core),
    .response_status (response_status),
    .response_data   (response_data),
    .core_ready      (core_ready_core),
    .trigger_cmd     (trigger_cmd),
    .restore_cmd     (restore_cmd),
    .cfg_control     (cfg_control),
    .cfg_step        (cfg_step),
    .cfg_capture     (cfg_capture),
    .state           (state),
    .trigger_pending (trigger_pending),
    .restore_pending (restore_pending),
    .restore_failed  (restore_failed),
    .dropped         (dropped),
    .tag_valid       (tag_valid),
    .last_tag        (last_tag),
    .windows         (windows),
    .errpow_id       (errpow_id),
    .errpow_pc       (errpow_pc),
    .used            (used),
    .model_tap       (model_tap),
    .precomp_tap     (precomp_tap)
  );

endmodule
