// Idle gates of core_clk and host_clk, seen at the pins, the gate cells and the ring's ports
`timescale 1ns / 1ps

// Probe state. The probes sit in the kit's gate cell and in the ring macro,
// whose instance names survive a flat netlist, so nothing here names a
// signal inside the chip.
package idle_probe_pkg;

  import tcon_tb_pkg::*;

  localparam int GATE_CORE = 0;
  localparam int GATE_NORTH = 1;
  localparam int GATE_HOST = 2;
  localparam int GATE_KINDS = 3;

  // Wake latency bounds of the interface, in core_clk edges after the ring write
  localparam int WAKE_MIN = 7;
  localparam int WAKE_MAX = 8;
  localparam int WAKE_LIMIT = 30;
  localparam int HISTORY = 1024;

  string gate_names[GATE_KINDS] = '{"core idle", "north", "host idle"};
  int gate_probes[GATE_KINDS] = '{default: 0};
  longint gate_pulses[GATE_KINDS] = '{default: 0};

  // Edge numbers from the bench's clock constants: core_clk rises at
  // 1 ns + k x 11.765 ns, host_clk at 4.3 ns + k x 20 ns. A time on an edge
  // gives that edge, a time between edges the one before.
  function automatic longint core_edge_at(realtime at);
    return (longint'(at * 1000.0) - 1000) / 11765;
  endfunction

  function automatic longint host_edge_at(realtime at);
    return (longint'(at * 1000.0) - 4300) / 20000;
  endfunction

  // Whether the core gate passed each recent edge
  longint history_edge[HISTORY] = '{default: -1};
  bit history_ran[HISTORY];

  function automatic void record_core_edge(longint edge_number, bit ran);
    history_edge[edge_number % HISTORY] = edge_number;
    history_ran[edge_number % HISTORY] = ran;
  endfunction

  function automatic bit core_gate_ran(longint edge_number);
    return history_edge[edge_number % HISTORY] == edge_number && history_ran[edge_number % HISTORY];
  endfunction

  longint host_history_edge[HISTORY] = '{default: -1};
  bit host_history_ran[HISTORY];

  function automatic void record_host_edge(longint edge_number, bit ran);
    host_history_edge[edge_number % HISTORY] = edge_number;
    host_history_ran[edge_number % HISTORY] = ran;
  endfunction

  // First edge from `from` up to `to` at which a gate stood, or -1
  function automatic longint first_core_closed(longint from, longint to);
    for (longint e = from; e < to; e++)
      if (history_edge[e % HISTORY] == e && !history_ran[e % HISTORY])
        return e;
    return -1;
  endfunction

  function automatic longint first_host_closed(longint from, longint to);
    for (longint e = from; e < to; e++)
      if (host_history_edge[e % HISTORY] == e && !host_history_ran[e % HISTORY])
        return e;
    return -1;
  endfunction

  function automatic string plain_path(string path);
    string name = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != 8'h5c && path[i] != 8'h20)
        name = {name, path.substr(i, i)};
    return name;
  endfunction

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Unit gates carry the probe too and are left alone
  function automatic int register_gate(string path);
    string name = plain_path(path);
    int kind = -1;
    if (has_text(name, "u_core_idle.u_gate"))
      kind = GATE_CORE;
    else if (has_text(name, "u_north_gate"))
      kind = GATE_NORTH;
    else if (has_text(name, "u_host_idle.u_gate"))
      kind = GATE_HOST;
    if (kind >= 0)
      gate_probes[kind]++;
    return kind;
  endfunction

  // Ring writes against the words taken from the link, from the power-on
  // clear on
  int ring_next = -1;
  longint ring_writes = 0;
  logic [31:0] ring_expected[$];
  longint arrival_of[longint];

  // Words timed from their write to the parser's take
  typedef struct {
    int address;
    longint arrival;
  } timed_word_t;

  bit timing = 0;
  timed_word_t unread[$];
  longint wake_count[2][WAKE_LIMIT + 1];

  // A write's arrival is the first core edge after it
  function automatic void ring_write(logic [8:0] address, logic [31:0] data, realtime at);
    longint arrival = core_edge_at(at) + 1;
    logic [31:0] expected;
    if (ring_next < 0)
      return;
    if (ring_expected.size() == 0) begin
      fail($sformatf("ring write %0d at address %0d with no word taken from the link", ring_writes, address));
    end else begin
      expected = ring_expected.pop_front();
      if (data !== expected)
        fail($sformatf("ring write %0d carries %h, the link took %h", ring_writes, data, expected));
    end
    if (address !== 9'(ring_next))
      fail($sformatf("ring write %0d at address %0d, expected %0d", ring_writes, address, ring_next));
    ring_next = (int'(address) + 1) % RING_WORDS;
    arrival_of[ring_writes] = arrival;
    ring_writes++;
    if (timing)
      unread.push_back('{int'(address), arrival});
  endfunction

  // The parser takes a word two edges after its read request, since rd_data
  // comes from the register at the macro
  function automatic void ring_read(logic [8:0] address, realtime at);
    longint taken = core_edge_at(at) + 2;
    foreach (unread[i])
      if (unread[i].address == int'(address)) begin
        longint edges = taken - unread[i].arrival + 1;
        bit closed = !core_gate_ran(unread[i].arrival);
        if (edges < WAKE_MIN || edges > WAKE_MAX)
          fail($sformatf("word at ring address %0d taken at the core edge %0d after its write (gate %s at its arrival), expected %0d or %0d",
                         address, edges, closed ? "closed" : "open", WAKE_MIN, WAKE_MAX));
        if (edges >= 0 && edges <= WAKE_LIMIT)
          wake_count[closed][edges]++;
        unread.delete(i);
        return;
      end
  endfunction

endpackage

module idle_gate_probe (
    input logic GCLK
);

  import idle_probe_pkg::*;

  int kind = -1;

  initial kind = register_gate($sformatf("%m"));

  always @(posedge GCLK)
    if (kind >= 0)
      gate_pulses[kind]++;

endmodule

module idle_ring_probe (
    input logic        A_CLK,
    input logic        A_MEN,
    input logic        A_WEN,
    input logic [8:0]  A_ADDR,
    input logic [31:0] A_DIN,
    input logic        A_BIST_EN,
    input logic        B_CLK,
    input logic        B_MEN,
    input logic        B_REN,
    input logic [8:0]  B_ADDR,
    input logic        B_BIST_EN
);

  import idle_probe_pkg::*;

  always @(posedge A_CLK)
    if (A_BIST_EN === 1'b0 && A_MEN === 1'b1 && A_WEN === 1'b1)
      ring_write(A_ADDR, A_DIN, $realtime);

  always @(posedge B_CLK)
    if (B_BIST_EN === 1'b0 && B_MEN === 1'b1 && B_REN === 1'b1)
      ring_read(B_ADDR, $realtime);

endmodule

bind sg13g2_slgcp_1 idle_gate_probe u_idle_gate_probe (.GCLK(GCLK));

bind RM_IHPSG13_2P_512x32_c2_bm_bist idle_ring_probe u_idle_ring_probe (
    .A_CLK    (A_CLK),
    .A_MEN    (A_MEN),
    .A_WEN    (A_WEN),
    .A_ADDR   (A_ADDR),
    .A_DIN    (A_DIN),
    .A_BIST_EN(A_BIST_EN),
    .B_CLK    (B_CLK),
    .B_MEN    (B_MEN),
    .B_REN    (B_REN),
    .B_ADDR   (B_ADDR),
    .B_BIST_EN(B_BIST_EN)
);

module idle_tb;

  import tcon_model_pkg::*;
  import tcon_tb_pkg::*;
  import idle_probe_pkg::*;

  logic core_clk;
  logic host_clk;
  logic core_rst_n;
  logic host_rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic bist_start;

  wire [7:0] host_data;
  wire host_valid;
  wire host_ready;
  wire [7:0] src_data;
  wire src_clk;
  wire src_latch;
  wire src_enable;
  wire gate_start;
  wire gate_step;
  wire gate_enable;
  wire [3:0] scan_out;
  wire bist_done;
  wire bist_fail;

  localparam realtime CORE_PERIOD = 11.765;
  localparam realtime CORE_HIGH = 5.882;
  localparam realtime HOST_PERIOD = 20.0;
  localparam realtime HOST_FIRST_EDGE = 4.3;

  // Quiet stretches that count as idle, and the bounds on waking up
  localparam int IDLE_CORE_EDGES = 24;
  localparam int IDLE_HOST_EDGES = 12;
  localparam int READY_HOST_CYCLES = 100;
  localparam int SETTLE_CYCLES = 400;
  localparam int LATE_RELEASE_CYCLES = 85000;
  localparam int BIST_CYCLES = 50000;
  localparam int FUNCTIONAL_GRACE = 8;

  realtime core_period = CORE_PERIOD;
  string test_name = "";
  int seed = 1;
  int core_awake = 0;
  logic core_active;
  longint release_cycle = 0;

  onitsha_tcon dut (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .host_rst_n (host_rst_n),
      .host_clk   (host_clk),
      .host_data  (host_data),
      .host_valid (host_valid),
      .host_ready (host_ready),
      .src_data   (src_data),
      .src_clk    (src_clk),
      .src_latch  (src_latch),
      .src_enable (src_enable),
      .gate_start (gate_start),
      .gate_step  (gate_step),
      .gate_enable(gate_enable),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out),
      .bist_start (bist_start),
      .bist_done  (bist_done),
      .bist_fail  (bist_fail)
  );

  host_driver host (
      .host_clk  (host_clk),
      .host_rst_n(host_rst_n),
      .host_ready(host_ready),
      .host_data (host_data),
      .host_valid(host_valid)
  );

  panel_monitor panel (
      .core_clk   (core_clk),
      .active     (core_active),
      .src_data   (src_data),
      .src_clk    (src_clk),
      .src_latch  (src_latch),
      .src_enable (src_enable),
      .gate_start (gate_start),
      .gate_step  (gate_step),
      .gate_enable(gate_enable)
  );

  // Pins at rest
  initial begin
    core_clk = 1'b0;
    host_clk = 1'b0;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    bist_start = 1'b0;
    if ($value$plusargs("period_ns=%f", core_period)
        && (core_period < CORE_PERIOD - 0.0005 || core_period > CORE_PERIOD + 0.0005))
      fail($sformatf("bench: +period_ns=%0.4f, but the clock below makes %0.3f ns", core_period, CORE_PERIOD));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "host_reset_idle";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    tracker = new();
  end

  // Clocks from constant delays only, as in the chip bench, so that every
  // edge falls on the grid that core_edge_at and host_edge_at assume
  // Stopped clocks keep their grid: a stopped edge is left out, not moved
  bit clocks_on = 1;

  initial begin
    #1.0;
    forever begin
      core_clk = clocks_on;
      #(CORE_HIGH);
      core_clk = 1'b0;
      #(CORE_PERIOD - CORE_HIGH);
    end
  end

  initial begin
    #(HOST_FIRST_EDGE);
    forever begin
      host_clk = clocks_on;
      #(HOST_PERIOD / 2);
      host_clk = 1'b0;
      #(HOST_PERIOD / 2);
    end
  end

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_awake <= 0;
    else if (core_awake < 4)
      core_awake <= core_awake + 1;

  assign core_active = core_rst_n && core_awake >= 3 && test_mode == 1'b0;

  always @(posedge core_clk)
    if (core_cycle % 64 == 0 && core_active)
      tracker.poll();

  always @(posedge core_clk)
    if (stop_requested) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end

  // Words on their way through the link
  logic [31:0] link_words[$];
  longint accepted_seen = 0;

  function automatic void take_accepted();
    while (accepted_seen < host_words_accepted) begin
      if (link_words.size() == 0)
        fail("bench: the link took a word that was never queued");
      else
        ring_expected.push_back(link_words.pop_front());
      accepted_seen++;
    end
  endfunction

  function automatic void link_abort();
    take_accepted();
    link_words.delete();
    host_abort();
  endfunction

  function automatic void ring_clear();
    link_abort();
    accepted_seen = host_words_accepted;
    ring_expected.delete();
    unread.delete();
    ring_next = 0;
  endfunction

  // Core side, judged at each falling edge for the rising edge before it.
  // A test sets core_open_from to an edge from which the core gate must pass
  // every edge, and sets it back to -1.
  longint core_edge = -1;
  longint core_seen = 0;
  longint north_seen = 0;
  longint core_quiet = 0;
  longint core_open_from = -1;
  bit core_forced = 0;
  bit probes_checked = 0;
  int functional_edges = 0;
  int frames_ended = 0;
  longint frame_end_edge = -1;
  longint edges_checked_open = 0;

  always @(negedge core_clk) begin
    bit core_ran;
    bit north_ran;
    bit forced_now;

    if (!probes_checked) begin
      for (int i = 0; i < GATE_KINDS; i++)
        if (gate_probes[i] != 1)
          fail($sformatf("bench: %0d probes on the %s gate", gate_probes[i], gate_names[i]));
      probes_checked = 1;
    end

    core_edge = core_edge_at($realtime);
    core_ran = gate_pulses[GATE_CORE] != core_seen;
    north_ran = gate_pulses[GATE_NORTH] != north_seen;
    core_seen = gate_pulses[GATE_CORE];
    north_seen = gate_pulses[GATE_NORTH];
    record_core_edge(core_edge, core_ran);
    core_quiet = core_ran ? 0 : core_quiet + 1;

    if (north_ran != core_ran)
      fail($sformatf("north gate %s at core edge %0d while the core idle gate %s", north_ran ? "ran" : "stood",
                     core_edge, core_ran ? "ran" : "stood"));

    // A core reset held over a whole cycle opens the gate
    forced_now = core_rst_n !== 1'b1;
    if (core_forced && forced_now && !core_ran)
      fail($sformatf("core idle gate closed at edge %0d in a core reset", core_edge));
    core_forced = forced_now;

    if (core_open_from >= 0 && core_edge >= core_open_from) begin
      edges_checked_open++;
      if (!core_ran)
        fail($sformatf("core idle gate closed at edge %0d, %0d edges into a stretch in which it must run",
                       core_edge, core_edge - core_open_from));
    end

    // Functional mode leaves the test outputs low
    functional_edges = test_mode !== 1'b0 ? 0 : functional_edges + 1;
    if (core_active && host_rst_n === 1'b1 && functional_edges > FUNCTIONAL_GRACE)
      if (scan_out !== 4'h0 || bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail($sformatf("functional mode with scan_out %h, bist_done %b, bist_fail %b", scan_out, bist_done,
                       bist_fail));

    if (unread.size() > 0 && core_edge > unread[0].arrival + WAKE_LIMIT) begin
      fail($sformatf("word at ring address %0d not taken %0d edges after its arrival", unread[0].address,
                     WAKE_LIMIT));
      void'(unread.pop_front());
    end

    if (frames_done != frames_ended) begin
      frames_ended = frames_done;
      frame_end_edge = core_edge;
    end
  end

  // Host side, judged the same way
  longint host_edge = -1;
  longint host_seen = 0;
  longint host_quiet = 0;
  bit host_forced = 0;

  always @(negedge host_clk) begin
    bit host_ran;
    bit forced_now;

    host_edge = host_edge_at($realtime);
    host_ran = gate_pulses[GATE_HOST] != host_seen;
    host_seen = gate_pulses[GATE_HOST];
    host_quiet = host_ran ? 0 : host_quiet + 1;
    record_host_edge(host_edge, host_ran);

    forced_now = host_rst_n !== 1'b1;
    if (host_forced && forced_now && !host_ran)
      fail($sformatf("host idle gate closed at host edge %0d in a host reset", host_edge));
    host_forced = forced_now;

    if (host_rst_n !== 1'b1 && host_ready !== 1'b0)
      fail("host_ready high while host_rst_n is low");
    take_accepted();
  end

  function automatic bit chip_idle();
    return core_quiet >= IDLE_CORE_EDGES && host_quiet >= IDLE_HOST_EDGES;
  endfunction

  // Common steps
  task automatic wait_cycles(int count);
    for (; count > 16; count -= 16) begin
      #(CORE_PERIOD * 15.5);
      @(posedge core_clk);
    end
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_host_cycles(int count);
    repeat (count) @(posedge host_clk);
  endtask

  task automatic send(logic [31:0] words[$]);
    host_queue(words);
    foreach (words[i])
      link_words.push_back(words[i]);
  endtask

  task automatic wait_sent(int limit = 3000000);
    longint start = core_cycle;
    while (host_busy()) begin
      wait_cycles(16);
      if (core_cycle - start > limit) begin
        fail("the link did not take the queued bytes");
        return;
      end
    end
    wait_host_cycles(2);
  endtask

  task automatic send_wait(logic [31:0] words[$]);
    send(words);
    wait_sent();
  endtask

  task automatic wait_idle(string what, int limit = 40000);
    longint start = core_cycle;
    while (!chip_idle()) begin
      wait_cycles(4);
      if (core_cycle - start > limit) begin
        fail($sformatf("idle gates still open %0d cycles %s", limit, what));
        return;
      end
    end
  endtask

  // host_ready within a bound after a release, at a host edge
  task automatic wait_ready(int limit, string what, output int cycles);
    cycles = 0;
    while (host_ready !== 1'b1) begin
      @(posedge host_clk);
      #1;
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("host_ready did not rise within %0d host cycles %s", limit, what));
        return;
      end
    end
  endtask

  // The first byte queued must go at the first rising edge with host_ready
  // high, which the driver reads in the middle of the cycle before
  task automatic expect_first_byte(string what);
    int queued = host_bytes.size();
    while (1) begin
      @(negedge host_clk);
      if (host_ready === 1'b1)
        break;
    end
    @(posedge host_clk);
    #2;
    if (host_bytes.size() != queued - 1)
      fail($sformatf("the first byte was not taken at the first host_ready edge (%s)", what));
  endtask

  task automatic power_on(bit mode, bit wait_ready_high = 1);
    int cycles;
    test_mode = mode;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    core_open_from = -1;
    ring_clear();
    wait_host_cycles(4);
    wait_cycles(4);
    tracker.core_reset();
    #3.1;
    host_rst_n = 1'b1;
    #2.7;
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    if (!mode && wait_ready_high) begin
      core_open_from = core_edge_at($realtime) + 1;
      wait_ready(FRAME_CYCLES + 2000, "after the power-on reset", cycles);
      core_open_from = -1;
      if (core_cycle - release_cycle < FRAME_CYCLES)
        fail($sformatf("host_ready rose %0d cycles after the core reset release, before the clearing pass ended",
                       core_cycle - release_cycle));
    end
  endtask

  task automatic wait_frames_done(int count, int limit = 2000000);
    longint start = core_cycle;
    while (frames_done < count) begin
      wait_cycles(32);
      if (core_cycle - start > limit) begin
        fail($sformatf("only %0d of %0d frames came", frames_done, count));
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit = 2000000);
    longint start = core_cycle;
    while (host_busy() || !tracker.quiet()) begin
      wait_cycles(32);
      if (core_cycle - start > limit) begin
        fail("the chip did not settle");
        return;
      end
    end
  endtask

  task automatic setup(int variant, int period, int limit);
    logic [31:0] w[$];
    add_load(w, variant);
    add_register(w, REG_FRAME_PERIOD, period);
    add_register(w, REG_CHARGE_LIMIT, limit);
    send_wait(w);
    wait_cycles(SCAN_MAX);
    wait_quiet();
  endtask

  task automatic require(bit condition, string what);
    if (!condition)
      fail($sformatf("test scenario did not occur: %s", what));
  endtask

  task automatic require_setup(bit condition, string what);
    if (!condition) begin
      fail($sformatf("test cannot be set up: %s", what));
      finish_run(0);
    end
  endtask

  function automatic pixel_t model_pixel(int row, int column);
    return tracker.model().pixel[row * COLUMNS + column];
  endfunction

  // Host reset while both gates are closed. The core sees it two edges
  // later and then runs until the flush is acknowledged, which is after the
  // host is released. host_ready rises three host edges at most after the
  // acknowledge falls, inside the core gate's drain of 8 edges, so the core
  // gate must pass every edge from the third after the reset until then.
  task automatic idle_host_reset(string what, output int ready_cycles);
    require_setup(chip_idle(), $sformatf("both idle gates closed before the host reset %s", what));
    @(posedge host_clk);
    #(HOST_PERIOD * 0.41);
    host_rst_n = 1'b0;
    core_open_from = core_edge_at($realtime) + 3;
    link_abort();
    tracker.host_reset(core_cycle);
    #(HOST_PERIOD / 3);
    if (host_ready !== 1'b0)
      fail($sformatf("host_ready high during the host reset %s", what));
    #(HOST_PERIOD * 3.3);
    host_rst_n = 1'b1;
    wait_ready(READY_HOST_CYCLES, $sformatf("after the host reset %s", what), ready_cycles);
    core_open_from = -1;
    if (ready_cycles < 2)
      fail($sformatf("host_ready rose %0d host cycles after the host reset %s", ready_cycles, what));
  endtask

  // Colors that the charge limit holds at 0 and lets start at 4095, from rest
  function automatic void held_colors(ref int colors[$]);
    tcon_frame_model m = tracker.model().copy();
    colors.delete();
    for (int x = 1; x < COLORS; x++) begin
      m.charge_limit = 0;
      if (m.may_start(0, x, 0))
        continue;
      m.charge_limit = 4095;
      if (m.may_start(0, x, 0))
        colors.push_back(x);
    end
  endfunction

  // One small rectangle for each held window, apart from every other
  localparam int SLOT_COUNT = 60;

  function automatic void add_slot_window(ref logic [31:0] w[$], input int slot, int color);
    int pair0 = 12 * (slot % 10);
    int row0 = 2 + 20 * (slot / 10);
    add_fill(w, color, pair0, pair0 + 9, row0, row0 + 12);
  endfunction

  // Held windows become visible in the frame after the limit is raised
  task automatic release_held(int slots[$], int colors[$]);
    logic [31:0] w[$];
    int first;
    add_register(w, REG_CHARGE_LIMIT, 4095);
    add_fill(w, colors[0], 0, 3, 121, 121);
    first = frames_done;
    send_wait(w);
    wait_frames_done(first + 1);
    foreach (slots[i]) begin
      pixel_t p = model_pixel(2 + 20 * (slots[i] / 10) + 6, 24 * (slots[i] % 10) + 10);
      require(p.in_transition && p.target == colors[i],
              $sformatf("held window %0d started once the limit was raised", slots[i]));
    end
  endtask

  task automatic finish_run(int min_frames);
    if (tracker.frames_checked < min_frames)
      fail($sformatf("only %0d frames were checked, the test needs %0d", tracker.frames_checked, min_frames));
    note($sformatf("%0d frames checked, %0d words sent, %0d ring writes checked, %0d edges checked open",
                   tracker.frames_checked, host_words_accepted, ring_writes, edges_checked_open));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Tests
  task automatic test_host_reset_idle();
    logic [31:0] w[$];
    int cycles;

    power_on(0);
    setup(4, 0, 4095);
    wait_idle("after the load");
    idle_host_reset("while idle", cycles);
    note($sformatf("host_ready back %0d host cycles after the host reset release", cycles));
    wait_idle("after the host reset", SETTLE_CYCLES);

    add_fill(w, 3, 0, 124, 20, 30);
    send_wait(w);
    wait_frames_done(1);
    require(model_pixel(25, 10).in_transition && model_pixel(25, 10).target == 3, "window after the host reset applied");
    finish_run(1);
  endtask

  // A host reset held while the label idles (DR-29). The parser waits in
  // its flush steps until the host side is released, so the core gate must
  // pass every edge over the whole held stretch: the power cost that the
  // interface specification warns the board of. Once host_rst_n is released,
  // host_ready comes back, both gates close again within the settle bound,
  // and the next packet is applied.
  localparam int HELD_HOST_RESET_CYCLES = 30000;

  task automatic test_held_host_reset();
    logic [31:0] w[$];
    int cycles;
    longint checked_before;

    power_on(0);
    setup(4, 0, 4095);
    wait_idle("after the load");
    require_setup(chip_idle(), "both idle gates closed before the held host reset");
    @(posedge host_clk);
    #(HOST_PERIOD * 0.41);
    host_rst_n = 1'b0;
    core_open_from = core_edge_at($realtime) + 3;
    link_abort();
    tracker.host_reset(core_cycle);
    checked_before = edges_checked_open;
    wait_cycles(HELD_HOST_RESET_CYCLES);
    require(edges_checked_open - checked_before >= HELD_HOST_RESET_CYCLES - 4,
            "core gate checked over the held host reset");
    if (host_ready !== 1'b0)
      fail("host_ready high during the held host reset");
    #(HOST_PERIOD * 0.37);
    host_rst_n = 1'b1;
    wait_ready(READY_HOST_CYCLES, "after the held host reset", cycles);
    core_open_from = -1;
    note($sformatf("host_ready back %0d host cycles after the held host reset's release", cycles));
    wait_idle("after the held host reset", SETTLE_CYCLES);

    add_fill(w, 5, 0, 124, 60, 70);
    send_wait(w);
    wait_frames_done(frames_done + 1);
    require(model_pixel(65, 10).in_transition && model_pixel(65, 10).target == 5,
            "window after the held host reset applied");
    finish_run(1);
  endtask

  // The board releases host_rst_n long after core_rst_n at power-up
  task automatic test_late_host_release();
    logic [31:0] w[$];
    int cycles;

    test_mode = 1'b0;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    ring_clear();
    wait_host_cycles(4);
    wait_cycles(4);
    tracker.core_reset();
    #3.1;
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    core_open_from = core_edge_at($realtime) + 1;
    wait_cycles(LATE_RELEASE_CYCLES);
    require(edges_checked_open >= LATE_RELEASE_CYCLES - 2, "core gate checked over the late release");
    #(HOST_PERIOD * 0.37);
    host_rst_n = 1'b1;
    wait_ready(READY_HOST_CYCLES, "after the late host release", cycles);
    core_open_from = -1;
    note($sformatf("host_ready high %0d host cycles after the host release", cycles));

    setup(5, 0, 4095);
    wait_idle("after the load");
    add_fill(w, 2, 0, 124, 40, 50);
    send_wait(w);
    wait_frames_done(1);
    require(model_pixel(45, 100).in_transition && model_pixel(45, 100).target == 2, "window after the late release applied");
    finish_run(1);
  endtask

  // The first byte of a packet at the first host edge with host_ready high,
  // after power-on and after host resets while idle, then a few edges later
  task automatic test_first_byte();
    logic [31:0] w[$];
    int colors[$];
    int slots[$];
    int slot_colors[$];
    int cycles;
    int queued;

    power_on(0, 0);
    add_load(w, 6);
    send(w);
    expect_first_byte("after power-on");
    wait_sent();
    w.delete();
    add_register(w, REG_FRAME_PERIOD, 0);
    add_register(w, REG_CHARGE_LIMIT, 0);
    send_wait(w);
    wait_cycles(SCAN_MAX);
    wait_quiet();
    held_colors(colors);
    require_setup(colors.size() > 0, "a color that the limit holds");
    wait_idle("after the load");

    // Offset -1: the byte waits at the pins through the flush
    for (int offset = -1; offset < 8; offset++) begin
      int slot = offset + 1;
      int color = colors[slot % colors.size()];
      int first = frames_done;
      w.delete();
      add_slot_window(w, slot, color);
      if (offset < 0) begin
        require_setup(chip_idle(), "both idle gates closed before the host reset");
        @(posedge host_clk);
        #(HOST_PERIOD * 0.41);
        host_rst_n = 1'b0;
        link_abort();
        tracker.host_reset(core_cycle);
        #(HOST_PERIOD * 3.3);
        host_rst_n = 1'b1;
        send(w);
        expect_first_byte("queued during the host reset");
      end else begin
        idle_host_reset($sformatf("before the byte at offset %0d", offset), cycles);
        repeat (offset) @(posedge host_clk);
        #1;
        queued = host_bytes.size();
        send(w);
        @(posedge host_clk);
        #2;
        if (host_bytes.size() != queued + 7)
          fail($sformatf("first byte %0d host cycles after host_ready rose was not taken at once", offset));
      end
      wait_sent();
      wait_frames_done(first + 1);
      wait_idle("after the held window's frame");
      slots.push_back(slot);
      slot_colors.push_back(color);
    end
    release_held(slots, slot_colors);
    finish_run(slots.size() + 1);
  endtask

  // Close-edge trials: packet B lands near the core gate's close that
  // follows either packet A (after_frame 0) or the end of a frame
  typedef struct {
    bit after_frame;
    int delay;
    longint reference;
    longint close;
    longint header;
    longint last;
    longint host_reference;
    longint host_close;
    longint host_first;
  } trial_t;

  trial_t trials[$];

  task automatic close_trial(bit after_frame, int delay, int slot, int color, bit window = 1);
    logic [31:0] a[$];
    logic [31:0] b[$];
    trial_t t;
    int sent_frames;
    longint writes;
    longint a_last = -1;

    t.after_frame = after_frame;
    t.delay = delay;
    if (window)
      add_slot_window(b, slot, color);
    else
      add_register(b, REG_CHARGE_LIMIT, 0);
    if (!after_frame) begin
      wait_idle("before a close-edge trial");
      add_register(a, REG_CHARGE_LIMIT, 0);
      timing = 1;
      @(posedge host_clk);
      #1;
      a_last = ring_writes + a.size() - 1;
      send(a);
      while (host_busy()) begin
        @(posedge host_clk);
        #1;
      end
      t.host_reference = host_edge_at($realtime);
    end else begin
      timing = 1;
      @(posedge host_clk);
      #1;
      // wait_frames_done looks every 32 cycles, up to 19 host cycles late
      t.host_reference = host_edge_at(frame_end_edge * CORE_PERIOD + 1.0) + 24;
      if (host_edge_at($realtime) > t.host_reference)
        fail("bench: frame end seen too late for a close-edge trial");
    end
    while (host_edge_at($realtime) < t.host_reference + delay) begin
      @(posedge host_clk);
      #1;
    end
    t.host_first = host_edge_at($realtime) + 1;
    sent_frames = frames_done;
    writes = (after_frame ? ring_writes : a_last + 1) + b.size();
    send(b);
    while (ring_writes < writes && host_edge_at($realtime) < t.host_first + 40)
      @(posedge host_clk);
    require_setup(ring_writes == writes, "the close-edge packet written into the ring");
    t.reference = after_frame ? frame_end_edge : arrival_of[a_last];
    t.header = arrival_of[writes - b.size()];
    t.last = arrival_of[writes - 1];
    wait_cycles(WAKE_LIMIT + 4);
    timing = 0;
    t.close = first_core_closed(t.reference, t.header + 2);
    t.host_close = first_host_closed(t.host_reference, t.host_first);
    trials.push_back(t);
    if (window)
      wait_frames_done(sent_frames + 1);
  endtask

  // Wake latencies seen so far, as text
  function automatic string wake_text(bit closed);
    string text = "";
    for (int e = 0; e <= WAKE_LIMIT; e++)
      if (wake_count[closed][e] > 0)
        text = {text, $sformatf(" %0d edges x%0d", e, wake_count[closed][e])};
    return text == "" ? " none" : text;
  endfunction

  localparam int OFFSET_LOW = -3;
  localparam int OFFSET_HIGH = 3;
  localparam int PASSES = 8;

  function automatic bit all_covered(ref bit last_covered[2][int], ref bit header_covered[2][int]);
    for (int o = OFFSET_LOW; o <= OFFSET_HIGH; o++)
      if (!(last_covered[0].exists(o) || last_covered[1].exists(o))
          || !(header_covered[0].exists(o) || header_covered[1].exists(o)))
        return 0;
    return 1;
  endfunction

  // The close comes a fixed number of edges after the reference, unless the
  // packet's header has woken the core by then
  function automatic void judge_trial(longint drain, ref bit last_covered[2][int], ref bit header_covered[2][int],
                                      ref bit host_covered[2][int]);
    trial_t t = trials[$];
    longint close_at = t.reference + drain;
    longint expected = close_at < t.header + 2 ? close_at : -1;
    int last = int'(t.last - close_at);
    int header = int'(t.header - close_at);
    if (t.close != expected)
      fail($sformatf("core gate closed at edge %0d, expected %0d (reference %0d, header arrives at %0d)", t.close,
                     expected, t.reference, t.header));
    last_covered[t.after_frame][last] = 1;
    header_covered[t.after_frame][header] = 1;
    if (t.host_close >= 0)
      host_covered[t.after_frame][int'(t.host_first - t.host_close)] = 1;
    if (verbose)
      note($sformatf("trial %0d: %s, delay %0d host cycles, header at %0d, last word at %0d edges from the close",
                     trials.size() - 1, t.after_frame ? "after a frame" : "after a packet", t.delay, header, last));
  endfunction

  task automatic test_close_edge();
    int colors[$];
    int slots[$];
    int slot_colors[$];
    int slot = 0;
    longint drain[2];
    int spread[2];
    int delays[2] = '{16, 110};
    int header_offset[2];
    int low[2];
    int high[2];
    bit last_covered[2][int];
    bit header_covered[2][int];
    bit host_covered[2][int];
    string text;

    power_on(0);
    setup(2, 0, 0);
    held_colors(colors);
    require_setup(colors.size() > 0, "a color that the limit holds");

    // Each kind first far from the close, to find the close edge. Packet
    // trials send a register write and are repeated with the phase moved by
    // whole core cycles against host_clk. Each frame-end trial sends a held
    // window, whose frame is the reference of the next one.
    for (int kind = 0; kind < 2; kind++) begin
      trial_t t;
      close_trial(kind, delays[kind], slot, colors[slot % colors.size()], kind);
      if (kind) begin
        slots.push_back(slot);
        slot_colors.push_back(colors[slot % colors.size()]);
        slot++;
      end
      t = trials[$];
      require_setup(t.close >= 0, "the core gate closed before the calibration packet");
      drain[kind] = t.close - t.reference;
      spread[kind] = int'(t.last - t.header);
      header_offset[kind] = int'(t.header - t.close);
      low[kind] = delays[kind] + int'($floor((OFFSET_LOW - spread[kind] - header_offset[kind]) / 1.7));
      high[kind] = delays[kind] + int'($ceil((OFFSET_HIGH - header_offset[kind]) / 1.7));
      if (low[kind] < 0)
        low[kind] = 0;
      note($sformatf("%s: core gate closes %0d edges after the reference, host gate at host edge %0d of %0d",
                     kind ? "after a frame" : "after a packet", drain[kind], t.host_close - t.host_reference,
                     t.host_first - t.host_reference));
      if (kind == 0) begin
        logic [31:0] w[$];
        for (int pass = 0; pass < PASSES; pass++)
          for (int delay = low[0]; delay <= high[0] + 4; delay++) begin
            wait_idle("before a close-edge trial");
            wait_cycles((5 * pass) % 12);
            close_trial(0, delay, slot, 0, 0);
            judge_trial(drain[0], last_covered, header_covered, host_covered);
          end
        add_slot_window(w, slot, colors[slot % colors.size()]);
        slots.push_back(slot);
        slot_colors.push_back(colors[slot % colors.size()]);
        slot++;
        send(w);
        wait_frames_done(frames_done + 1);
      end
    end
    for (int delay = low[1]; delay <= high[1]; delay++) begin
      require_setup(slot < SLOT_COUNT, "a free rectangle for each close-edge trial");
      close_trial(1, delay, slot, colors[slot % colors.size()]);
      slots.push_back(slot);
      slot_colors.push_back(colors[slot % colors.size()]);
      slot++;
      judge_trial(drain[1], last_covered, header_covered, host_covered);
    end

    for (int o = OFFSET_LOW; o <= OFFSET_HIGH; o++) begin
      if (!(last_covered[0].exists(o) || last_covered[1].exists(o)))
        fail($sformatf("no trial had its last word arrive %0d edges from the core gate's close", o));
      if (!(header_covered[0].exists(o) || header_covered[1].exists(o)))
        fail($sformatf("no trial had its header arrive %0d edges from the core gate's close", o));
    end
    for (int kind = 0; kind < 2; kind++) begin
      text = "";
      foreach (header_covered[kind][o])
        text = {text, $sformatf(" %0d", o)};
      text = {text, "; last word at"};
      foreach (last_covered[kind][o])
        text = {text, $sformatf(" %0d", o)};
      text = {text, "; first byte after the host gate's close at"};
      foreach (host_covered[kind][o])
        text = {text, $sformatf(" %0d", o)};
      note($sformatf("%s: header at%s", kind ? "after a frame" : "after a packet", text));
    end
    note($sformatf("%0d trials; wake latency with the core gate closed at arrival:%s", trials.size(), wake_text(1)));
    note($sformatf("wake latency with the core gate running at arrival:%s", wake_text(0)));
    require(wake_text(0) != " none" && wake_text(1) != " none", "words arriving with the core gate closed and running");

    release_held(slots, slot_colors);
    finish_run(slots.size() + 1);
  endtask

  // test_mode is static: it changes only with the clocks stopped. The core
  // gate then runs for the six edges that its history takes.
  task automatic set_test_mode(logic value);
    longint pulses;
    @(negedge core_clk);
    clocks_on = 0;
    #(HOST_PERIOD * 2);
    test_mode = value;
    #(HOST_PERIOD * 2);
    clocks_on = 1;
    pulses = gate_pulses[GATE_CORE];
    repeat (6) @(posedge core_clk);
    #1;
    if (gate_pulses[GATE_CORE] - pulses != 6)
      fail($sformatf("core gate ran %0d times in the 6 edges after test_mode changed to %b",
                     gate_pulses[GATE_CORE] - pulses, value));
    wait_cycles(2);
  endtask

  task automatic test_bist_from_idle();
    logic [31:0] w[$];
    longint start;
    int cycles;

    power_on(0);
    setup(3, 0, 4095);
    wait_idle("after the load");

    // In bist mode the gates open only for the run
    set_test_mode(1'b1);
    wait_idle("in bist mode before the start", 200);
    #(CORE_PERIOD * 0.37);
    bist_start = 1'b1;
    start = core_cycle;
    core_open_from = core_edge_at($realtime) + 3;
    while (bist_done !== 1'b1 && core_cycle - start < BIST_CYCLES + 5000)
      wait_cycles(1);
    core_open_from = -1;
    cycles = int'(core_cycle - start);
    note($sformatf("BIST from idle: bist_done after %0d cycles", cycles));
    if (bist_done !== 1'b1)
      fail($sformatf("bist_done did not rise within %0d cycles", BIST_CYCLES + 5000));
    else if (cycles > BIST_CYCLES)
      fail($sformatf("BIST took %0d cycles", cycles));
    if (bist_fail !== 1'b0)
      fail($sformatf("bist_fail is %b", bist_fail));
    wait_cycles(5);
    bist_start = 1'b0;
    wait_idle("after the BIST run", 200);

    // Back to functional mode: reset, load, one window
    set_test_mode(1'b0);
    power_on(0);
    setup(3, 0, 4095);
    wait_idle("after the load that follows BIST");
    add_fill(w, 3, 0, 124, 60, 70);
    send_wait(w);
    wait_frames_done(frames_done + 1);
    require(model_pixel(65, 10).in_transition && model_pixel(65, 10).target == 3, "window after BIST applied");
    finish_run(1);
  endtask

  // Core reset while idle: open from the reset through the clearing pass and
  // the flush that follows it
  task automatic test_core_reset_idle();
    logic [31:0] w[$];
    int cycles;
    int edges;

    power_on(0);
    setup(5, 0, 4095);
    w.delete();
    add_register(w, REG_BAND, 1);
    add_register(w, REG_CHARGE_LIMIT, 40);
    send_wait(w);
    wait_quiet();
    wait_idle("after the load");

    @(posedge host_clk);
    #(HOST_PERIOD * 0.27);
    core_rst_n = 1'b0;
    core_open_from = core_edge_at($realtime) + 1;
    for (edges = 0; edges < 3 && host_ready !== 1'b0; edges++) begin
      @(posedge host_clk);
      #1;
    end
    if (host_ready !== 1'b0)
      fail("host_ready still high three host cycles after the core reset");
    link_abort();
    tracker.core_reset();
    wait_host_cycles(6);
    #(CORE_PERIOD * 0.6);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    wait_ready(FRAME_CYCLES + 2000, "after the core reset", cycles);
    core_open_from = -1;
    if (core_cycle - release_cycle < FRAME_CYCLES)
      fail($sformatf("host_ready rose %0d cycles after the core reset release, before the clearing pass ended",
                     core_cycle - release_cycle));
    note($sformatf("host_ready back %0d cycles after the core reset release", core_cycle - release_cycle));
    wait_idle("after the core reset", SETTLE_CYCLES);

    setup(6, 0, 4095);
    wait_idle("after the load");
    w.delete();
    add_fill(w, 1, 0, 124, 0, 30);
    send_wait(w);
    wait_frames_done(frames_done + 1);
    require(model_pixel(10, 10).in_transition && model_pixel(10, 10).target == 1, "window after the core reset applied");
    require(tracker.model().band == 0, "band register reset");
    finish_run(1);
  endtask

  // Run the test named by +test, under a watchdog
  initial begin
    int limit_ms;
    #2;
    case (test_name)
      "close_edge": limit_ms = 14;
      default: limit_ms = 6;
    endcase
    fork
      begin
        repeat (limit_ms) #1.0e6;
        fail($sformatf("watchdog: test %s still running after %0d ms", test_name, limit_ms));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    note($sformatf("test %s, core_clk %0.3f ns, host_clk %0.3f ns", test_name, CORE_PERIOD, HOST_PERIOD));
    case (test_name)
      "host_reset_idle": test_host_reset_idle();
      "late_host_release": test_late_host_release();
      "first_byte": test_first_byte();
      "close_edge": test_close_edge();
      "bist_from_idle": test_bist_from_idle();
      "core_reset_idle": test_core_reset_idle();
      "held_host_reset": test_held_host_reset();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run(0);
      end
    endcase
  end

endmodule
