// Lofoten-IQC top level (port contract; units are instantiated below)
module iqc (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_mgmt,
  input  logic         rst_core_n,
  input  logic         rst_mgmt_n,

  // capture bus
  input  logic         cap_valid,
  input  logic [159:0] cap_data,

  // tap bus
  output logic         tap_strobe,
  output logic [239:0] tap_data,

  // loopback samples
  input  logic         lb_valid,
  input  logic [19:0]  lb_data,

  // configuration streams
  input  logic         cfg_in_valid,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_in_ready,
  output logic         cfg_out_valid,
  output logic [31:0]  cfg_out_data,
  input  logic         cfg_out_ready,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
