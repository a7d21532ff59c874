// Two-stage synchronizer for a level from another clock domain or a port
module iqc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // No reset here: the synchronizer must sample the reset ports themselves, and
  // its first stage may go metastable, so it feeds nothing but the second.
  logic [WIDTH-1:0] stage_q0;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    stage_q0 <= data_in;
    sync_q <= stage_q0;
  end

  assign data_out = sync_q;

endmodule
