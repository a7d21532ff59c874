// Lofoten-IQC shared constants
package iqc_pkg;

  // update interval in core cycles per loopback sample (3, 4 or 5)
  localparam int IQC_INTERVAL = 4;

  localparam int TAPS = 20;
  localparam int TAP_WIDTH = 12;
  localparam int ACC_WIDTH = 24;
  localparam int WINDOW_BEATS = 256;
  localparam int LB_SLOTS = 64;

  // window timing: capture end to tap strobe is 128 * I + 68 core cycles
  localparam int FILTER_DRAIN = 16;
  localparam int UPDATE_DRAIN = 24;
  localparam int UPDATE_CYCLES = 128 * IQC_INTERVAL + 68;

  // window engine: lanes per slot at the chosen interval
  localparam int FILTER_LANES = (40 + IQC_INTERVAL - 1) / IQC_INTERVAL;
  localparam int IDENT_CYCLES = IQC_INTERVAL / 2;
  localparam int IDENT_LANES = 20 / IDENT_CYCLES;
  localparam int PRECOMP_LANES = (20 + IQC_INTERVAL - 1) / IQC_INTERVAL;

  // filter pass: edge at which a slot's first filtered word is written, after its loopback read
  localparam int FILTER_WRITE_DELAY = 12;

  // cycle of its slot in which filtered word d (position p - 2 + d) is complete
  function automatic int filter_word_cycle(int word);
    return (8 * word + 7) / FILTER_LANES;
  endfunction

endpackage
