// Behavioural model of the fakeram_256x128 macro: one port, read-before-write, output held while not enabled
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  int         probe;

  // The testbench holds ce_in to the power rules of the specification. The
  // model hands it the level at each falling edge, ahead of the edge that takes it.
  initial begin
    probe = iqc_power_probe_pkg::add_probe($sformatf("%m"));
  end

  always @(negedge clk) begin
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
