// Precompensator loop
//
// For each used slot of the update pass we compare the reference sample at p with the loopback
// sample and correlate that error with the slot's five filtered-reference words to update the 20
// precompensator accumulators. The 20 gradients are spread over the slot's I cycles on
// PRECOMP_LANES lanes of two multipliers (value f = cycle * lanes + lane uses word f / 4), with the
// lane count chosen so that one cycle needs at most one word from each bank. The tap unit loads
// the accumulators through the load port after a reset or for a restore, never during a pass.
module iqc_precomp
  import iqc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // slot from the sequencer
  input  logic         update_start,
  input  logic         update_slot,
  input  logic [1:0]   slot_align,
  input  logic [15:0]  slot_sample,

  // window snapshot
  input  logic         precomp_enable,
  input  logic [3:0]   mu_pc,

  // memory read data
  input  logic [95:0]  ref_rd,
  input  logic [127:0] fr0_rd,
  input  logic [127:0] fr1_rd,

  // accumulator load from the tap unit
  input  logic         acc_load_en,
  input  logic [4:0]   acc_load_index,
  input  logic [23:0]  acc_load_value,

  output logic [479:0] acc_w,
  output logic [239:0] precomp_tap,
  output logic [31:0]  errpow_pc
);

  localparam int LANES = PRECOMP_LANES;
  localparam int INTERVAL = IQC_INTERVAL;
  localparam int DEPTH = 6 + INTERVAL;

  // stage offsets in valid[]
  localparam int SELECT = 2;
  localparam int MULTIPLY = 3;
  localparam int GRADIENT = 4;
  localparam int SCALE = 5;
  localparam int ACCUMULATE = 6;

  // value f: word u = f / 4 holds position p - 2 + u, so k = 2 - u, and bc = f % 4
  function automatic int value_word(int value);
    return value / 4;
  endfunction

  function automatic int value_tap(int value);
    return 10 * ((value % 4) / 2) + 5 * (value % 2) + 4 - value_word(value);
  endfunction

  // valid[k] is high in the cycle after edge S + 4 + k, where S is the slot's loopback read
  logic [DEPTH-1:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], update_slot};
    end
  end

  // slot fields
  logic [1:0]  align;
  logic [15:0] sample;

  always_ff @(posedge clk) begin
    if (update_slot) begin
      align <= slot_align;
      sample <= slot_sample;
    end
  end

  // reads at the macros: bank 0 holds the even words, bank 1 the odd ones
  logic [95:0]  ref_word;
  logic [127:0] bank_word [2];

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      ref_word <= ref_rd;
    end
    if (|valid[INTERVAL:1]) begin
      bank_word[0] <= fr0_rd;
      bank_word[1] <= fr1_rd;
    end
  end

  // error: sat12(rnd(s - 16 * z, 1))
  logic signed [11:0] error [2];

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      for (int component = 0; component < 2; component++) begin
        error[component] <= scaled_error(reference_sample(component), sample[8 * component +: 8]);
      end
    end
  end

  function automatic logic signed [11:0] reference_sample(int component);
    return ref_word[24 * int'(align) + 12 * component +: 12];
  endfunction

  function automatic logic signed [11:0] scaled_error(logic signed [11:0] reference, logic signed [7:0] loopback);
    logic signed [13:0] difference;
    logic signed [12:0] rounded;
    difference = 14'(reference) - (14'(loopback) <<< 4);
    rounded = 13'((difference + (difference < 0 ? 14'sd0 : 14'sd1)) >>> 1);
    if (rounded > 13'sd2047) begin
      return 12'sd2047;
    end
    return 12'(rounded);
  endfunction

  // lanes: g = e_I * r_Ibc + e_Q * r_Qbc, then delta = floor(g * 2**(8 - mu)) saturated to 25 bits
  logic signed [24:0] delta [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [11:0] lane_error [2];
    logic signed [15:0] filtered [2];
    logic signed [20:0] product_low [2];
    logic signed [19:0] product_high [2];
    logic signed [28:0] gradient;

    // operand select; each lane takes its own copy of the error to keep its fan-out off the
    // multiplier path
    always_ff @(posedge clk) begin
      for (int cycle = 0; cycle < INTERVAL; cycle++) begin
        if (valid[SELECT + cycle] && cycle * LANES + lane < 20) begin
          for (int component = 0; component < 2; component++) begin
            lane_error[component] <= error[component];
            filtered[component] <= lane_value(cycle * LANES + lane, component);
          end
        end
      end
    end

    // The 12 x 16 products are formed as two 12 x 8 halves, summed in the gradient stage,
    // so that the multiply stage is no longer than the identification loop's.
    always_ff @(posedge clk) begin
      if (|valid[MULTIPLY + INTERVAL - 1:MULTIPLY]) begin
        for (int component = 0; component < 2; component++) begin
          product_low[component] <= lane_error[component] * signed'({1'b0, filtered[component][7:0]});
          product_high[component] <= lane_error[component] * signed'(filtered[component][15:8]);
        end
      end
      if (|valid[GRADIENT + INTERVAL - 1:GRADIENT]) begin
        gradient <= (29'(product_high[0]) <<< 8) + 29'(product_low[0]) + (29'(product_high[1]) <<< 8) + 29'(product_low[1]);
      end
      if (|valid[SCALE + INTERVAL - 1:SCALE]) begin
        delta[lane] <= scaled_delta(gradient);
      end
    end
  end

  // r_abc of value f, a = component, sits in field 4a + bc of its word
  function automatic logic signed [15:0] lane_value(int value, int component);
    logic [127:0] source;
    source = bank_word[value_word(value) % 2];
    return source[16 * (4 * component + value % 4) +: 16];
  endfunction

  // The result leaves 25 bits exactly when the gradient leaves [-2**(16 + mu), 2**(16 + mu)),
  // which we test on the gradient itself, beside the shifter and not after it.
  function automatic logic signed [24:0] scaled_delta(logic signed [28:0] value);
    logic signed [36:0] shifted;
    logic [28:0]        spread;
    shifted = 37'(value) <<< 8;
    shifted = shifted >>> mu_pc;
    spread = value ^ {29{value[28]}};
    if ((spread >> (16 + mu_pc)) != '0) begin
      return value[28] ? -25'sd16777216 : 25'sd16777215;
    end
    return 25'(shifted);
  endfunction

  // error power: one squarer, I then Q, with its operand registered ahead of it
  logic signed [11:0] square_input;
  logic [22:0]        square;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      square_input <= error[0];
    end
    if (valid[3]) begin
      square_input <= error[1];
    end
    if (valid[3] || valid[4]) begin
      square <= 23'(square_input) * 23'(square_input);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || update_start) begin
      errpow_pc <= '0;
    end else if (valid[4] || valid[5]) begin
      errpow_pc <= errpow_pc + 32'(square);
    end
  end

  // accumulators: identity at reset, loads from the tap unit, one update a slot
  logic signed [23:0] accumulator [20];

  // one saturating adder per lane, shared by the lane's accumulators in turn
  logic signed [23:0] lane_total [LANES];
  logic [INTERVAL-1:0] turn [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_accumulate
    logic signed [23:0] current;

    always_ff @(posedge clk) begin
      if (rst) begin
        turn[lane] <= '0;
      end else begin
        turn[lane] <= valid[ACCUMULATE + INTERVAL - 2:ACCUMULATE - 1];
      end
    end

    always_comb begin
      current = '0;
      for (int cycle = 0; cycle < INTERVAL; cycle++) begin
        if (turn[lane][cycle] && cycle * LANES + lane < 20) begin
          current = accumulator[value_tap(cycle * LANES + lane)];
        end
      end
      lane_total[lane] = accumulate(current, delta[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int value = 0; value < 20; value++) begin
      if (rst) begin
        accumulator[value_tap(value)] <= (value_tap(value) == 2 || value_tap(value) == 17) ? 24'sh400000 : 24'sh0;
      end else if (acc_load_en && int'(acc_load_index) == value_tap(value)) begin
        accumulator[value_tap(value)] <= acc_load_value;
      end else if (precomp_enable && turn[value % LANES][value / LANES]) begin
        accumulator[value_tap(value)] <= lane_total[value % LANES];
      end
    end
  end

  always_comb begin
    for (int tap = 0; tap < 20; tap++) begin
      acc_w[24 * tap +: 24] = accumulator[tap];
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 20; tap++) begin
      if (rst) begin
        precomp_tap[12 * tap +: 12] <= (tap == 2 || tap == 17) ? 12'sd1024 : 12'sd0;
      end else begin
        precomp_tap[12 * tap +: 12] <= round_tap(accumulator[tap]);
      end
    end
  end

  function automatic logic signed [23:0] accumulate(logic signed [23:0] value, logic signed [24:0] step);
    logic signed [25:0] total;
    total = 26'(value) + 26'(step);
    if (total > 26'sd8388607) begin
      return 24'sd8388607;
    end
    if (total < -26'sd8388608) begin
      return -24'sd8388608;
    end
    return 24'(total);
  endfunction

  // sat12(rnd(acc, 12)), ties away from zero
  function automatic logic signed [11:0] round_tap(logic signed [23:0] value);
    logic signed [24:0] half;
    logic signed [12:0] rounded;
    half = value < 0 ? 25'sd2047 : 25'sd2048;
    rounded = 13'((25'(value) + half) >>> 12);
    if (rounded > 13'sd2047) begin
      return 12'sd2047;
    end
    return 12'(rounded);
  endfunction

endmodule
