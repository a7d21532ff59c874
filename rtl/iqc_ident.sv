// Identification loop
//
// For each used slot of the update pass we predict the loopback sample from the five DAC samples
// around p, form the error and update the 20 model accumulators with error times DAC sample. The
// IDENT_LANES multipliers are shared in time, with the first IDENT_CYCLES cycles of a slot spent
// on its prediction and the next IDENT_CYCLES on the update of the slot before. The rounded taps
// of a slot's update are therefore first seen by the prediction three slots later.
module iqc_ident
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
  input  logic         ident_enable,
  input  logic [3:0]   mu_id,

  // DAC memory read data
  input  logic [63:0]  dac_rd,

  output logic [239:0] model_tap,
  output logic [31:0]  errpow_id
);

  localparam int LANES = IDENT_LANES;
  localparam int GROUPS = IDENT_CYCLES;
  localparam int INTERVAL = IQC_INTERVAL;
  localparam int DEPTH = 5 + INTERVAL + 2 * GROUPS;

  // stage offsets in valid[], counted from W, the edge that registers the DAC samples
  localparam int PREDICT = 3;
  localparam int ERROR = PREDICT + GROUPS + 1;
  localparam int UPDATE = PREDICT + INTERVAL + GROUPS;

  // tap t = 10a + 5b + (j + 2): output a, input b, and the index of x_b[p - j] from p - 2
  function automatic int tap_output(int tap);
    return tap / 10;
  endfunction

  function automatic int tap_input(int tap);
    return (tap / 5) % 2;
  endfunction

  function automatic int tap_sample(int tap);
    return 4 - tap % 5;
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

  // slot fields: first DAC sample (p - 2) within its word, loopback sample
  logic [1:0]  first;
  logic [15:0] sample;

  always_ff @(posedge clk) begin
    if (update_slot) begin
      first <= slot_align + 2'd2;
      sample <= slot_sample;
    end
  end

  // DAC words p-2 .. p+5 at the macro
  logic [63:0] dac_word [2];

  always_ff @(posedge clk) begin
    for (int word = 0; word < 2; word++) begin
      if (valid[word]) begin
        dac_word[word] <= dac_rd;
      end
    end
  end

  // five DAC samples from p-2, per component, and the loopback sample
  logic signed [7:0] x [2][5];
  logic signed [7:0] x_previous [2][5];
  logic signed [7:0] z [2];

  function automatic logic signed [7:0] dac_sample(int index, int component);
    logic [127:0] words;
    words = {dac_word[1], dac_word[0]};
    return words[16 * index + 8 * component +: 8];
  endfunction

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      for (int component = 0; component < 2; component++) begin
        for (int index = 0; index < 5; index++) begin
          x[component][index] <= dac_sample(int'(first) + index, component);
        end
      end
      z[0] <= sample[7:0];
      z[1] <= sample[15:8];
    end
    if (valid[2 + INTERVAL]) begin
      for (int component = 0; component < 2; component++) begin
        for (int index = 0; index < 5; index++) begin
          x_previous[component][index] <= x[component][index];
        end
      end
    end
  end

  // time-shared multipliers
  logic signed [11:0] error [2];
  logic signed [19:0] product [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [GROUPS-1:0]  predict;
    logic [GROUPS-1:0]  update;
    logic signed [11:0] coefficient;
    logic signed [7:0]  data;

    // Each lane keeps its own copy of the operand selects, registered a cycle ahead, to keep
    // the select fan-out off the multiplier path.
    always_ff @(posedge clk) begin
      if (rst) begin
        predict <= '0;
        update <= '0;
      end else begin
        predict <= valid[PREDICT + GROUPS - 2:PREDICT - 1];
        update <= valid[UPDATE + GROUPS - 2:UPDATE - 1];
      end
    end

    always_comb begin
      coefficient = '0;
      data = '0;
      for (int group = 0; group < GROUPS; group++) begin
        if (predict[group]) begin
          coefficient = model_tap[12 * (group * LANES + lane) +: 12];
          data = x[tap_input(group * LANES + lane)][tap_sample(group * LANES + lane)];
        end
        if (update[group]) begin
          coefficient = error[tap_output(group * LANES + lane)];
          data = x_previous[tap_input(group * LANES + lane)][tap_sample(group * LANES + lane)];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (|predict || |update) begin
        product[lane] <= coefficient * data;
      end
    end
  end

  // prediction: each output's ten products lie in one group
  logic signed [22:0] prediction [2];

  for (genvar output_index = 0; output_index < 2; output_index++) begin : g_prediction
    localparam int GROUP = 10 * output_index / LANES;
    localparam int FIRST = 10 * output_index % LANES;
    logic signed [22:0] total;

    always_comb begin
      total = '0;
      for (int i = 0; i < 10; i++) begin
        total = total + 23'(product[FIRST + i]);
      end
    end

    always_ff @(posedge clk) begin
      if (valid[PREDICT + GROUP + 1]) begin
        prediction[output_index] <= total;
      end
    end
  end

  // error: sat12(rnd(z * 2**10 - zhat, 8))
  always_ff @(posedge clk) begin
    if (valid[ERROR]) begin
      for (int component = 0; component < 2; component++) begin
        error[component] <= scaled_error(z[component], prediction[component]);
      end
    end
  end

  function automatic logic signed [11:0] scaled_error(logic signed [7:0] loopback, logic signed [22:0] predicted);
    logic signed [24:0] difference;
    logic signed [24:0] half;
    logic signed [16:0] rounded;
    difference = (25'(loopback) <<< 10) - 25'(predicted);
    half = difference < 0 ? 25'sd127 : 25'sd128;
    rounded = 17'((difference + half) >>> 8);
    if (rounded > 17'sd2047) begin
      return 12'sd2047;
    end
    if (rounded < -17'sd2048) begin
      return -12'sd2048;
    end
    return 12'(rounded);
  endfunction

  // error power: one squarer, I then Q, with its operand registered ahead of it
  logic signed [11:0] square_input;
  logic [22:0]        square;

  always_ff @(posedge clk) begin
    if (valid[ERROR + 1]) begin
      square_input <= error[0];
    end
    if (valid[ERROR + 2]) begin
      square_input <= error[1];
    end
    if (valid[ERROR + 2] || valid[ERROR + 3]) begin
      square <= 23'(square_input) * 23'(square_input);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || update_start) begin
      errpow_id <= '0;
    end else if (valid[ERROR + 3] || valid[ERROR + 4]) begin
      errpow_id <= errpow_id + 32'(square);
    end
  end

  // update: delta = floor(e * x * 2**(8 - mu)), saturated to 25 bits
  logic signed [24:0] delta [LANES];

  always_ff @(posedge clk) begin
    if (|valid[UPDATE + GROUPS:UPDATE + 1]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        delta[lane] <= scaled_delta(product[lane]);
      end
    end
  end

  // The result leaves 25 bits exactly when the product leaves [-2**(16 + mu), 2**(16 + mu)),
  // which we test on the product itself, beside the shifter and not after it.
  function automatic logic signed [24:0] scaled_delta(logic signed [19:0] value);
    logic signed [27:0] shifted;
    logic [19:0]        spread;
    shifted = 28'(value) <<< 8;
    shifted = shifted >>> mu_id;
    spread = value ^ {20{value[19]}};
    if ((spread >> (16 + mu_id)) != '0) begin
      return value[19] ? -25'sd16777216 : 25'sd16777215;
    end
    return 25'(shifted);
  endfunction

  // accumulators and rounded taps
  logic signed [23:0] accumulator [20];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 20; tap++) begin
      if (rst) begin
        accumulator[tap] <= '0;
      end else if (ident_enable && valid[UPDATE + 2 + tap / LANES]) begin
        accumulator[tap] <= accumulate(accumulator[tap], delta[tap % LANES]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 20; tap++) begin
      if (rst) begin
        model_tap[12 * tap +: 12] <= '0;
      end else begin
        model_tap[12 * tap +: 12] <= round_tap(accumulator[tap]);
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
