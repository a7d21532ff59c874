// Lofoten-IQC top level
//
// The top samples each reset port with a synchronizer in its own clock domain and gives every
// unit its own reset register, so that each register of the tree drives one unit. It places the
// clock gates of the filter engine, the two loops and the capture staging, and wires the window
// engine, the tap unit and the configuration unit to each other and to the six memories.
module iqc (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_mgmt,
  input  logic         rst_core_n,
  input  logic         rst_mgmt_n,

  // capture bus
  input  logic         cap_valid,
  input  logic [159:0] cap_data,

  // tap bus
  output logic         tap_strobe,
  output logic [239:0] tap_data,

  // loopback samples
  input  logic         lb_valid,
  input  logic [19:0]  lb_data,

  // configuration streams
  input  logic         cfg_in_valid,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_in_ready,
  output logic         cfg_out_valid,
  output logic [31:0]  cfg_out_data,
  input  logic         cfg_out_ready,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out

);

  // reset tree
  logic         core_reset_n_sync;
  logic         mgmt_reset_n_sync;
  logic         core_reset;
  logic         capture_reset_q;
  logic         sequencer_reset_q;
  logic         filter_reset_q;
  logic         ident_reset_q;
  logic         precomp_reset_q;
  logic         taps_reset_q;
  logic         config_core_reset_q;
  logic         config_mgmt_reset_q;
  logic [1:0]   reset_history_q;
  logic         gate_reset_q;

  // clock gates
  logic         filter_clk;
  logic         ident_clk;
  logic         precomp_clk;
  logic         stage_clk;
  logic         filter_gate_enable;
  logic         ident_gate_enable;
  logic         precomp_gate_enable;
  logic         stage_gate_enable;
  logic         load_hold_q;

  // configuration
  logic         trigger_cmd;
  logic         restore_cmd;
  logic [2:0]   cfg_control;
  logic [7:0]   cfg_step;
  logic [15:0]  cfg_capture;

  // sequencer
  logic         commit_start;
  logic         restore_start;
  logic         arm;
  logic         capture_cancel;
  logic [3:0]   grid_phase;
  logic [3:0]   lb_skip;
  logic [7:0]   lb_timeout;
  logic [2:0]   window_state;
  logic         trigger_pending;
  logic         restore_pending;
  logic [7:0]   dropped;
  logic [31:0]  windows;
  logic [6:0]   used;
  logic         ident_enable;
  logic         precomp_enable;
  logic [3:0]   mu_id;
  logic [3:0]   mu_pc;
  logic         filter_slot;
  logic         update_start;
  logic         update_slot;
  logic [1:0]   slot_align;
  logic [15:0]  slot_sample;
  logic         filter_clk_en;
  logic         loop_clk_en;

  // capture
  logic         capture_done;
  logic         capturing;
  logic         capture_clk_en;
  logic [6:0]   lb_filled;
  logic         beat_write;
  logic [7:0]   beat_index;
  logic         lb_write;
  logic [5:0]   lb_index;

  // loops and tap unit
  logic [239:0] model_tap;
  logic [31:0]  errpow_id;
  logic [479:0] acc_w;
  logic [239:0] precomp_tap;
  logic [31:0]  errpow_pc;
  logic         acc_load_en;
  logic [4:0]   acc_load_index;
  logic [23:0]  acc_load_value;
  logic         taps_busy;
  logic         taps_startup;
  logic         restore_failed;
  logic         tag_valid;
  logic [11:0]  last_tag;

  // memory ports
  logic         dac_ce;
  logic         dac_we;
  logic [7:0]   dac_addr;
  logic [63:0]  dac_wd;
  logic [63:0]  dac_rd;
  logic         ref_ce;
  logic         ref_we;
  logic [7:0]   ref_addr;
  logic [127:0] ref_wd;
  logic [127:0] ref_rd;
  logic         fr0_ce;
  logic         fr0_we;
  logic [7:0]   fr0_addr;
  logic [127:0] fr0_wd;
  logic [127:0] fr0_rd;
  logic         fr1_ce;
  logic         fr1_we;
  logic [7:0]   fr1_addr;
  logic [127:0] fr1_wd;
  logic [127:0] fr1_rd;
  logic         lb_ce;
  logic         lb_we;
  logic [5:0]   lb_addr;
  logic [20:0]  lb_wd;
  logic [20:0]  lb_rd;
  logic         tap_ce;
  logic         tap_we;
  logic [5:0]   tap_addr;
  logic [27:0]  tap_wd;
  logic [27:0]  tap_rd;

  // reset synchronizers
  iqc_sync u_sync_rst_core (
    .clk      (clk_core),
    .data_in  (rst_core_n),
    .data_out (core_reset_n_sync)
  );

  iqc_sync u_sync_rst_mgmt (
    .clk      (clk_mgmt),
    .data_in  (rst_mgmt_n),
    .data_out (mgmt_reset_n_sync)
  );

  assign core_reset = !core_reset_n_sync;

  // unit reset registers
  always_ff @(posedge clk_core) begin
    capture_reset_q <= core_reset;
    sequencer_reset_q <= core_reset;
    filter_reset_q <= core_reset;
    ident_reset_q <= core_reset;
    precomp_reset_q <= core_reset;
    taps_reset_q <= core_reset;
    config_core_reset_q <= core_reset;
  end

  always_ff @(posedge clk_mgmt) begin
    config_mgmt_reset_q <= !mgmt_reset_n_sync;
  end

  // The gates stay open while the unit resets are up and for two cycles after
  // they fall, so that the gated registers see every reset edge.
  always_ff @(posedge clk_core) begin
    reset_history_q <= {reset_history_q[0], core_reset};
    gate_reset_q <= core_reset || reset_history_q[0] || reset_history_q[1];
  end

  // The precompensator rounds its taps one edge after an accumulator load, so
  // its gate stays open for one cycle after the last load.
  always_ff @(posedge clk_core) begin
    load_hold_q <= acc_load_en;
  end

  // clock gates
  assign filter_gate_enable = filter_clk_en || gate_reset_q;
  assign ident_gate_enable = loop_clk_en || gate_reset_q;
  assign precomp_gate_enable = loop_clk_en || acc_load_en || load_hold_q || gate_reset_q;
  assign stage_gate_enable = capture_clk_en || gate_reset_q;

  iqc_clock_gate u_filter_gate (
    .clk       (clk_core),
    .enable    (filter_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  iqc_clock_gate u_ident_gate (
    .clk       (clk_core),
    .enable    (ident_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (ident_clk)
  );

  iqc_clock_gate u_precomp_gate (
    .clk       (clk_core),
    .enable    (precomp_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (precomp_clk)
  );

  iqc_clock_gate u_stage_gate (
    .clk       (clk_core),
    .enable    (stage_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // configuration
  iqc_config u_config (
    .clk_core        (clk_core),
    .clk_mgmt        (clk_mgmt),
    .rst_core        (config_core_reset_q),
    .rst_mgmt        (config_mgmt_reset_q),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_ready   (cfg_out_ready),
    .trigger_cmd     (trigger_cmd),
    .restore_cmd     (restore_cmd),
    .cfg_control     (cfg_control),
    .cfg_step        (cfg_step),
    .cfg_capture     (cfg_capture),
    .state           (window_state),
    .trigger_pending (trigger_pending),
    .restore_pending (restore_pending),
    .restore_failed  (restore_failed),
    .dropped         (dropped),
    .tag_valid       (tag_valid),
    .last_tag        (last_tag),
    .windows         (windows),
    .errpow_id       (errpow_id),
    .errpow_pc       (errpow_pc),
    .used            (used),
    .model_tap       (model_tap),
    .precomp_tap     (precomp_tap)
  );

  // window engine
  iqc_sequencer u_sequencer (
    .clk             (clk_core),
    .rst             (sequencer_reset_q),
    .trigger_cmd     (trigger_cmd),
    .restore_cmd     (restore_cmd),
    .cfg_control     (cfg_control),
    .cfg_step        (cfg_step),
    .cfg_capture     (cfg_capture),
    .taps_busy       (taps_busy),
    .taps_startup    (taps_startup),
    .commit_start    (commit_start),
    .restore_start   (restore_start),
    .arm             (arm),
    .capture_cancel  (capture_cancel),
    .grid_phase      (grid_phase),
    .lb_skip         (lb_skip),
    .lb_timeout      (lb_timeout),
    .capture_done    (capture_done),
    .capturing       (capturing),
    .lb_filled       (lb_filled),
    .beat_write      (beat_write),
    .beat_index      (beat_index),
    .lb_write        (lb_write),
    .lb_index        (lb_index),
    .state           (window_state),
    .trigger_pending (trigger_pending),
    .restore_pending (restore_pending),
    .dropped         (dropped),
    .windows         (windows),
    .used            (used),
    .ident_enable    (ident_enable),
    .precomp_enable  (precomp_enable),
    .mu_id           (mu_id),
    .mu_pc           (mu_pc),
    .filter_slot     (filter_slot),
    .update_start    (update_start),
    .update_slot     (update_slot),
    .slot_align      (slot_align),
    .slot_sample     (slot_sample),
    .filter_clk_en   (filter_clk_en),
    .loop_clk_en     (loop_clk_en),
    .dac_ce          (dac_ce),
    .dac_we          (dac_we),
    .dac_addr        (dac_addr),
    .ref_ce          (ref_ce),
    .ref_we          (ref_we),
    .ref_addr        (ref_addr),
    .lb_ce           (lb_ce),
    .lb_we           (lb_we),
    .lb_addr         (lb_addr),
    .lb_rd           (lb_rd),
    .fr0_ce          (fr0_ce),
    .fr0_we          (fr0_we),
    .fr0_addr        (fr0_addr),
    .fr1_ce          (fr1_ce),
    .fr1_we          (fr1_we),
    .fr1_addr        (fr1_addr)
  );

  iqc_capture u_capture (
    .clk            (clk_core),
    .clk_stage      (stage_clk),
    .rst            (capture_reset_q),
    .cap_valid      (cap_valid),
    .cap_data       (cap_data),
    .lb_valid       (lb_valid),
    .lb_data        (lb_data),
    .arm            (arm),
    .cancel         (capture_cancel),
    .grid_phase     (grid_phase),
    .lb_skip        (lb_skip),
    .lb_timeout     (lb_timeout),
    .capture_done   (capture_done),
    .capturing      (capturing),
    .capture_clk_en (capture_clk_en),
    .lb_filled      (lb_filled),
    .beat_write     (beat_write),
    .beat_index     (beat_index),
    .lb_write       (lb_write),
    .lb_index       (lb_index),
    .dac_wd         (dac_wd),
    .ref_wd         (ref_wd),
    .lb_wd          (lb_wd)
  );

  iqc_filter u_filter (
    .clk         (filter_clk),
    .rst         (filter_reset_q),
    .filter_slot (filter_slot),
    .slot_align  (slot_align),
    .ref_rd      (ref_rd[95:0]),
    .model_tap   (model_tap),
    .fr0_wd      (fr0_wd),
    .fr1_wd      (fr1_wd)
  );

  iqc_ident u_ident (
    .clk          (ident_clk),
    .rst          (ident_reset_q),
    .update_start (update_start),
    .update_slot  (update_slot),
    .slot_align   (slot_align),
    .slot_sample  (slot_sample),
    .ident_enable (ident_enable),
    .mu_id        (mu_id),
    .dac_rd       (dac_rd),
    .model_tap    (model_tap),
    .errpow_id    (errpow_id)
  );

  iqc_precomp u_precomp (
    .clk            (precomp_clk),
    .rst            (precomp_reset_q),
    .update_start   (update_start),
    .update_slot    (update_slot),
    .slot_align     (slot_align),
    .slot_sample    (slot_sample),
    .precomp_enable (precomp_enable),
    .mu_pc          (mu_pc),
    .ref_rd         (ref_rd[95:0]),
    .fr0_rd         (fr0_rd),
    .fr1_rd         (fr1_rd),
    .acc_load_en    (acc_load_en),
    .acc_load_index (acc_load_index),
    .acc_load_value (acc_load_value),
    .acc_w          (acc_w),
    .precomp_tap    (precomp_tap),
    .errpow_pc      (errpow_pc)
  );

  // tap unit
  iqc_taps u_taps (
    .clk            (clk_core),
    .rst            (taps_reset_q),
    .commit_start   (commit_start),
    .restore_start  (restore_start),
    .taps_busy      (taps_busy),
    .taps_startup   (taps_startup),
    .acc_w          (acc_w),
    .precomp_tap    (precomp_tap),
    .acc_load_en    (acc_load_en),
    .acc_load_index (acc_load_index),
    .acc_load_value (acc_load_value),
    .tap_strobe     (tap_strobe),
    .tap_data       (tap_data),
    .tap_ce         (tap_ce),
    .tap_we         (tap_we),
    .tap_addr       (tap_addr),
    .tap_wd         (tap_wd),
    .tap_rd         (tap_rd),
    .restore_failed (restore_failed),
    .tag_valid      (tag_valid),
    .last_tag       (last_tag)
  );

  // memories
  iqc_sram_256x64 u_dac_mem (
    .clk  (clk_core),
    .ce   (dac_ce),
    .we   (dac_we),
    .addr (dac_addr),
    .wd   (dac_wd),
    .rd   (dac_rd)
  );

  iqc_sram_256x128 u_ref_mem (
    .clk  (clk_core),
    .ce   (ref_ce),
    .we   (ref_we),
    .addr (ref_addr),
    .wd   (ref_wd),
    .rd   (ref_rd)
  );

  iqc_sram_256x128 u_fr_mem0 (
    .clk  (clk_core),
    .ce   (fr0_ce),
    .we   (fr0_we),
    .addr (fr0_addr),
    .wd   (fr0_wd),
    .rd   (fr0_rd)
  );

  iqc_sram_256x128 u_fr_mem1 (
    .clk  (clk_core),
    .ce   (fr1_ce),
    .we   (fr1_we),
    .addr (fr1_addr),
    .wd   (fr1_wd),
    .rd   (fr1_rd)
  );

  iqc_sram_64x21 u_lb_mem (
    .clk  (clk_core),
    .ce   (lb_ce),
    .we   (lb_we),
    .addr (lb_addr),
    .wd   (lb_wd),
    .rd   (lb_rd)
  );

  iqc_sram_64x28 u_tap_mem (
    .clk  (clk_core),
    .ce   (tap_ce),
    .we   (tap_we),
    .addr (tap_addr),
    .wd   (tap_wd),
    .rd   (tap_rd)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
