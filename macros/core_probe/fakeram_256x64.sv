// Behavioural model of the fakeram_256x64 macro: one port, read-before-write, output held while not enabled,
// with its probe read at the testbench's core clock (stand-in for gated memory clocks)
//
// The memory itself is the model in macros/, access for access, on its own clock pin.
// Only the probe differs: it hands the testbench the levels of ce_in and we_in at each
// falling edge of the testbench's core clock, the ungated clock, and not of its own clock pin,
// which a memory clock gate holds low in the cycles without an access. The power monitor
// of the sign-off testbench requires a report at every falling core edge from every probe;
// the model in macros/ gives none in a gated cycle, so that testbench stops at the second
// edge of every run on a design with gated memory clocks. The core clock's falling edges
// arrive as changes of iqc_core_fall_pkg::core_fall, which macros/core_probe/iqc_core_fall.sv
// drives from the testbench's top; without it the probes report nothing.
module fakeram_256x64 (
  output reg [63:0]  rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [63:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];
  int        probe;

  // The testbench holds ce_in to the power rules of the specification. The
  // model hands it the level at each falling core edge, ahead of the edge that takes it.
  initial begin
    probe = iqc_power_probe_pkg::add_probe($sformatf("%m"));
  end

  always @(iqc_core_fall_pkg::core_fall) begin
    iqc_power_probe_pkg::record(probe, ce_in, we_in);
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
