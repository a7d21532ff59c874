// Window sequencer
//
// The sequencer takes triggers and restores, snapshots the window settings and steps a window
// through capture, filter pass, update pass and commit on fixed counts, so the strobe edge never
// depends on the data. In each pass it reads one loopback slot every I cycles, decodes its
// position and hands it to the datapath units, and it owns the control pins (ce, we, addr) of the
// DAC, reference, loopback and filtered-reference memories. Write data comes from the capture
// unit and the filter engine, whose data registers load at the same edges as these pins.
module iqc_sequencer
  import iqc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // commands and settings
  input  logic        trigger_cmd,
  input  logic        restore_cmd,
  input  logic [2:0]  cfg_control,
  input  logic [7:0]  cfg_step,
  input  logic [15:0] cfg_capture,

  // tap unit
  input  logic        taps_busy,
  input  logic        taps_startup,
  output logic        commit_start,
  output logic        restore_start,

  // capture unit
  output logic        arm,
  output logic        capture_cancel,
  output logic [3:0]  grid_phase,
  output logic [3:0]  lb_skip,
  output logic [7:0]  lb_timeout,
  input  logic        capture_done,
  input  logic        capturing,
  input  logic [6:0]  lb_filled,
  input  logic        beat_write,
  input  logic [7:0]  beat_index,
  input  logic        lb_write,
  input  logic [5:0]  lb_index,

  // status
  output logic [2:0]  state,
  output logic        trigger_pending,
  output logic        restore_pending,
  output logic [7:0]  dropped,
  output logic [31:0] windows,
  output logic [6:0]  used,

  // window snapshot for the loops
  output logic        ident_enable,
  output logic        precomp_enable,
  output logic [3:0]  mu_id,
  output logic [3:0]  mu_pc,

  // slots for the datapath units
  output logic        filter_slot,
  output logic        update_start,
  output logic        update_slot,
  output logic [1:0]  slot_align,
  output logic [15:0] slot_sample,

  // functional clock enables
  output logic        filter_clk_en,
  output logic        loop_clk_en,

  // memory control
  output logic        dac_ce,
  output logic        dac_we,
  output logic [7:0]  dac_addr,
  output logic        ref_ce,
  output logic        ref_we,
  output logic [7:0]  ref_addr,
  output logic        lb_ce,
  output logic        lb_we,
  output logic [5:0]  lb_addr,
  input  logic [20:0] lb_rd,
  output logic        fr0_ce,
  output logic        fr0_we,
  output logic [7:0]  fr0_addr,
  output logic        fr1_ce,
  output logic        fr1_we,
  output logic [7:0]  fr1_addr
);

  localparam int INTERVAL = IQC_INTERVAL;
  localparam int FILTER_LENGTH = LB_SLOTS * INTERVAL + FILTER_DRAIN;
  localparam int UPDATE_LENGTH = LB_SLOTS * INTERVAL + UPDATE_DRAIN + 2;
  localparam int COMMIT_LENGTH = 25;

  // phases use the STATUS.state codes
  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    ARM     = 3'd1,
    CAPTURE = 3'd2,
    FILTER  = 3'd3,
    UPDATE  = 3'd4,
    COMMIT  = 3'd5,
    RESTORE = 3'd6,
    STARTUP = 3'd7
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic [8:0] tick;
  logic       idle;
  logic       serve_restore;
  logic       take_trigger;
  logic       window_cancel;
  logic       commit_cancel;
  logic       phase_end;

  assign idle = phase == IDLE && !taps_busy;
  assign serve_restore = idle && (restore_cmd || restore_pending);
  assign take_trigger = idle && !serve_restore && !cfg_control[2] && (trigger_cmd || trigger_pending);

  // A restore drops a window that has not reached its passes. Once a pass has
  // started, the passes run out and only the commit is dropped, because the
  // restore overwrites whatever they did to the precompensator.
  assign window_cancel = restore_cmd && (phase == ARM || phase == CAPTURE);
  assign commit_cancel = restore_cmd || restore_pending;
  assign capture_cancel = window_cancel;

  always_comb begin
    phase_end = 1'b0;
    phase_next = phase;
    case (phase)
      STARTUP: begin
        phase_end = !taps_startup;
        phase_next = IDLE;
      end
      IDLE: begin
        phase_end = serve_restore || take_trigger;
        if (serve_restore) begin
          phase_next = RESTORE;
        end else begin
          phase_next = ARM;
        end
      end
      ARM: begin
        phase_end = capturing || window_cancel;
        if (window_cancel) begin
          phase_next = IDLE;
        end else begin
          phase_next = CAPTURE;
        end
      end
      CAPTURE: begin
        phase_end = capture_done || window_cancel;
        if (window_cancel) begin
          phase_next = IDLE;
        end else begin
          phase_next = FILTER;
        end
      end
      FILTER: begin
        phase_end = tick == 9'(FILTER_LENGTH - 1);
        phase_next = UPDATE;
      end
      UPDATE: begin
        phase_end = tick == 9'(UPDATE_LENGTH - 1);
        if (commit_cancel) begin
          phase_next = IDLE;
        end else begin
          phase_next = COMMIT;
        end
      end
      COMMIT: begin
        phase_end = tick == 9'(COMMIT_LENGTH - 1);
        phase_next = IDLE;
      end
      RESTORE: begin
        phase_end = tick >= 9'd2 && !taps_busy;
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= STARTUP;
      tick <= '0;
    end else if (phase_end) begin
      phase <= phase_next;
      tick <= '0;
    end else begin
      tick <= tick + 9'd1;
    end
  end

  assign state = phase;

  // commands
  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_pending <= 1'b0;
      restore_pending <= 1'b0;
      dropped <= '0;
    end else begin
      if (take_trigger) begin
        trigger_pending <= trigger_pending && trigger_cmd;
      end else if (trigger_cmd) begin
        trigger_pending <= 1'b1;
        if (trigger_pending && dropped != 8'd255) begin
          dropped <= dropped + 8'd1;
        end
      end
      if (serve_restore) begin
        restore_pending <= restore_pending && restore_cmd;
      end else if (restore_cmd) begin
        restore_pending <= 1'b1;
      end
    end
  end

  // window snapshot
  always_ff @(posedge clk) begin
    if (rst) begin
      ident_enable <= 1'b0;
      precomp_enable <= 1'b0;
    end else if (take_trigger) begin
      ident_enable <= cfg_control[0];
      precomp_enable <= cfg_control[1];
    end
  end

  always_ff @(posedge clk) begin
    if (take_trigger) begin
      mu_id <= cfg_step[3:0];
      mu_pc <= cfg_step[7:4];
      grid_phase <= cfg_capture[3:0];
      lb_skip <= cfg_capture[7:4];
      lb_timeout <= cfg_capture[15:8];
    end
  end

  // pulses to the other units, clock enables
  logic window_end;

  assign window_end = phase == UPDATE && phase_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm <= 1'b0;
      restore_start <= 1'b0;
      commit_start <= 1'b0;
      update_start <= 1'b0;
      filter_clk_en <= 1'b0;
      loop_clk_en <= 1'b0;
    end else begin
      arm <= take_trigger;
      restore_start <= serve_restore;
      commit_start <= window_end && precomp_enable && !commit_cancel;
      update_start <= phase == FILTER && phase_end;
      filter_clk_en <= phase_end ? phase_next == FILTER : phase == FILTER;
      loop_clk_en <= (phase_end ? phase_next == UPDATE : phase == UPDATE) || taps_busy;
    end
  end

  // completed windows and their used slots
  logic [6:0] used_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      windows <= '0;
      used <= '0;
      used_count <= '0;
    end else begin
      if (window_end) begin
        windows <= windows + 32'd1;
        used <= used_count;
      end
      if (update_start) begin
        used_count <= '0;
      end else if (update_slot) begin
        used_count <= used_count + 7'd1;
      end
    end
  end

  // slot reads: one loopback read every I cycles, starting two cycles into a pass
  logic       pass;
  logic       read_active;
  logic [2:0] read_phase;
  logic [5:0] read_slot;
  logic       read_request;

  assign pass = phase == FILTER || phase == UPDATE;
  assign read_request = read_active && read_phase == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else if (pass && tick == 9'd0) begin
      read_active <= 1'b1;
    end else if (read_active && read_phase == 3'(INTERVAL - 1) && read_slot == 6'd63) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass && tick == 9'd0) begin
      read_phase <= 3'd0;
      read_slot <= 6'd0;
    end else if (read_active && read_phase == 3'(INTERVAL - 1)) begin
      read_phase <= 3'd0;
      read_slot <= read_slot + 6'd1;
    end else if (read_active) begin
      read_phase <= read_phase + 3'd1;
    end
  end

  // slot pipeline: stage[k] is high in the cycle after edge S + k, S being the loopback read
  localparam int STAGES = 3 + INTERVAL;

  logic [STAGES-1:0] stage;
  logic [20:0]       slot_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      slot_word <= lb_rd;
    end
  end

  // position p = 16k + offset; a slot is used when present and 4 <= p <= 1019
  logic [9:0] position;
  logic       present;
  logic       slot_used;
  logic       used_now;

  assign position = {lb_addr, slot_word[19:16]};
  assign present = slot_word[20] && {1'b0, lb_addr} < lb_filled;
  assign used_now = present && position >= 10'd4 && position <= 10'd1019;

  always_ff @(posedge clk) begin
    if (rst) begin
      filter_slot <= 1'b0;
      update_slot <= 1'b0;
    end else begin
      filter_slot <= stage[2] && used_now && phase == FILTER;
      update_slot <= stage[2] && used_now && phase == UPDATE;
    end
  end

  logic [5:0] slot_index;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      slot_used <= used_now;
      slot_index <= lb_addr;
      slot_align <= position[1:0];
      slot_sample <= slot_word[15:0];
    end
  end

  // filtered-reference writes of the filter pass: every slot, each word when its last value is out
  logic       write_active;
  logic [2:0] write_phase;
  logic [5:0] write_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
    end else if (phase == FILTER && tick == 9'(FILTER_WRITE_DELAY)) begin
      write_active <= 1'b1;
    end else if (write_active && write_phase == 3'(INTERVAL - 1) && write_slot == 6'd63) begin
      write_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == FILTER && tick == 9'(FILTER_WRITE_DELAY)) begin
      write_phase <= 3'd0;
      write_slot <= 6'd0;
    end else if (write_active && write_phase == 3'(INTERVAL - 1)) begin
      write_phase <= 3'd0;
      write_slot <= write_slot + 6'd1;
    end else if (write_active) begin
      write_phase <= write_phase + 3'd1;
    end
  end

  logic       bank0_write;
  logic       bank1_write;
  logic [7:0] bank0_address;
  logic [7:0] bank1_address;

  always_comb begin
    bank0_write = 1'b0;
    bank1_write = 1'b0;
    bank0_address = 8'(3 * write_slot);
    bank1_address = 8'(2 * write_slot);
    for (int word = 0; word < 5; word++) begin
      if (write_active && int'(write_phase) == filter_word_cycle(word)) begin
        if (word % 2 == 0) begin
          bank0_write = 1'b1;
          bank0_address = 8'(3 * write_slot + word / 2);
        end else begin
          bank1_write = 1'b1;
          bank1_address = 8'(2 * write_slot + word / 2);
        end
      end
    end
  end

  // filtered-reference reads of the update pass: in cycle i of the precompensator lanes each
  // bank delivers the one word they need, read two edges ahead
  logic       bank0_read;
  logic       bank1_read;
  logic [7:0] bank0_read_address;
  logic [7:0] bank1_read_address;

  always_comb begin
    bank0_read = 1'b0;
    bank1_read = 1'b0;
    bank0_read_address = 8'(3 * slot_index);
    bank1_read_address = 8'(2 * slot_index);
    for (int cycle = 0; cycle < INTERVAL; cycle++) begin
      if (stage[3 + cycle] && slot_used && phase == UPDATE) begin
        if (precomp_word(cycle, 0) >= 0) begin
          bank0_read = 1'b1;
          bank0_read_address = 8'(3 * slot_index + precomp_word(cycle, 0) / 2);
        end
        if (precomp_word(cycle, 1) >= 0) begin
          bank1_read = 1'b1;
          bank1_read_address = 8'(2 * slot_index + precomp_word(cycle, 1) / 2);
        end
      end
    end
  end

  // memory control pins; the DAC read starts at word (p - 2) / 4
  logic       filter_read;
  logic       update_read;
  logic [7:0] dac_word;

  assign filter_read = stage[2] && phase == FILTER;
  assign update_read = stage[2] && phase == UPDATE;
  assign dac_word = position[9:2] - 8'(position[1:0] < 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      dac_ce <= 1'b0;
      dac_we <= 1'b0;
      ref_ce <= 1'b0;
      ref_we <= 1'b0;
      lb_ce <= 1'b0;
      lb_we <= 1'b0;
      fr0_ce <= 1'b0;
      fr0_we <= 1'b0;
      fr1_ce <= 1'b0;
      fr1_we <= 1'b0;
    end else begin
      dac_ce <= beat_write || (update_read && used_now) || (stage[3] && slot_used && phase == UPDATE);
      dac_we <= beat_write;
      ref_ce <= beat_write || ((filter_read || update_read) && used_now) || (|stage[4:3] && slot_used && phase == FILTER);
      ref_we <= beat_write;
      lb_ce <= lb_write || read_request;
      lb_we <= lb_write;
      fr0_ce <= bank0_write || bank0_read;
      fr0_we <= bank0_write;
      fr1_ce <= bank1_write || bank1_read;
      fr1_we <= bank1_write;
    end
  end

  // addresses: capture writes, then word by word after the slot's first read
  always_ff @(posedge clk) begin
    if (beat_write) begin
      dac_addr <= beat_index;
      ref_addr <= beat_index;
    end else if (filter_read) begin
      ref_addr <= position[9:2] - 8'd1;
    end else if (update_read) begin
      dac_addr <= dac_word;
      ref_addr <= position[9:2];
    end else if (|stage[4:3]) begin
      dac_addr <= dac_addr + 8'd1;
      ref_addr <= ref_addr + 8'd1;
    end
    if (lb_write) begin
      lb_addr <= lb_index;
    end else if (read_request) begin
      lb_addr <= read_slot;
    end
    if (bank0_write) begin
      fr0_addr <= bank0_address;
    end else if (bank0_read) begin
      fr0_addr <= bank0_read_address;
    end
    if (bank1_write) begin
      fr1_addr <= bank1_address;
    end else if (bank1_read) begin
      fr1_addr <= bank1_read_address;
    end
  end

endmodule
