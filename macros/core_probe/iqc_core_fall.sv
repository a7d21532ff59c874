// Bench-side source of iqc_core_fall_pkg::core_fall: bound into the testbench's top, it
// flips the flag at each falling edge of the testbench's core clock. It reaches nothing
// inside the design.
module iqc_core_fall (
  input logic clk_core
);

  always @(negedge clk_core) begin
    iqc_core_fall_pkg::core_fall = !iqc_core_fall_pkg::core_fall;
  end

endmodule

bind iqc_tb iqc_core_fall u_core_fall (.clk_core(clk_core));
