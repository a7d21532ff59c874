// Capture unit
//
// Once armed, we align the window on the next loopback arrival and then count capture beats and
// loopback arrivals, dropping the first grid_phase beats and lb_skip arrivals and writing the next
// 256 beats and 64 arrivals to the DAC, reference and loopback memories. Every arrival must come
// within one beat of its place on the four-beat grid, and after an arrival off the grid or a
// time-out the remaining slots count as absent. lb_filled tells the passes how many were written.
// The unit owns the port registers and the write data, while the sequencer registers the write
// requests into the memory control pins at the same edge.
module iqc_capture (
  input  logic         clk,
  input  logic         clk_stage,
  input  logic         rst,

  // ports
  input  logic         cap_valid,
  input  logic [159:0] cap_data,
  input  logic         lb_valid,
  input  logic [19:0]  lb_data,

  // window snapshot from the sequencer
  input  logic         arm,
  input  logic         cancel,
  input  logic [3:0]   grid_phase,
  input  logic [3:0]   lb_skip,
  input  logic [7:0]   lb_timeout,

  output logic         capture_done,
  output logic         capturing,
  output logic         capture_clk_en,
  output logic [6:0]   lb_filled,

  // write requests, registered by the sequencer
  output logic         beat_write,
  output logic [7:0]   beat_index,
  output logic         lb_write,
  output logic [5:0]   lb_index,

  // write data
  output logic [63:0]  dac_wd,
  output logic [127:0] ref_wd,
  output logic [20:0]  lb_wd
);

  logic armed;

  // port registers, never gated
  logic         cap_valid_q;
  logic [159:0] cap_data_q;
  logic         lb_valid_q;
  logic [19:0]  lb_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid_q <= 1'b0;
      lb_valid_q <= 1'b0;
    end else begin
      cap_valid_q <= cap_valid;
      lb_valid_q <= lb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_valid && (armed || capturing)) begin
      cap_data_q <= cap_data;
    end
    if (lb_valid && (armed || capturing)) begin
      lb_data_q <= lb_data;
    end
  end

  // beats: grid_phase dropped, then 256 written
  logic [3:0] beat_skip;
  logic       beats_done;
  logic       beats_last;

  assign beat_write = capturing && cap_valid_q && !beats_done && beat_skip == 4'd0;
  assign beats_last = beats_done || (beat_write && beat_index == 8'd255);

  // loopback: lb_skip dropped, then up to 64 written until a time-out or a grid miss
  logic [3:0]        lb_skip_left;
  logic              lb_done;
  logic              lb_last;
  logic [8:0]        lb_idle;
  logic [8:0]        lb_limit;
  logic              lb_timed_out;
  logic              lb_arrival;
  logic              lb_on_grid;
  logic              lb_early;
  logic              lb_missed;
  logic signed [3:0] lb_grid;
  logic signed [3:0] lb_grid_now;

  // lb_grid counts beats minus four per counted arrival, so the next arrival
  // is on the grid while the count including this edge's beat is 3 to 5
  assign lb_grid_now = lb_grid + $signed({3'b000, cap_valid_q});
  assign lb_arrival = capturing && lb_valid_q && !lb_done;
  assign lb_early = lb_arrival && lb_grid_now < 4'sd3;
  assign lb_missed = capturing && !lb_done && lb_grid_now == 4'sd6;
  assign lb_on_grid = lb_arrival && !lb_early && !lb_missed;

  assign lb_limit = lb_timeout == 8'd0 ? 9'd256 : {1'b0, lb_timeout};
  assign lb_write = lb_on_grid && lb_skip_left == 4'd0;
  assign lb_timed_out = capturing && !lb_valid_q && !lb_done && lb_idle == lb_limit;
  assign lb_last = lb_done || lb_timed_out || lb_early || lb_missed || (lb_write && lb_filled == 7'd63);
  assign lb_index = lb_filled[5:0];

  // window control
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      capturing <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      capture_done <= capturing && beats_last && lb_last && !cancel;
      if (cancel) begin
        armed <= 1'b0;
        capturing <= 1'b0;
      end else if (arm) begin
        armed <= 1'b1;
      end else if (armed && lb_valid_q) begin
        armed <= 1'b0;
        capturing <= 1'b1;
      end else if (capturing && beats_last && lb_last) begin
        capturing <= 1'b0;
      end
    end
  end

  // counters, started by the aligning arrival
  always_ff @(posedge clk) begin
    if (rst) begin
      beats_done <= 1'b0;
      lb_done <= 1'b0;
    end else if (armed && lb_valid_q) begin
      beats_done <= 1'b0;
      lb_done <= 1'b0;
    end else if (capturing) begin
      beats_done <= beats_last;
      lb_done <= lb_last;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && lb_valid_q) begin
      beat_skip <= grid_phase;
      beat_index <= 8'd0;
      lb_skip_left <= lb_skip;
      lb_filled <= 7'd0;
      lb_idle <= 9'd1;
      lb_grid <= 4'sd0;
    end else if (capturing) begin
      if (cap_valid_q && beat_skip != 4'd0) begin
        beat_skip <= beat_skip - 4'd1;
      end
      if (beat_write) begin
        beat_index <= beat_index + 8'd1;
      end
      if (lb_on_grid && lb_skip_left != 4'd0) begin
        lb_skip_left <= lb_skip_left - 4'd1;
      end
      if (lb_write) begin
        lb_filled <= lb_filled + 7'd1;
      end
      if (lb_valid_q) begin
        lb_idle <= 9'd1;
      end else if (!lb_done) begin
        lb_idle <= lb_idle + 9'd1;
      end
      if (lb_on_grid) begin
        lb_grid <= lb_grid_now - 4'sd4;
      end else if (!lb_done) begin
        lb_grid <= lb_grid_now;
      end
    end
  end

  // write data staging: reference and DAC halves of each capture sample
  logic [95:0] ref_stage;

  always_ff @(posedge clk_stage) begin
    if (beat_write) begin
      for (int sample = 0; sample < 4; sample++) begin
        ref_stage[24 * sample +: 24] <= cap_data_q[40 * sample +: 24];
        dac_wd[16 * sample +: 16] <= cap_data_q[40 * sample + 24 +: 16];
      end
    end
    if (lb_write) begin
      lb_wd <= {1'b1, lb_data_q};
    end
  end

  assign ref_wd = {32'd0, ref_stage};
  assign capture_clk_en = capturing;

endmodule
