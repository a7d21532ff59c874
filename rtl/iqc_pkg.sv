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

endpackage
