// Memory clock gates of RTL 1.2, judged at the memories' clock pins

package iqc_memory_gate_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MEMORIES = 6;

  // probes by memory
  int      probes [MEMORIES] = '{default: 0};
  int      probes_unknown = 0;

  // Judging starts where the bench's power monitor starts, four edges after the
  // core reset is first sampled low, because the enables are random before that.
  logic    reset_seen = 1'b0;
  longint  reset_low = 0;
  longint  noted_edge = 0;

  // Window n holds the core edges from its t_a up to the edge before the next
  // window's t_a, and window 0 the edges before the first. Every edge of the run
  // lies in exactly one window, whether the bench drops, cuts or commits it.
  longint  window_start [$];
  longint  opens [longint];
  longint  accesses [longint];
  longint  scan_opens [MEMORIES] = '{default: 0};
  longint  first_judged = 0;
  longint  last_judged = 0;
  longint  edges_judged [MEMORIES] = '{default: 0};
  int      failures = 0;

  function automatic string memory_name(input int memory);
    case (memory)
      0: return "u_dac_mem";
      1: return "u_ref_mem";
      2: return "u_fr_mem0";
      3: return "u_fr_mem1";
      4: return "u_lb_mem";
      default: return "u_tap_mem";
    endcase
  endfunction

  // A flat netlist keeps the instance names inside escaped names, such as
  // \u_dac_mem.u_ram, so the name is searched anywhere in the path. The gate cell
  // is never looked at, because layout may resize it to any clock-gate cell.
  function automatic int memory_of(input string path);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      string name;
      name = memory_name(memory);
      for (int at = 0; at + name.len() <= path.len(); at++) begin
        if (path.substr(at, at + name.len() - 1) == name) begin
          return memory;
        end
      end
    end
    return -1;
  endfunction

  function automatic int add_probe(input string path);
    int memory;
    memory = memory_of(path);
    if (memory < 0) begin
      probes_unknown++;
      $display("memory gates: the memory model %s belongs to none of the six memories", path);
      return -1;
    end
    probes[memory]++;
    return memory;
  endfunction

  function automatic void fail(input string message, input longint core_edge);
    failures++;
    $display("BENCH FAIL: memory gate: %s (core edge %0d, %0.3f ns)", message, core_edge, $realtime);
    $error("%s", message);
    $finish;
  endfunction

  function automatic longint key(input longint window, input int memory);
    return window * MEMORIES + memory;
  endfunction

  function automatic longint window_of(input longint core_edge);
    for (int window = window_start.size(); window > 0; window--) begin
      if (window_start[window - 1] <= core_edge) begin
        return window;
      end
    end
    return 0;
  endfunction

  // reset and windows at the falling edge after rising edge core_edge, noted once
  function automatic void note_edge(input longint core_edge, input logic reset_n, input logic published,
                                    input longint ta);
    if (core_edge == noted_edge) begin
      return;
    end
    noted_edge = core_edge;
    if (reset_n !== 1'b1 && !reset_seen) begin
      reset_seen = 1'b1;
      reset_low = core_edge;
    end
    if (published === 1'b1 && (window_start.size() == 0 || ta > window_start[$])) begin
      window_start.push_back(ta);
    end
  endfunction

  function automatic logic judged(input longint core_edge);
    return reset_seen && core_edge >= reset_low + 4;
  endfunction

  // one probe on each memory
  function automatic void check_probes(input longint core_edge);
    if (probes_unknown > 0) begin
      fail($sformatf("%0d memory models outside the six memories", probes_unknown), core_edge);
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (probes[memory] != 1) begin
        fail($sformatf("%0d probes found on %s, expected 1", probes[memory], memory_name(memory)), core_edge);
      end
    end
  endfunction

  function automatic void judge(input int memory, input longint core_edge, input int rises, input logic enable,
                                input logic scan);
    longint at;
    if (first_judged == 0) begin
      first_judged = core_edge;
      check_probes(core_edge);
    end
    last_judged = core_edge > last_judged ? core_edge : last_judged;
    edges_judged[memory]++;
    if (enable !== 1'b0 && enable !== 1'b1) begin
      fail($sformatf("%s chip enable is %b at the rising edge", memory_name(memory), enable), core_edge);
    end
    if (scan !== 1'b0 && scan !== 1'b1) begin
      fail($sformatf("scan_en is %b at the rising edge", scan), core_edge);
    end
    if (rises > 1) begin
      fail($sformatf("%s clock pin rose %0d times in one high phase of the core clock", memory_name(memory), rises),
           core_edge);
    end
    if (rises == 1 && !enable && !scan) begin
      fail($sformatf("%s clock pin rose without an access, chip enable low and scan_en low", memory_name(memory)),
           core_edge);
    end
    if (rises == 0 && enable) begin
      fail($sformatf("%s accessed with its clock pin held low: chip enable high, no rising edge", memory_name(memory)),
           core_edge);
    end
    at = key(window_of(core_edge), memory);
    if (!opens.exists(at)) begin
      opens[at] = 0;
      accesses[at] = 0;
    end
    opens[at] += rises;
    accesses[at] += enable ? 1 : 0;
    scan_opens[memory] += rises == 1 && !enable ? 1 : 0;
  endfunction

  function automatic void report();
    longint open_total [MEMORIES];
    longint access_total [MEMORIES];
    longint edges;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      open_total[memory] = 0;
      access_total[memory] = 0;
    end
    for (int window = 0; window <= window_start.size(); window++) begin
      if (window > 0) begin
        $display("memory gates: window %0d from edge %0d", window, window_start[window - 1]);
      end
      for (int memory = 0; memory < MEMORIES; memory++) begin
        longint at;
        at = key(window, memory);
        if (opens.exists(at)) begin
          $display("memory gates: window %0d %s open %0d accesses %0d", window, memory_name(memory), opens[at],
                   accesses[at]);
          open_total[memory] += opens[at];
          access_total[memory] += accesses[at];
        end
      end
    end
    edges = edges_judged[0];
    for (int memory = 0; memory < MEMORIES; memory++) begin
      $display("memory gates: total %s open %0d accesses %0d scan %0d", memory_name(memory), open_total[memory],
               access_total[memory], scan_opens[memory]);
      edges = edges_judged[memory] < edges ? edges_judged[memory] : edges;
    end
    // the line that the make target requires: every memory judged at every edge
    if (failures == 0 && first_judged > 0 && edges == last_judged - first_judged + 1) begin
      $display("memory gates: checked %0d memories at %0d core edges (%0d to %0d) in %0d windows, 0 failures",
               MEMORIES, edges, first_judged, last_judged, window_start.size());
    end else begin
      $display("memory gates: not checked, %0d failures, %0d edges judged from edge %0d", failures, edges, first_judged);
    end
  endfunction

endpackage

module iqc_memory_gate_probe (
  input logic clock,
  input logic enable
);

  import iqc_memory_gate_pkg::*;

  int   memory;
  int   rises = 0;
  logic taken = 1'b0;
  logic scan = 1'b0;
  logic sampled = 1'b0;

  initial begin
    memory = add_probe($sformatf("%m"));
  end

  // The gated clock rises a few deltas after the core clock, in the same time
  // step, so a rise while the core clock is low is a stray edge.
  always @(posedge clock) begin
    if (iqc_tb.clk_core === 1'b1) begin
      rises++;
    end else if (memory >= 0 && judged(iqc_tb.core_edge)) begin
      fail($sformatf("%s clock pin rose while the core clock was low", memory_name(memory)), iqc_tb.core_edge);
    end
  end

  // scan_en as taken at the rising edge; the bench drives it at falling edges
  always @(posedge iqc_tb.clk_core) begin
    scan = iqc_tb.scan_en;
  end

  // The chip enable is read at the falling edge before the rising edge that
  // takes it, as the bench's power probes do, because a netlist's flops can
  // change it in the time step of the rising edge.
  always @(negedge iqc_tb.clk_core) begin
    note_edge(iqc_tb.core_edge, iqc_tb.rst_core_n, iqc_tb.window_published, iqc_tb.window_ta);
    if (memory >= 0 && sampled && judged(iqc_tb.core_edge)) begin
      judge(memory, iqc_tb.core_edge, rises, taken, scan);
    end
    rises = 0;
    taken = enable;
    sampled = 1'b1;
  end

endmodule

module iqc_memory_gate_report;

  final begin
    iqc_memory_gate_pkg::report();
  end

endmodule

bind fakeram_256x64 iqc_memory_gate_probe u_memory_gate_probe (.clock(clk), .enable(ce_in));
bind fakeram_256x128 iqc_memory_gate_probe u_memory_gate_probe (.clock(clk), .enable(ce_in));
bind fakeram7_64x21 iqc_memory_gate_probe u_memory_gate_probe (.clock(clk), .enable(ce_in));
bind fakeram7_64x28 iqc_memory_gate_probe u_memory_gate_probe (.clock(clk), .enable(ce_in));
bind iqc_tb iqc_memory_gate_report u_memory_gate_report ();
