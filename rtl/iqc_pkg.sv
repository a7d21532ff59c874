// Lofoten-IQC shared constants
package iqc_pkg;

  // update interval in core cycles per loopback sample (3, 4 or 5)
  localparam int IQC_INTERVAL = 5;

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

  // filter pass: edge at which a slot's first filtered word is written, after its loopback read
  localparam int FILTER_WRITE_DELAY = 12;

  // cycle of its slot in which filtered word d (position p - 2 + d) is complete
  function automatic int filter_word_cycle(int word);
    return (8 * word + 7) / FILTER_LANES;
  endfunction

  // Precompensator lanes: the fewest that finish a slot in I cycles with the values of every
  // cycle in at most two neighbouring filtered words, so each bank is read once a cycle.
  function automatic int precomp_lanes_needed();
    int lanes;
    int first;
    int last;
    bit fits;
    for (lanes = (20 + IQC_INTERVAL - 1) / IQC_INTERVAL; lanes < 20; lanes++) begin
      fits = 1'b1;
      for (int cycle = 0; cycle < IQC_INTERVAL; cycle++) begin
        first = cycle * lanes;
        last = first + lanes > 20 ? 19 : first + lanes - 1;
        if (first < 20 && last / 4 - first / 4 > 1) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        return lanes;
      end
    end
    return 20;
  endfunction

  localparam int PRECOMP_LANES = precomp_lanes_needed();

  // filtered word that bank 0 or 1 must deliver for a cycle of the precompensator, or -1
  function automatic int precomp_word(int cycle, int bank);
    int first;
    int last;
    first = cycle * PRECOMP_LANES;
    last = first + PRECOMP_LANES > 20 ? 19 : first + PRECOMP_LANES - 1;
    if (first >= 20) begin
      return -1;
    end
    if ((first / 4) % 2 == bank) begin
      return first / 4;
    end
    if ((last / 4) % 2 == bank) begin
      return last / 4;
    end
    return -1;
  endfunction

endpackage
