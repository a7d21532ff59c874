// Behavioural model of the fakeram7_64x28 macro: one port, read-before-write, output held while not enabled,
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
module fakeram7_64x28 (
  output reg [27:0]  rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [27:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [27:0] mem [0:63];
  string     image;
  string     upset;
  int        probe;

  // A real macro powers up with random contents. +tap_store_image=PATH loads a
  // 64-word hex file as the power-on reset ends, so that a run can start from a
  // known one. Loaded at time zero, it took a write from the random state of the
  // first edges, before the reset reached the tap unit, in some netlist runs.
  initial begin
    if ($value$plusargs("tap_store_image=%s", image)) begin
      wait (iqc_power_probe_pkg::power_on_done);
      $readmemh(image, mem);
    end
  end

  // +tap_store_upset=WORD:BIT:WRITES flips one bit of one word at the edge
  // after that word has taken its given number of writes, as an upset in the
  // array would. The count follows the word, so it does not depend on timing.
  integer upset_word = -1;
  integer upset_bit = 0;
  integer upset_writes = 0;
  integer upset_seen = 0;
  reg     upset_due = 1'b0;

  initial begin
    if ($value$plusargs("tap_store_upset=%s", upset)) begin
      if ($sscanf(upset, "%d:%d:%d", upset_word, upset_bit, upset_writes) != 3 ||
          upset_word < 0 || upset_word > 63 || upset_bit < 0 || upset_bit > 27 || upset_writes < 1) begin
        $display("BENCH FAIL: +tap_store_upset=%s is not WORD:BIT:WRITES within the memory", upset);
        $error("bad tap store upset");
        $finish;
      end
    end
  end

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
    // a write to the word at the same edge wins over the upset
    if (upset_due) begin
      upset_due <= 1'b0;
      if (!(ce_in && we_in && addr_in == upset_word)) begin
        mem[upset_word] <= mem[upset_word] ^ (28'd1 << upset_bit);
        $display("tap store upset: bit %0d of word %0d flipped after %0d writes", upset_bit, upset_word, upset_seen);
      end
    end
    if (ce_in && we_in && addr_in == upset_word && upset_seen < upset_writes && iqc_power_probe_pkg::power_on_done) begin
      upset_seen = upset_seen + 1;
      if (upset_seen == upset_writes)
        upset_due <= 1'b1;
    end
  end

endmodule
