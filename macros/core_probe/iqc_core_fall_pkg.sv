// Falling edges of the testbench's core clock, for the probes of the stand-in memory models
//
// A flag that changes at each falling edge of the core clock. The bench-side module below
// drives it; the stand-in memory models of this folder read their probes at its changes.
// Nothing in the design reads it.

`ifndef IQC_CORE_FALL_PKG
`define IQC_CORE_FALL_PKG

package iqc_core_fall_pkg;
  logic core_fall = 1'b0;
endpackage

`endif
