// Directed testbench: window end without commit, core resets just before a commit's strobe,
// and the memory accesses of both passes at the memory clock pins, at the package's interval
module iqc_directed_tb;

  import iqc_pkg::*;
  import iqc_power_probe_pkg::*;

  // window timing after the capture-end edge E
  localparam int PASS_END = 128 * IQC_INTERVAL + 44;
  localparam int STROBE_DELAY = 128 * IQC_INTERVAL + 68;
  localparam int BEATS = 256;

  // packets and registers
  localparam logic [1:0] REQ_WRITE = 2'd0;
  localparam logic [1:0] REQ_READ = 2'd1;
  localparam logic [1:0] REQ_COMMAND = 2'd2;
  localparam logic [15:0] CMD_TRIGGER = 16'h0001;
  localparam logic [15:0] CMD_RESTORE = 16'h0002;
  localparam logic [15:0] REG_CONTROL = 16'h001;
  localparam logic [15:0] REG_STEP = 16'h002;
  localparam logic [15:0] REG_STATUS = 16'h004;
  localparam logic [15:0] REG_PRECOMP_TAP = 16'h030;
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_ARMED = 3'd1;
  localparam logic [2:0] STATE_CAPTURE = 3'd2;
  localparam logic [2:0] STATE_COMMIT = 3'd5;
  localparam logic [2:0] STATE_STARTUP = 3'd7;

  // Clock edges in ps. Core edges lie at 6 and 2 mod 8 ps and management edges at 5 mod 8 ps,
  // so no edge of one clock meets an edge of the other and every edge count is exact.
  localparam longint CORE_FIRST = 310;
  localparam longint CORE_PERIOD = 888;
  localparam longint MGMT_FIRST = 1373;
  localparam longint MGMT_PERIOD = 4000;

  // patience
  localparam int WORD_PATIENCE = 3000;
  localparam int STARTUP_POLLS = 20;

  logic         clk_core = 1'b0;
  logic         clk_mgmt = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_mgmt_n = 1'b0;
  logic         cap_valid = 1'b0;
  logic [159:0] cap_data = '0;
  logic         lb_valid = 1'b0;
  logic [19:0]  lb_data = '0;
  logic         cfg_in_valid = 1'b0;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_out_ready = 1'b1;
  logic         tap_strobe;
  logic [239:0] tap_data;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic [31:0]  cfg_out_data;
  logic [7:0]   scan_out;

  iqc dut (
    .clk_core      (clk_core),
    .clk_mgmt      (clk_mgmt),
    .rst_core_n    (rst_core_n),
    .rst_mgmt_n    (rst_mgmt_n),
    .cap_valid     (cap_valid),
    .cap_data      (cap_data),
    .tap_strobe    (tap_strobe),
    .tap_data      (tap_data),
    .lb_valid      (lb_valid),
    .lb_data       (lb_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  initial begin : core_clock
    #(CORE_FIRST / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2000.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2000.0);
    end
  end

  initial begin : mgmt_clock
    #(MGMT_FIRST / 1000.0);
    forever begin
      clk_mgmt = 1'b1;
      #(MGMT_PERIOD / 2000.0);
      clk_mgmt = 1'b0;
      #(MGMT_PERIOD / 2000.0);
    end
  end

  // Edge n is the n-th rising edge of clk_core. A value driven at a falling edge
  // is sampled at edge core_edge + 1.
  longint core_edge = 0;
  longint mgmt_edge = 0;
  always @(posedge clk_core) core_edge <= core_edge + 1;
  always @(posedge clk_mgmt) mgmt_edge <= mgmt_edge + 1;

  initial begin : watchdog
    #200_000;
    $display("DIRECTED FAIL: watchdog: no verdict after 200 us of simulated time (core edge %0d)", core_edge);
    $error("watchdog");
    $finish;
  end

  // verdicts
  int   item = 0;
  int   failures [4] = '{0, 0, 0, 0};
  logic stuck = 1'b0;

  function automatic void fail(input string message);
    failures[item]++;
    $display("DIRECTED FAIL: item %0d: %s (core edge %0d)", item, message, core_edge);
  endfunction

  // A check that leaves the bench without the state the rest of the case needs
  function automatic void give_up(input string message);
    fail(message);
    stuck = 1'b1;
  endfunction

  // The bench's own schedule went wrong, which says nothing of the design
  function automatic void bench_fault(input string message);
    failures[0]++;
    $display("DIRECTED FAIL: bench: %s (item %0d, core edge %0d)", message, item, core_edge);
    stuck = 1'b1;
  endfunction

  // tap bus
  longint       strobe_edges [$];
  logic [239:0] strobe_taps [$];

  always @(posedge clk_core) begin
    if (tap_strobe !== 1'b0) begin
      strobe_edges.push_back(core_edge + 1);
      strobe_taps.push_back(tap_data);
    end
  end

  // first strobe after edge `after`, waiting up to edge `limit`; -1 when none came
  task automatic wait_strobe(input longint after, input longint limit, output int index);
    index = -1;
    forever begin
      for (int n = 0; n < strobe_edges.size(); n++) begin
        if (strobe_edges[n] > after) begin
          index = n;
          return;
        end
      end
      if (core_edge > limit) begin
        return;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic until_edge(input longint target);
    while (core_edge < target) begin
      @(negedge clk_core);
    end
  endtask

  // ---------------------------------------------------------------------------
  // capture and loopback

  // Window data: the loopback equals the DAC sample at its position and the
  // reference is 16 times the DAC sample plus noise. The model then grows towards
  // unity while the precompensator error stays small and of zero mean, so each
  // window moves the taps without driving them into saturation.
  logic [159:0] beat [BEATS];
  logic [19:0]  slot_word [64];

  function automatic logic [11:0] reference(input logic signed [7:0] dac);
    int value;
    value = 16 * int'(dac) + int'($urandom_range(256)) - 128;
    value = value > 2047 ? 2047 : value < -2048 ? -2048 : value;
    return 12'(value);
  endfunction

  function automatic void fill_window();
    for (int index = 0; index < BEATS; index++) begin
      for (int sample = 0; sample < 4; sample++) begin
        logic [7:0] dac_i;
        logic [7:0] dac_q;
        dac_i = 8'($urandom);
        dac_q = 8'($urandom);
        beat[index][40*sample +: 40] = {dac_q, dac_i, reference(dac_q), reference(dac_i)};
        // slot k sits at position 16k + 8, sample 0 of beat 4k + 2
        if (sample == 0 && index % 4 == 2) begin
          slot_word[index / 4] = {4'd8, dac_q, dac_i};
        end
      end
    end
  endfunction

  // A window aligned at edge window_ta has a beat at each of the next 256 edges and
  // arrival j at window_ta + 4j, on the grid, so E = window_ta + 256. From edge
  // stream_from on, both buses are valid at every edge: the first arrival of an
  // armed window aligns it, the next one is early and leaves every slot absent,
  // and E falls 256 edges after the aligning one.
  longint window_ta = -1;
  longint stream_from = -1;

  always @(negedge clk_core) begin
    longint at;
    at = core_edge + 1;
    cap_valid <= 1'b0;
    cap_data <= {5{$urandom}};
    lb_valid <= 1'b0;
    lb_data <= 20'($urandom);
    if (window_ta >= 0 && at >= window_ta && at <= window_ta + BEATS) begin
      if (at == window_ta) begin
        lb_valid <= 1'b1;
      end else begin
        cap_valid <= 1'b1;
        cap_data <= beat[at - window_ta - 1];
        if ((at - window_ta) % 4 == 0) begin
          lb_valid <= 1'b1;
          lb_data <= slot_word[(at - window_ta) / 4 - 1];
        end
      end
    end else if (stream_from >= 0 && at >= stream_from) begin
      cap_valid <= 1'b1;
      lb_valid <= 1'b1;
    end
  end

  // new window data, aligned three edges from now; returns E
  task automatic start_window(output longint capture_end);
    fill_window();
    @(negedge clk_core);
    window_ta = core_edge + 3;
    capture_end = window_ta + BEATS;
  endtask

  // ---------------------------------------------------------------------------
  // configuration streams

  logic [31:0] responses [$];
  logic [7:0]  next_tag = 8'h00;
  longint      taken_edge = 0;

  always @(posedge clk_mgmt) begin
    if (cfg_out_valid && cfg_out_ready) begin
      responses.push_back(cfg_out_data);
    end
  end

  // one request word, offered from a falling edge of clk_mgmt
  task automatic send_word(input logic [31:0] word);
    int waited;
    cfg_in_valid <= 1'b1;
    cfg_in_data <= word;
    waited = 0;
    do begin
      @(posedge clk_mgmt);
      waited++;
    end while (!cfg_in_ready && waited < WORD_PATIENCE);
    taken_edge = core_edge;
    @(negedge clk_mgmt);
    cfg_in_valid <= 1'b0;
    if (waited >= WORD_PATIENCE) begin
      give_up($sformatf("request word %h not taken within %0d management cycles", word, WORD_PATIENCE));
    end
  endtask

  task automatic take_word(output logic [31:0] word);
    int waited;
    waited = 0;
    while (responses.size() == 0 && waited < WORD_PATIENCE) begin
      @(negedge clk_mgmt);
      waited++;
    end
    word = 32'h0;
    if (responses.size() == 0) begin
      give_up($sformatf("no response word within %0d management cycles", WORD_PATIENCE));
    end else begin
      word = responses.pop_front();
    end
  endtask

  // One request and its response, which must carry status OK. An aimed request
  // goes out at once from the falling edge that aim_header chose.
  longint header_edge = 0;

  task automatic request(input logic [1:0] opcode, input logic [15:0] address, input logic [31:0] data,
                         input logic aimed, output logic [31:0] read_data);
    logic [31:0] header;
    logic [31:0] response;
    read_data = 32'h0;
    if (stuck) begin
      return;
    end
    if (!aimed) begin
      @(negedge clk_mgmt);
    end
    header = {opcode, 6'h00, next_tag, address};
    send_word(header);
    header_edge = taken_edge;
    if (opcode == REQ_WRITE && !stuck) begin
      send_word(data);
    end
    if (!stuck) begin
      take_word(response);
    end
    if (!stuck && response != header) begin
      give_up($sformatf("request %h answered with %h", header, response));
    end
    if (opcode == REQ_READ && !stuck) begin
      take_word(read_data);
    end
    next_tag++;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    request(REQ_WRITE, address, value, 1'b0, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    request(REQ_READ, address, 32'h0, 1'b0, value);
  endtask

  task automatic command(input logic [15:0] code);
    logic [31:0] unused;
    request(REQ_COMMAND, code, 32'h0, 1'b0, unused);
  endtask

  // Waits for the falling edge of clk_mgmt after which the next rising edge, the
  // one that takes a header offered there, comes after core edge `target` - 1.
  longint aimed_edge = 0;

  task automatic aim_header(input longint target);
    forever begin
      @(negedge clk_mgmt);
      aimed_edge = (MGMT_FIRST + MGMT_PERIOD * mgmt_edge - CORE_FIRST) / CORE_PERIOD + 1;
      if (aimed_edge >= target) begin
        return;
      end
    end
  endtask

  function automatic void check_aim();
    if (!stuck && header_edge != aimed_edge) begin
      bench_fault($sformatf("a header aimed after core edge %0d was taken after edge %0d", aimed_edge, header_edge));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // resets and arming

  task automatic wait_startup();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (!stuck && status[2:0] == STATE_STARTUP && polls < STARTUP_POLLS);
    if (!stuck && status[2:0] != STATE_IDLE) begin
      give_up($sformatf("STATUS %h after start-up, expected idle", status));
    end
  endtask

  // both domains, with the buses idle and the bench's streams cleared
  task automatic restart();
    window_ta = -1;
    stream_from = -1;
    stuck = 1'b0;
    @(negedge clk_mgmt);
    rst_mgmt_n <= 1'b0;
    cfg_in_valid <= 1'b0;
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    repeat (8) @(negedge clk_core);
    rst_core_n <= 1'b1;
    repeat (4) @(negedge clk_mgmt);
    rst_mgmt_n <= 1'b1;
    responses.delete();
    wait_startup();
  endtask

  task automatic trigger_and_arm();
    logic [31:0] status;
    command(CMD_TRIGGER);
    read_register(REG_STATUS, status);
    if (!stuck && (status[2:0] != STATE_ARMED || status[3])) begin
      give_up($sformatf("STATUS %h after a TRIGGER from idle, expected armed and nothing pending", status));
    end
  endtask

  // strobe of a committing window at E + 128 * I + 68; returns its index
  task automatic expect_commit(input longint capture_end, output int index);
    wait_strobe(capture_end, capture_end + STROBE_DELAY + 8, index);
    if (index < 0) begin
      give_up($sformatf("no strobe from a committing window by E + %0d", STROBE_DELAY + 8));
    end else if (strobe_edges[index] != capture_end + STROBE_DELAY) begin
      give_up($sformatf("a committing window strobed at E + %0d, expected E + %0d",
                        strobe_edges[index] - capture_end, STROBE_DELAY));
    end
  endtask

  function automatic logic [31:0] tap_value(input logic [239:0] taps, input int tap);
    return 32'(signed'(taps[12*tap +: 12]));
  endfunction

  // ---------------------------------------------------------------------------
  // Window without commit, with a trigger held through it

  task automatic held_trigger();
    longint      capture_end;
    longint      pass_end;
    longint      arm_delay;
    longint      taken;
    longint      first_poll;
    longint      last_poll;
    logic [31:0] status;
    int          index;
    int          polls;
    int          bad_polls;

    // A held trigger is taken at the edge at which the sequencer leaves the
    // window's last phase, S + 1 after a commit. The window it starts shows that
    // edge through its own strobe, once we know how many edges later the capture
    // unit takes the first arrival of the stream. That count is measured here.
    write_register(REG_CONTROL, 32'h3);
    trigger_and_arm();
    start_window(capture_end);
    until_edge(capture_end - 200);
    command(CMD_TRIGGER);
    read_register(REG_STATUS, status);
    if (!stuck && (status[2:0] != STATE_CAPTURE || !status[3])) begin
      give_up($sformatf("STATUS %h in capture after a second TRIGGER, expected capture with a trigger pending", status));
    end
    stream_from = capture_end + 1;
    expect_commit(capture_end, index);
    if (stuck) begin
      return;
    end
    taken = strobe_edges[index] + 1;
    wait_strobe(strobe_edges[index], taken + BEATS + STROBE_DELAY + 32, index);
    stream_from = -1;
    if (index < 0) begin
      give_up("the trigger held through a commit started no window");
      return;
    end
    arm_delay = strobe_edges[index] - STROBE_DELAY - BEATS - taken;
    $display("item 1: a trigger held through a commit is taken at S + 1; its window is aligned %0d edges later", arm_delay);
    if (arm_delay < 0 || arm_delay > 8) begin
      give_up($sformatf("a trigger taken at S + 1 aligned its window %0d edges later", arm_delay));
      return;
    end

    // Identification only, so the window ends with its update pass at
    // E + 128 * I + 44 and the held trigger must be taken there. CONTROL is set
    // again before that, so the held trigger's window commits and its strobe
    // shows when it was taken.
    write_register(REG_CONTROL, 32'h1);
    trigger_and_arm();
    start_window(capture_end);
    pass_end = capture_end + PASS_END;
    until_edge(capture_end - 200);
    command(CMD_TRIGGER);
    write_register(REG_CONTROL, 32'h3);
    read_register(REG_STATUS, status);
    if (!stuck && (status[2:0] != STATE_CAPTURE || !status[3])) begin
      give_up($sformatf("STATUS %h in capture after a second TRIGGER, expected capture with a trigger pending", status));
    end
    stream_from = capture_end + 1;
    if (stuck) begin
      return;
    end

    // STATUS from the first edge after the update pass for 30 edges
    aim_header(pass_end + 1);
    polls = 0;
    bad_polls = 0;
    do begin
      request(REQ_READ, REG_STATUS, 32'h0, polls == 0, status);
      polls++;
      if (polls == 1) begin
        check_aim();
        first_poll = header_edge;
      end
      if (!stuck && (status[2:0] == STATE_COMMIT || status[3] || status[2:0] == STATE_IDLE)) begin
        bad_polls++;
        if (bad_polls == 1) begin
          fail($sformatf("STATUS %h (state %0d, trigger pending %0d) from a read taken at E + %0d, after the update pass of a window without commit ended at E + %0d",
                         status, status[2:0], status[3], header_edge - capture_end, PASS_END));
        end
      end
      last_poll = header_edge;
    end while (!stuck && header_edge <= pass_end + 30);
    $display("item 1: %0d STATUS reads taken from E + %0d to E + %0d, %0d of them in commit, idle or with the trigger pending",
             polls, first_poll - capture_end, last_poll - capture_end, bad_polls);

    wait_strobe(capture_end, pass_end + 1 + arm_delay + BEATS + STROBE_DELAY + 64, index);
    stream_from = -1;
    if (index < 0) begin
      give_up("the held trigger started no window");
      return;
    end
    if (strobe_edges[index] == capture_end + STROBE_DELAY) begin
      fail($sformatf("a window without commit strobed at E + %0d", STROBE_DELAY));
      wait_strobe(strobe_edges[index], pass_end + 1 + arm_delay + BEATS + STROBE_DELAY + 64, index);
      if (index < 0) begin
        give_up("the held trigger started no window");
        return;
      end
    end
    taken = strobe_edges[index] - STROBE_DELAY - BEATS - arm_delay;
    $display("item 1: the trigger held through a window without commit was taken at E + %0d", taken - capture_end);
    if (taken != pass_end) begin
      fail($sformatf("the trigger held through a window without commit was taken at E + %0d, expected E + %0d, where the update pass ends",
                     taken - capture_end, PASS_END));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Window without commit, with a restore that arrives after its update pass

  task automatic late_restore();
    longint       capture_end;
    longint       pass_end;
    longint       fastest;
    longint       slowest;
    longint       latency;
    logic [239:0] stored;
    int           index;

    write_register(REG_CONTROL, 32'h3);
    trigger_and_arm();
    start_window(capture_end);
    expect_commit(capture_end, index);
    if (stuck) begin
      return;
    end
    stored = strobe_taps[index];

    // restore latency from idle, from the edge that takes the header to the strobe
    fastest = 1 << 30;
    slowest = 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      until_edge(core_edge + 20 + 7 * attempt);
      command(CMD_RESTORE);
      wait_strobe(header_edge, header_edge + 200, index);
      if (index < 0) begin
        give_up("a RESTORE from idle sent no strobe within 200 edges");
        return;
      end
      latency = strobe_edges[index] - header_edge;
      fastest = latency < fastest ? latency : fastest;
      slowest = latency > slowest ? latency : slowest;
      if (strobe_taps[index] != stored) begin
        fail("a RESTORE from idle strobed taps other than those of the last commit");
      end
    end
    $display("item 1: a RESTORE from idle strobes %0d to %0d edges after its header is taken", fastest, slowest);

    write_register(REG_CONTROL, 32'h1);
    trigger_and_arm();
    start_window(capture_end);
    pass_end = capture_end + PASS_END;
    aim_header(pass_end + 1);
    begin
      logic [31:0] unused;
      request(REQ_COMMAND, CMD_RESTORE, 32'h0, 1'b1, unused);
    end
    check_aim();
    if (stuck) begin
      return;
    end
    wait_strobe(capture_end, header_edge + slowest + 64, index);
    if (index < 0) begin
      give_up($sformatf("no strobe within %0d edges of a RESTORE taken at E + %0d", slowest + 64, header_edge - capture_end));
      return;
    end
    latency = strobe_edges[index] - header_edge;
    $display("item 1: a RESTORE taken at E + %0d, after the update pass of a window without commit, strobed %0d edges later",
             header_edge - capture_end, latency);
    if (latency < fastest - 2 || latency > slowest + 2) begin
      fail($sformatf("a RESTORE taken at E + %0d, after the update pass of a window without commit, strobed %0d edges later; from idle it takes %0d to %0d",
                     header_edge - capture_end, latency, fastest, slowest));
    end
    if (strobe_taps[index] != stored) begin
      fail("the RESTORE after a window without commit strobed taps other than those of the last commit");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core reset with r0 = S - lead, S the strobe edge of a committing window

  int cuts_with_moved_taps = 0;

  task automatic cut_commit(input int lead);
    longint       capture_end;
    longint       strobe_due;
    longint       first_low;
    logic [239:0] last_taps;
    logic [11:0]  last_tag;
    logic [31:0]  status;
    logic [31:0]  readback [20];
    int           index;
    int           strobes;
    int           wrong_taps;
    int           first_wrong;

    // The model is zero after a reset, so a first window identifies it and
    // commits the taps that start-up loaded. The second one moves the taps.
    write_register(REG_STEP, 32'h0000_0808);
    write_register(REG_CONTROL, 32'h3);
    trigger_and_arm();
    start_window(capture_end);
    expect_commit(capture_end, index);
    if (stuck) begin
      return;
    end
    last_taps = strobe_taps[index];
    read_register(REG_STATUS, status);
    if (!stuck && !status[6]) begin
      give_up($sformatf("STATUS %h after a commit, expected tag_valid", status));
    end
    last_tag = status[27:16];

    trigger_and_arm();
    start_window(capture_end);
    strobe_due = capture_end + STROBE_DELAY;
    first_low = strobe_due - lead;
    if (stuck) begin
      return;
    end
    until_edge(first_low - 1);
    if (core_edge != first_low - 1) begin
      bench_fault("the core reset is late");
      return;
    end
    rst_core_n <= 1'b0;
    until_edge(first_low + 5);
    rst_core_n <= 1'b1;
    wait_startup();

    strobes = 0;
    for (int n = 0; n < strobe_edges.size(); n++) begin
      if (strobe_edges[n] > capture_end) begin
        strobes++;
        if (strobe_edges[n] != strobe_due) begin
          fail($sformatf("r0 = S - %0d: strobe at S + %0d", lead, strobe_edges[n] - strobe_due));
        end else begin
          cuts_with_moved_taps += strobe_taps[n] != last_taps ? 1 : 0;
          last_taps = strobe_taps[n];
          last_tag = last_tag + 12'd1;
        end
      end
    end

    read_register(REG_STATUS, status);
    for (int tap = 0; tap < TAPS; tap++) begin
      read_register(REG_PRECOMP_TAP + 16'(tap), readback[tap]);
    end
    if (stuck) begin
      return;
    end
    wrong_taps = 0;
    first_wrong = -1;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (readback[tap] != tap_value(last_taps, tap)) begin
        wrong_taps++;
        first_wrong = first_wrong < 0 ? tap : first_wrong;
      end
    end
    $display("item 2: r0 = S - %0d: %s at S, STATUS %h, PRECOMP_TAP %0s the taps last strobed",
             lead, strobes == 0 ? "no strobe" : "strobe", status, wrong_taps == 0 ? "holds" : "differs from");
    if (!status[6] || status[27:16] != last_tag) begin
      fail($sformatf("r0 = S - %0d, %s at S: after start-up STATUS.tag_valid is %0d and last_tag %0d; the taps last strobed were committed with tag %0d",
                     lead, strobes == 0 ? "no strobe" : "a strobe", status[6], status[27:16], last_tag));
    end
    if (wrong_taps != 0) begin
      fail($sformatf("r0 = S - %0d, %s at S: after start-up %0d of 20 PRECOMP_TAP differ from the taps last strobed (tap %0d reads %0d, strobed %0d)",
                     lead, strobes == 0 ? "no strobe" : "a strobe", wrong_taps, first_wrong,
                     signed'(readback[first_wrong]), signed'(tap_value(last_taps, first_wrong))));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Memory accesses of the filter and update passes, counted at the memory clock pins

  // The memory models report each rising edge at their clock pin with the ce and we that
  // they sample there (iqc_power_probe_pkg). An access is such an edge with ce high, and it
  // belongs to the core edge in whose time step it comes. Each core edge is judged 1 ps
  // after its rise, when every memory edge of that time step has come.
  localparam int MEMORIES = 6;
  localparam int FILTER_FIRST = 3;
  localparam int FILTER_LAST = 64 * IQC_INTERVAL + 18;
  localparam int UPDATE_FIRST = 64 * IQC_INTERVAL + 19;
  localparam int UPDATE_LAST = 128 * IQC_INTERVAL + 44;
  localparam int FILTER_PASS = 0;
  localparam int UPDATE_PASS = 1;

  longint counted_end = -1;
  int     pass_reads [2][MEMORIES];
  int     pass_writes [2][MEMORIES];
  int     double_edges = 0;
  int     memory_probes = 0;

  function automatic void clear_counts();
    for (int pass = 0; pass < 2; pass++) begin
      for (int unit = 0; unit < MEMORIES; unit++) begin
        pass_reads[pass][unit] = 0;
        pass_writes[pass][unit] = 0;
      end
    end
    double_edges = 0;
  endfunction

  always @(posedge clk_core) begin
    int  pass;
    int  unit;
    #0.001;
    pass = -1;
    if (counted_end >= 0 && core_edge >= counted_end + FILTER_FIRST && core_edge <= counted_end + FILTER_LAST) begin
      pass = FILTER_PASS;
    end else if (counted_end >= 0 && core_edge >= counted_end + UPDATE_FIRST && core_edge <= counted_end + UPDATE_LAST) begin
      pass = UPDATE_PASS;
    end
    memory_probes = 0;
    for (int index = 0; index < probe_count; index++) begin
      unit = probe_unit[index];
      if (unit >= DAC && unit <= TAP) begin
        memory_probes++;
        if (probe_rises[index] > 0 && pass >= 0) begin
          double_edges += probe_rises[index] > 1 ? 1 : 0;
          if (probe_rise_enable[index]) begin
            if (probe_rise_write[index]) begin
              pass_writes[pass][unit]++;
            end else begin
              pass_reads[pass][unit]++;
            end
          end
        end
        probe_rises[index] = 0;
      end
    end
  end

  // Slot k sits at position 16k + 8. The second and third windows move slot 0 to
  // position 3 and slot 63 to 1020, which leaves both unused: a slot is used when it is
  // present and 4 <= p <= 1019 (specification, Window position).
  int slot_offset [64];

  function automatic int place_slots(input int window);
    int used;
    used = 0;
    for (int slot = 0; slot < 64; slot++) begin
      slot_offset[slot] = 8;
    end
    if (window > 0) begin
      slot_offset[0] = 3;
      slot_offset[63] = 12;
    end
    for (int slot = 0; slot < 64; slot++) begin
      slot_word[slot][19:16] = 4'(slot_offset[slot]);
      used += 16 * slot + slot_offset[slot] >= 4 && 16 * slot + slot_offset[slot] <= 1019 ? 1 : 0;
    end
    return used;
  endfunction

  // expected accesses of a pass with u used slots (specification, Power rules)
  function automatic int expected_reads(input int pass, input int unit, input int used);
    case (unit)
      DAC: return pass == UPDATE_PASS ? 2 * used : 0;
      REF: return pass == UPDATE_PASS ? used : 3 * used;
      FR0: return pass == UPDATE_PASS ? 3 * used : 0;
      FR1: return pass == UPDATE_PASS ? 2 * used : 0;
      LB: return 64;
      default: return 0;
    endcase
  endfunction

  function automatic int expected_writes(input int pass, input int unit, input int used);
    case (unit)
      FR0: return pass == FILTER_PASS ? 3 * used : 0;
      FR1: return pass == FILTER_PASS ? 2 * used : 0;
      default: return 0;
    endcase
  endfunction

  task automatic pass_accesses();
    longint capture_end;
    int     used;
    int     index;
    string  pass_name;

    // STEP and CAPTURE keep their reset values
    write_register(REG_CONTROL, 32'h3);
    for (int window = 0; window < 3 && !stuck; window++) begin
      trigger_and_arm();
      if (stuck) begin
        return;
      end
      start_window(capture_end);
      used = place_slots(window);
      clear_counts();
      counted_end = capture_end;
      expect_commit(capture_end, index);
      counted_end = -1;
      if (stuck) begin
        return;
      end
      if (memory_probes != MEMORIES) begin
        bench_fault($sformatf("%0d memory probes reported, expected %0d", memory_probes, MEMORIES));
        return;
      end
      if (double_edges != 0) begin
        fail($sformatf("window %0d: %0d core edges with two rising edges at one memory clock pin", window, double_edges));
      end
      for (int pass = 0; pass < 2; pass++) begin
        pass_name = pass == UPDATE_PASS ? "update" : "filter";
        $display("item 3: window %0d, %0d used slots, %s pass: reads %0d %0d %0d %0d %0d %0d, writes %0d %0d %0d %0d %0d %0d (u_dac_mem, u_ref_mem, u_fr_mem0, u_fr_mem1, u_lb_mem, u_tap_mem)",
                 window, used, pass_name,
                 pass_reads[pass][DAC], pass_reads[pass][REF], pass_reads[pass][FR0], pass_reads[pass][FR1],
                 pass_reads[pass][LB], pass_reads[pass][TAP],
                 pass_writes[pass][DAC], pass_writes[pass][REF], pass_writes[pass][FR0], pass_writes[pass][FR1],
                 pass_writes[pass][LB], pass_writes[pass][TAP]);
        for (int unit = DAC; unit <= TAP; unit++) begin
          if (pass_reads[pass][unit] != expected_reads(pass, unit, used)) begin
            fail($sformatf("I = %0d, window %0d with %0d used slots: %s has %0d reads in the %s pass, expected %0d",
                           IQC_INTERVAL, window, used, unit_name(unit), pass_reads[pass][unit], pass_name,
                           expected_reads(pass, unit, used)));
          end
          if (pass_writes[pass][unit] != expected_writes(pass, unit, used)) begin
            fail($sformatf("I = %0d, window %0d with %0d used slots: %s has %0d writes in the %s pass, expected %0d",
                           IQC_INTERVAL, window, used, unit_name(unit), pass_writes[pass][unit], pass_name,
                           expected_writes(pass, unit, used)));
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------

  int items = 7;

  initial begin : main
    void'($value$plusargs("items=%d", items));
    $display("directed: update interval %0d, update pass end E + %0d, strobe E + %0d", IQC_INTERVAL, PASS_END, STROBE_DELAY);

    if (items[0]) begin
      item = 1;
      restart();
      held_trigger();
      restart();
      late_restore();
    end

    if (items[1]) begin
      item = 2;
      for (int lead = 8; lead >= 1; lead--) begin
        restart();
        cut_commit(lead);
      end
      $display("item 2: %0d strobes of cut windows carried taps that differ from the commit before", cuts_with_moved_taps);
      if (cuts_with_moved_taps == 0) begin
        fail("no strobe of a cut window carried new taps, so the tap comparison could not tell the slots apart");
      end
    end

    if (items[2]) begin
      item = 3;
      restart();
      pass_accesses();
    end

    $display("directed: end of run, item 1 %0d failed checks, item 2 %0d, item 3 %0d, bench %0d",
             failures[1], failures[2], failures[3], failures[0]);
    if (failures[0] + failures[1] + failures[2] + failures[3] == 0) begin
      $display("DIRECTED PASS");
    end else begin
      $error("directed checks failed");
    end
    $finish;
  end

endmodule
