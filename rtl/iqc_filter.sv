// Filtered-reference engine
//
// For each used slot of the filter pass we read the nine reference samples p-4 to p+4 and
// run them through the model taps at the five positions p-2 to p+2, which gives five words of
// eight 16-bit values. The 40 values of a slot are spread over its I cycles on FILTER_LANES lanes
// of five multipliers (value f = cycle * lanes + lane), and each word goes to the write-data
// register of its bank in the cycle its last value comes out of the adder trees.
module iqc_filter
  import iqc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // slot from the sequencer
  input  logic         filter_slot,
  input  logic [1:0]   slot_align,

  // reference memory read data, model taps
  input  logic [95:0]  ref_rd,
  input  logic [239:0] model_tap,

  // filtered-reference banks
  output logic [127:0] fr0_wd,
  output logic [127:0] fr1_wd
);

  localparam int LANES = FILTER_LANES;
  localparam int CYCLES = IQC_INTERVAL;
  localparam int DEPTH = 7 + CYCLES;

  // schedule of value f: word (position), field, cycle and lane
  function automatic int value_word(int value);
    return value / 8;
  endfunction

  function automatic int value_field(int value);
    return value % 8;
  endfunction

  function automatic int value_cycle(int value);
    return value / LANES;
  endfunction

  function automatic int value_lane(int value);
    return value % LANES;
  endfunction

  // A value goes straight into the write-data register of its bank, unless that register still
  // holds the bank's previous word of the slot; then it waits in a hold register until its own
  // word is complete. This happens only at I = 3. We keep the test in a parameter mask, because
  // the line coverage build of Verilator 5.046 crashes when it is a function called in the loops.
  function automatic logic [39:0] held_values();
    logic [39:0] held_mask;
    int word;
    for (int value = 0; value < 40; value++) begin
      word = value_word(value);
      held_mask[value] = word >= 2 && value_cycle(value) <= filter_word_cycle(word - 2);
    end
    return held_mask;
  endfunction

  localparam logic [39:0] HELD = held_values();

  // valid[k] is high in the cycle after edge F + 4 + k, where F is the slot's loopback read
  logic [DEPTH-1:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], filter_slot};
    end
  end

  // reference words p-4 .. p+7 at the macro; the alignment is staged twice because at I = 3
  // the next slot arrives before this one's window is formed
  logic [1:0]  align;
  logic [1:0]  window_align;
  logic [95:0] ref_word [3];

  always_ff @(posedge clk) begin
    if (filter_slot) begin
      align <= slot_align;
    end
    if (valid[2]) begin
      window_align <= align;
    end
    for (int word = 0; word < 3; word++) begin
      if (valid[word]) begin
        ref_word[word] <= ref_rd;
      end
    end
  end

  // nine-sample window from p-4, per component
  logic signed [11:0] window [2][9];

  // the three words hold samples p-4-align .. p+7-align
  logic [287:0] ref_words;
  logic [215:0] aligned;

  assign ref_words = {ref_word[2], ref_word[1], ref_word[0]};
  assign aligned = 216'(ref_words >> (24 * window_align));

  function automatic logic signed [11:0] sample_at(int index, int component);
    return aligned[24 * index + 12 * component +: 12];
  endfunction

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      for (int component = 0; component < 2; component++) begin
        for (int index = 0; index < 9; index++) begin
          window[component][index] <= sample_at(index, component);
        end
      end
    end
  end

  // tap i of value f is h_ab[i - 2], and it meets reference sample q + 2 - i
  function automatic logic signed [11:0] lane_tap(int value, int i);
    int field;
    field = value_field(value);
    return model_tap[12 * (10 * (field / 4) + 5 * ((field / 2) % 2) + i) +: 12];
  endfunction

  // true when every value of a lane uses the taps of one model filter h_ab
  function automatic bit lane_taps_fixed(int lane);
    bit fixed;
    fixed = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle * LANES + lane < 40 && value_field(cycle * LANES + lane) / 2 != value_field(lane) / 2) begin
        fixed = 1'b0;
      end
    end
    return fixed;
  endfunction

  function automatic logic signed [11:0] lane_sample(int value, int i);
    return window[value_field(value) % 2][value_word(value) + 4 - i];
  endfunction

  // lanes
  logic signed [15:0] lane_sum [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [11:0] tap_operand [5];
    logic signed [11:0] sample_operand [5];
    logic signed [23:0] product [5];
    logic signed [25:0] total;

    // operand select
    always_ff @(posedge clk) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (valid[4 + cycle] && cycle * LANES + lane < 40) begin
          for (int i = 0; i < 5; i++) begin
            sample_operand[i] <= lane_sample(cycle * LANES + lane, i);
          end
        end
      end
    end

    // The model taps hold still through the filter pass, so a lane that uses the same five
    // taps in every cycle takes them straight from the model tap registers.
    if (lane_taps_fixed(lane)) begin : g_fixed_taps
      always_comb begin
        for (int i = 0; i < 5; i++) begin
          tap_operand[i] = lane_tap(lane, i);
        end
      end
    end else begin : g_selected_taps
      always_ff @(posedge clk) begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
          if (valid[4 + cycle] && cycle * LANES + lane < 40) begin
            for (int i = 0; i < 5; i++) begin
              tap_operand[i] <= lane_tap(cycle * LANES + lane, i);
            end
          end
        end
      end
    end

    // multiply
    always_ff @(posedge clk) begin
      if (|valid[4 + CYCLES:5]) begin
        for (int i = 0; i < 5; i++) begin
          product[i] <= tap_operand[i] * sample_operand[i];
        end
      end
    end

    // sum and scale
    always_comb begin
      total = 26'(product[0]) + 26'(product[1]) + 26'(product[2]) + 26'(product[3]) + 26'(product[4]);
    end

    always_ff @(posedge clk) begin
      if (|valid[5 + CYCLES:6]) begin
        lane_sum[lane] <= 16'(total >>> 10);
      end
    end
  end

  // hold registers
  logic [15:0] held [40];

  always_ff @(posedge clk) begin
    for (int value = 0; value < 40; value++) begin
      if (HELD[value] && valid[7 + value_cycle(value)]) begin
        held[value] <= lane_sum[value_lane(value)];
      end
    end
  end

  // write data: bank 0 takes words p-2, p, p+2, bank 1 takes p-1, p+1
  always_ff @(posedge clk) begin
    for (int value = 0; value < 40; value++) begin
      if (HELD[value] && valid[7 + filter_word_cycle(value_word(value))]) begin
        if (value_word(value) % 2 == 0) begin
          fr0_wd[16 * value_field(value) +: 16] <= held[value];
        end else begin
          fr1_wd[16 * value_field(value) +: 16] <= held[value];
        end
      end
      if (!HELD[value] && valid[7 + value_cycle(value)]) begin
        if (value_word(value) % 2 == 0) begin
          fr0_wd[16 * value_field(value) +: 16] <= lane_sum[value_lane(value)];
        end else begin
          fr1_wd[16 * value_field(value) +: 16] <= lane_sum[value_lane(value)];
        end
      end
    end
  end

endmodule
