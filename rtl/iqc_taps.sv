// Tap unit
//
// We own the tap bus and the tap store. A commit writes the precompensator accumulators into
// the next of the three store slots, header cleared first and tagged header last, and then
// strobes the rounded taps. After every core reset we read the whole store, resume tag and slot
// after the newest intact slot and load its accumulators without a strobe. A restore reads that
// slot again, checks all 21 words, and only then loads the accumulators and strobes their taps.
module iqc_taps
  import iqc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // sequencer
  input  logic         commit_start,
  input  logic         restore_start,
  output logic         taps_busy,
  output logic         taps_startup,

  // precompensator
  input  logic [479:0] acc_w,
  input  logic [239:0] precomp_tap,
  output logic         acc_load_en,
  output logic [4:0]   acc_load_index,
  output logic [23:0]  acc_load_value,

  // tap bus
  output logic         tap_strobe,
  output logic [239:0] tap_data,

  // tap store
  output logic         tap_ce,
  output logic         tap_we,
  output logic [5:0]   tap_addr,
  output logic [27:0]  tap_wd,
  input  logic [27:0]  tap_rd,

  // status
  output logic         restore_failed,
  output logic         tag_valid,
  output logic [11:0]  last_tag
);

  localparam logic [3:0] MARKER = 4'b1010;
  localparam int SLOT_WORDS = TAPS + 1;
  localparam int STORE_WORDS = 3 * SLOT_WORDS;

  typedef enum logic [3:0] {
    STATE_SCAN_START,
    STATE_SCAN,
    STATE_SCAN_DECIDE,
    STATE_IDLE,
    STATE_COMMIT_DATA,
    STATE_COMMIT_HEADER,
    STATE_COMMIT_STROBE,
    STATE_CHECK,
    STATE_LOAD,
    STATE_SETTLE,
    STATE_RESTORE_STROBE
  } state_t;

  function automatic logic [5:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd1: return 6'(SLOT_WORDS);
      2'd2: return 6'(2 * SLOT_WORDS);
      default: return 6'd0;
    endcase
  endfunction

  // tag a is newer than tag b when (a - b) mod 4096 lies in 1 .. 2047
  function automatic logic tag_newer(input logic [11:0] tag, input logic [11:0] other);
    logic [11:0] distance;
    distance = tag - other;
    return (distance != 12'd0) && !distance[11];
  endfunction

  state_t       state_q;
  logic         startup_q;
  logic         restore_failed_q;

  // newest intact slot known to us
  logic         newest_valid_q;
  logic [1:0]   newest_slot_q;
  logic [11:0]  newest_tag_q;
  logic [1:0]   next_slot;
  logic [11:0]  next_tag;

  // store port and read bursts
  logic         tap_ce_q;
  logic         tap_we_q;
  logic [5:0]   tap_addr_q;
  logic [27:0]  tap_wd_q;
  logic [5:0]   read_left_q;
  logic [4:0]   commit_index_q;
  logic [23:0]  commit_word;

  // read return and slot check
  logic         read_pending_q;
  logic         read_valid_q;
  logic [27:0]  rd_q;
  logic         checking;
  logic [4:0]   check_word_q;
  logic [1:0]   check_slot_q;
  logic [1:0]   done_slot_q;
  logic         slot_done_q;
  logic         slot_intact_q;
  logic [11:0]  slot_tag_q;

  // accumulator loads and tap bus
  logic         acc_load_en_q;
  logic [4:0]   acc_load_index_q;
  logic         tap_strobe_q;
  logic [239:0] tap_data_q;

  // next commit follows the newest slot, or slot 0 with tag 1 on an empty store
  always_comb begin
    if (!newest_valid_q) begin
      next_slot = 2'd0;
      next_tag = 12'd1;
    end else begin
      next_slot = (newest_slot_q == 2'd2) ? 2'd0 : newest_slot_q + 2'd1;
      next_tag = newest_tag_q + 12'd1;
    end
  end

  // accumulator for the data word being written
  always_comb begin
    commit_word = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (commit_index_q == 5'(t)) begin
        commit_word = acc_w[ACC_WIDTH*t +: ACC_WIDTH];
      end
    end
  end

  // sequence and store port control
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_SCAN_START;
      startup_q <= 1'b1;
      restore_failed_q <= 1'b0;
      newest_valid_q <= 1'b0;
      newest_slot_q <= 2'd0;
      newest_tag_q <= 12'd0;
      tap_ce_q <= 1'b0;
      tap_we_q <= 1'b0;
      tap_addr_q <= 6'd0;
      read_left_q <= 6'd0;
      commit_index_q <= 5'd0;
      tap_strobe_q <= 1'b0;
      tap_data_q <= '0;
    end else begin
      tap_strobe_q <= 1'b0;

      // read burst: consecutive addresses until the count runs out
      if (tap_ce_q && !tap_we_q) begin
        if (read_left_q != 6'd0) begin
          tap_addr_q <= tap_addr_q + 6'd1;
          read_left_q <= read_left_q - 6'd1;
        end else begin
          tap_ce_q <= 1'b0;
        end
      end

      case (state_q)
        STATE_SCAN_START: begin
          tap_ce_q <= 1'b1;
          tap_we_q <= 1'b0;
          tap_addr_q <= 6'd0;
          read_left_q <= 6'(STORE_WORDS - 1);
          state_q <= STATE_SCAN;
        end

        STATE_SCAN: begin
          if (slot_done_q) begin
            if (slot_intact_q && (!newest_valid_q || tag_newer(slot_tag_q, newest_tag_q))) begin
              newest_valid_q <= 1'b1;
              newest_slot_q <= done_slot_q;
              newest_tag_q <= slot_tag_q;
            end
            if (done_slot_q == 2'd2) begin
              state_q <= STATE_SCAN_DECIDE;
            end
          end
        end

        STATE_SCAN_DECIDE: begin
          if (newest_valid_q) begin
            tap_ce_q <= 1'b1;
            tap_we_q <= 1'b0;
            tap_addr_q <= slot_base(newest_slot_q) + 6'd1;
            read_left_q <= 6'(TAPS - 1);
            state_q <= STATE_LOAD;
          end else begin
            startup_q <= 1'b0;
            state_q <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (commit_start) begin
            tap_ce_q <= 1'b1;
            tap_we_q <= 1'b1;
            tap_addr_q <= slot_base(next_slot);
            commit_index_q <= 5'd0;
            state_q <= STATE_COMMIT_DATA;
          end else if (restore_start) begin
            if (newest_valid_q) begin
              restore_failed_q <= 1'b0;
              tap_ce_q <= 1'b1;
              tap_we_q <= 1'b0;
              tap_addr_q <= slot_base(newest_slot_q);
              read_left_q <= 6'(SLOT_WORDS - 1);
              state_q <= STATE_CHECK;
            end else begin
              restore_failed_q <= 1'b1;
            end
          end
        end

        STATE_COMMIT_DATA: begin
          tap_addr_q <= tap_addr_q + 6'd1;
          commit_index_q <= commit_index_q + 5'd1;
          if (commit_index_q == 5'(TAPS - 1)) begin
            state_q <= STATE_COMMIT_HEADER;
          end
        end

        STATE_COMMIT_HEADER: begin
          tap_addr_q <= slot_base(next_slot);
          state_q <= STATE_COMMIT_STROBE;
        end

        STATE_COMMIT_STROBE: begin
          tap_ce_q <= 1'b0;
          tap_we_q <= 1'b0;
          tap_strobe_q <= 1'b1;
          tap_data_q <= precomp_tap;
          newest_valid_q <= 1'b1;
          newest_slot_q <= next_slot;
          newest_tag_q <= next_tag;
          state_q <= STATE_IDLE;
        end

        STATE_CHECK: begin
          if (slot_done_q) begin
            if (slot_intact_q) begin
              tap_ce_q <= 1'b1;
              tap_we_q <= 1'b0;
              tap_addr_q <= slot_base(newest_slot_q) + 6'd1;
              read_left_q <= 6'(TAPS - 1);
              state_q <= STATE_LOAD;
            end else begin
              restore_failed_q <= 1'b1;
              state_q <= STATE_IDLE;
            end
          end
        end

        STATE_LOAD: begin
          if (acc_load_en_q && acc_load_index_q == 5'(TAPS - 1)) begin
            state_q <= STATE_SETTLE;
          end
        end

        // The rounded taps are registered one edge after the last load, so the
        // restore strobe takes them one edge later still.
        STATE_SETTLE: begin
          if (startup_q) begin
            startup_q <= 1'b0;
            state_q <= STATE_IDLE;
          end else begin
            state_q <= STATE_RESTORE_STROBE;
          end
        end

        STATE_RESTORE_STROBE: begin
          tap_strobe_q <= 1'b1;
          tap_data_q <= precomp_tap;
          state_q <= STATE_IDLE;
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // store write data: cleared header, data words, tagged header
  always_ff @(posedge clk) begin
    if (state_q == STATE_COMMIT_DATA) begin
      tap_wd_q <= {next_tag[3:0], commit_word};
    end else if (state_q == STATE_COMMIT_HEADER) begin
      tap_wd_q <= {MARKER, next_tag, ~next_tag};
    end else if (state_q == STATE_IDLE && commit_start) begin
      tap_wd_q <= '0;
    end
  end

  // read return, registered at the macro
  assign checking = (state_q == STATE_SCAN) || (state_q == STATE_CHECK);

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      rd_q <= tap_rd;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q && checking && check_word_q == 5'd0) begin
      slot_tag_q <= rd_q[23:12];
    end
  end

  // slot check and accumulator loads
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      read_valid_q <= 1'b0;
      check_word_q <= 5'd0;
      check_slot_q <= 2'd0;
      done_slot_q <= 2'd0;
      slot_done_q <= 1'b0;
      slot_intact_q <= 1'b0;
      acc_load_en_q <= 1'b0;
      acc_load_index_q <= 5'd0;
    end else begin
      read_pending_q <= tap_ce_q && !tap_we_q;
      read_valid_q <= read_pending_q;
      acc_load_en_q <= read_pending_q && (state_q == STATE_LOAD);
      slot_done_q <= 1'b0;

      if (read_valid_q && checking) begin
        if (check_word_q == 5'd0) begin
          slot_intact_q <= (rd_q[27:24] == MARKER) && (rd_q[23:12] == ~rd_q[11:0]);
        end else begin
          slot_intact_q <= slot_intact_q && (rd_q[27:24] == slot_tag_q[3:0]);
        end
        if (check_word_q == 5'(SLOT_WORDS - 1)) begin
          check_word_q <= 5'd0;
          check_slot_q <= check_slot_q + 2'd1;
          done_slot_q <= check_slot_q;
          slot_done_q <= 1'b1;
        end else begin
          check_word_q <= check_word_q + 5'd1;
        end
      end

      if (state_q != STATE_LOAD) begin
        acc_load_index_q <= 5'd0;
      end else if (acc_load_en_q) begin
        acc_load_index_q <= acc_load_index_q + 5'd1;
      end
    end
  end

  // outputs
  assign taps_busy = (state_q != STATE_IDLE) || commit_start || restore_start;
  assign taps_startup = startup_q;
  assign acc_load_en = acc_load_en_q;
  assign acc_load_index = acc_load_index_q;
  assign acc_load_value = rd_q[23:0];
  assign tap_strobe = tap_strobe_q;
  assign tap_data = tap_data_q;
  assign tap_ce = tap_ce_q;
  assign tap_we = tap_we_q;
  assign tap_addr = tap_addr_q;
  assign tap_wd = tap_wd_q;
  assign restore_failed = restore_failed_q;
  assign tag_valid = newest_valid_q;
  assign last_tag = newest_tag_q;

endmodule
