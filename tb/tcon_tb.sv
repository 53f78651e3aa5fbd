// Chip-level bench of onitsha_tcon, checked against the frame-level model
`timescale 1ns / 1ps

module tcon_tb;

  import tcon_model_pkg::*;
  import tcon_tb_pkg::*;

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

`ifdef CHIP_PROBES
  // The probe bench also checks the clock gates and macro ports from inside
  // the chip (tb/chip_probes.sv); the pin-level bench has none of this.
  import tcon_probe_pkg::*;

  gate_monitor gates (
      .core_clk  (core_clk),
      .core_rst_n(core_rst_n),
      .host_rst_n(host_rst_n),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .bist_start(bist_start),
      .bist_done (bist_done)
  );
`endif

  // Clocks and pins at rest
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
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    tracker = new();
  end

  // Clocks. Every delay in the bench is a constant. A delay computed at run
  // time makes Verilator evaluate all clocked logic of the design in its
  // active region, which made every run a quarter slower. Halves of 5.882 and
  // 5.883 ns keep the core clock's period exact.
  initial begin
    #1.0;
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
      #(CORE_PERIOD - CORE_HIGH);
    end
  end

  initial begin
    #(HOST_FIRST_EDGE);
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD / 2);
      host_clk = 1'b0;
      #(HOST_PERIOD / 2);
    end
  end

  // The core domain counts as running two cycles after its reset is released
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_awake <= 0;
    else if (core_awake < 4)
      core_awake <= core_awake + 1;

  assign core_active = core_rst_n && core_awake >= 3 && test_mode == 1'b0;

  // Functional mode leaves the test outputs low
  always @(negedge core_clk)
    if (core_active && host_rst_n)
      if (scan_out !== 4'h0 || bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail($sformatf("functional mode with scan_out %h, bist_done %b, bist_fail %b", scan_out, bist_done,
                       bist_fail));

  always @(posedge core_clk)
    if (core_cycle % 64 == 0 && core_active)
      tracker.poll();

  always @(posedge core_clk)
    if (stop_requested) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end

  // Common steps
  // Long waits go in steps of 16 cycles, so that the task does not wake at
  // every edge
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

  // host_ready must stay low through the clearing pass after a core release
  task automatic wait_host_ready(bit after_core_release);
    longint start = core_cycle;
    while (host_ready !== 1'b1) begin
      wait_cycles(4);
      if (core_cycle - start > 80000) begin
        fail("host_ready did not rise");
        return;
      end
    end
    if (after_core_release && core_cycle - release_cycle < FRAME_CYCLES)
      fail($sformatf("host_ready rose %0d cycles after the core reset release, before the clearing pass ended",
                     core_cycle - release_cycle));
    note($sformatf("host_ready high, %0d cycles after the release", core_cycle - release_cycle));
  endtask

  // The first byte queued must go at the first rising edge with host_ready high
  task automatic expect_first_byte();
    int queued = host_bytes.size();
    while (1) begin
      @(negedge host_clk);
      if (host_ready === 1'b1)
        break;
    end
    @(posedge host_clk);
    #2;
    if (host_bytes.size() != queued - 1)
      fail("the first byte was not taken at the first host_ready edge");
  endtask

  task automatic power_on(bit mode);
    test_mode = mode;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    host_abort();
    wait_host_cycles(4);
    wait_cycles(4);
    tracker.core_reset();
`ifdef CHIP_PROBES
    ring_write_next = 0;
`endif
    #3.1;
    host_rst_n = 1'b1;
    #2.7;
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    if (!mode)
      wait_host_ready(1);
  endtask

  task automatic wait_frame_start(int limit = 80000);
    int count = frames_started;
    longint start = core_cycle;
    while (frames_started == count) begin
      wait_cycles(16);
      if (core_cycle - start > limit) begin
        fail("no frame started");
        return;
      end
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

  task automatic expect_no_frame(int cycles, string why);
    int count = frames_started;
    wait_cycles(cycles);
    if (frames_started != count)
      fail($sformatf("%0d frames started while none was due (%s)", frames_started - count, why));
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

  // Windows sent right after a frame starts are staged for the next one
  task automatic send_next_frame(logic [31:0] words[$]);
    wait_frame_start();
    wait_cycles(200);
    send_wait(words);
  endtask

  task automatic host_reset_pulse();
    host_rst_n = 1'b0;
    host_abort();
    tracker.host_reset(core_cycle);
    #(HOST_PERIOD / 3);
    if (host_ready !== 1'b0)
      fail("host_ready high during the host reset");
    #(HOST_PERIOD * 3.3);
    host_rst_n = 1'b1;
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

  function automatic int pixel_index(int row, int column);
    return row * COLUMNS + column;
  endfunction

  function automatic pixel_t model_pixel(int row, int column);
    return tracker.model().pixel[pixel_index(row, column)];
  endfunction

  function automatic void random_nibbles(ref logic [3:0] nibbles[$], input int count, int low, int high);
    nibbles.delete();
    for (int i = 0; i < count; i++)
      nibbles.push_back(4'(random_range(low, high)));
  endfunction

  // Power window: the stretch of the run that stands for its steady
  // activity, printed once for the power analysis
  bit power_window_set = 0;

  task automatic power_window(realtime from_ns, realtime to_ns, string what);
    if (power_window_set)
      fail("bench: power window set twice");
    else if (from_ns <= 0.0 || to_ns <= from_ns)
      fail($sformatf("bench: power window over %s from %0.1f to %0.1f ns", what, from_ns, to_ns));
    else begin
      $display("FIGURE power_from_ns %0d", longint'(from_ns));
      $display("FIGURE power_to_ns %0d", longint'(to_ns));
      note($sformatf("power window over %s, %0.1f us", what, (to_ns - from_ns) / 1000.0));
    end
    power_window_set = 1;
  endtask

  // From the first burst of completed frame `from_frame` to the last
  // gate_step of completed frame `to_frame`, counted from 0
  task automatic power_window_frames(int from_frame, int to_frame, string what);
    if (from_frame < 0 || to_frame < from_frame || to_frame >= frame_end_ns.size()) begin
      fail($sformatf("bench: power window over frames %0d to %0d of %0d", from_frame, to_frame,
                     frame_end_ns.size()));
      power_window_set = 1;
    end else
      power_window(frame_begin_ns[from_frame], frame_end_ns[to_frame], what);
  endtask

  task automatic finish_run(int min_frames);
    if (tracker.frames_checked < min_frames)
      fail($sformatf("only %0d frames were checked, the test needs %0d", tracker.frames_checked, min_frames));
    if (!power_window_set)
      fail("bench: no power window");
`ifdef CHIP_PROBES
    if (reset_cycles_checked == 0)
      fail("bench: no clock gate checked in reset");
    if (tracker.frames_checked > 0 && frames_gates_checked == 0)
      fail("bench: no frame's clock gates checked");
    if (ring_writes != host_words_accepted)
      fail($sformatf("%0d ring writes for %0d words taken from the link", ring_writes, host_words_accepted));
    note($sformatf("clock gates checked in %0d reset cycles, %0d frames, %0d idle cycles and %0d BIST cycles",
                   reset_cycles_checked, frames_gates_checked, idle_cycles_checked, bist_cycles_checked));
`endif
    note($sformatf("%0d frames checked, at most %0d timing accounts at once, %0d words sent",
                   tracker.frames_checked, tracker.widest, host_words_accepted));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Tests
  task automatic test_workload();
    logic [31:0] w[$];
    logic [3:0] nibbles[$];
    int first;

    power_on(0);
    setup(0, 0, 512);

    // A price label: a tag first, then text and the price box in one frame
    add_fill(w, 4, 4, 40, 100, 115);
    send(w);
    w.delete();
    add_fill(w, 5, 4, 53, 8, 31);
    for (int line = 0; line < 2; line++) begin
      nibbles.delete();
      for (int r = 0; r < 8; r++)
        for (int c = 0; c < 100; c++)
          nibbles.push_back(((r / 2 + c / 3 + line) % 5 == 0 || (c + r) % 11 == 0) ? 4'd1 : 4'd6);
      add_image(w, 4, 53, 10 + 12 * line, 17 + 12 * line, nibbles);
    end
    add_fill(w, 2, 64, 120, 56, 100);
    add_fill(w, 0, 70, 114, 62, 94);
    nibbles.delete();
    for (int r = 0; r < 24; r++)
      for (int c = 0; c < 40; c++)
        nibbles.push_back((c % 10 < 3 || r % 8 < 2) ? 4'd2 : 4'd7);
    add_image(w, 74, 93, 66, 89, nibbles);
    send_next_frame(w);
    first = frames_started;
    interval_max = 0;
    interval_count = 0;

    // Partial updates while the frames run back to back
    for (int k = 0; k < 3; k++) begin
      w.delete();
      add_fill(w, 3 + k % 3, 80 + 4 * k, 83 + 4 * k, 104, 110);
      random_nibbles(nibbles, 96, 0, 7);
      add_image(w, 10 + 6 * k, 17 + 6 * k, 116, 121, nibbles);
      send_next_frame(w);
    end
    wait_frames_done(first + 4);
    $display("FIGURE frame_cycles %0d", interval_max);
    if (interval_count < 3)
      fail($sformatf("only %0d back-to-back frame intervals measured", interval_count));
    if (interval_max > FRAME_CYCLES)
      fail($sformatf("frame_cycles %0d exceeds %0d", interval_max, FRAME_CYCLES));
    require(model_pixel(9, 8).in_transition && model_pixel(9, 8).target == 5, "text background drawn");
    require(model_pixel(63, 150).in_transition && model_pixel(63, 150).target == 0 && model_pixel(57, 130).target == 2,
            "price box drawn");
    power_window_frames(0, frame_end_ns.size() - 1, "the back-to-back frames");
    finish_run(5);
  endtask

  // Virus sets
  // Every window of a set gives the color that the pixel left, so every pixel
  // reverses in every frame. The fill tiles overlap their neighbours by four
  // pairs and four rows, and the image windows run down the east edge over the
  // tiles' last two pairs and over each other by two rows. Each window keeps
  // pixels that no other window of its set covers, so that a window missing
  // from a frame shows in the levels.
  localparam int VIRUS_IMAGES = 4;
  localparam int VIRUS_TILE_COLUMNS = 6;
  localparam int VIRUS_IMAGE_PAIR0 = 121;
  localparam int VIRUS_IMAGE_ROWS = (ROWS + 2 * (VIRUS_IMAGES - 1)) / VIRUS_IMAGES;
  localparam int VIRUS_IMAGE_WORDS = (2 * (PAIRS_PER_ROW - VIRUS_IMAGE_PAIR0) * VIRUS_IMAGE_ROWS + 7) / 8;
  localparam int VIRUS_TAIL_WORDS = VIRUS_IMAGES * (2 + VIRUS_IMAGE_WORDS);

  // The ring space of the active set's image windows is released only when
  // its frame ends, so those image words and the whole of the next set must
  // fit in the ring together. The images go last in each set, and a set is
  // sized so that both take 496 words, eight below the 504 at which
  // host_ready falls. The link then takes one set in a burst at each frame
  // start and waits on host_ready for the rest of the frame.
  localparam int VIRUS_SET_WORDS = RING_WORDS - 16 - VIRUS_TAIL_WORDS;

  function automatic void add_virus_set(ref logic [31:0] w[$], input int color);
    logic [3:0] nibbles[$];
    int tiles = WINDOW_COUNT - VIRUS_IMAGES;
    int tile_rows = tiles / VIRUS_TILE_COLUMNS;
    int column_pitch = (VIRUS_IMAGE_PAIR0 + 2) / VIRUS_TILE_COLUMNS;
    int row_pitch = ROWS / tile_rows;
    int head = VIRUS_SET_WORDS - VIRUS_TAIL_WORDS;
    int start = w.size();

    if (tiles % VIRUS_TILE_COLUMNS != 0 || 2 * tiles > head)
      fail($sformatf("bench: no virus set of %0d fill tiles in %0d words", tiles, head));

    // Fill tiles, with random reserved words between them
    for (int k = 0; k < tiles; k++) begin
      int pair0 = column_pitch * (k % VIRUS_TILE_COLUMNS);
      int row0 = row_pitch * (k / VIRUS_TILE_COLUMNS);
      add_fill(w, color, pair0, pair0 + column_pitch + 3 > VIRUS_IMAGE_PAIR0 + 1 ? VIRUS_IMAGE_PAIR0 + 1
               : pair0 + column_pitch + 3, row0, row0 + row_pitch + 3 > ROWS - 1 ? ROWS - 1 : row0 + row_pitch + 3);
      while (w.size() - start < head * (k + 1) / tiles)
        w.push_back({4'(random_range(0, 1) ? 0 : random_range(5, 15)), 28'(random_word())});
    end

    // Image windows, whose nibbles carry a random bit 3, which is ignored
    for (int i = 0; i < VIRUS_IMAGES; i++) begin
      int row0 = (VIRUS_IMAGE_ROWS - 2) * i;
      int row1 = row0 + VIRUS_IMAGE_ROWS - 1 > ROWS - 1 ? ROWS - 1 : row0 + VIRUS_IMAGE_ROWS - 1;
      nibbles.delete();
      for (int n = 0; n < 2 * (PAIRS_PER_ROW - VIRUS_IMAGE_PAIR0) * (row1 - row0 + 1); n++)
        nibbles.push_back({1'(random_word() % 2), 3'(color)});
      add_image(w, VIRUS_IMAGE_PAIR0, PAIRS_PER_ROW - 1, row0, row1, nibbles);
    end
    if (w.size() - start != VIRUS_SET_WORDS)
      fail($sformatf("bench: virus set of %0d words, planned %0d", w.size() - start, VIRUS_SET_WORDS));
  endfunction

  // Pixels that did not reverse in the last frame. A reversal swaps source and
  // target and restarts the phase, which the drive then moves on to 1.
  function automatic int unreversed(ref pixel_t previous[PIXELS]);
    tcon_frame_model m = tracker.model();
    int count = 0;
    for (int i = 0; i < PIXELS; i++)
      if (!(m.pixel[i].in_transition && m.pixel[i].phase == 1 && m.pixel[i].source == previous[i].target
            && m.pixel[i].target == previous[i].source))
        count++;
    return count;
  endfunction

  // Rising host_clk edges from from_ns to to_ns, counted in ps from the
  // clock's constants
  function automatic longint host_edges(realtime from_ns, realtime to_ns);
    longint first = longint'(HOST_FIRST_EDGE * 1000.0);
    longint period = longint'(HOST_PERIOD * 1000.0);
    longint from_ps = longint'(from_ns * 1000.0) - first;
    longint to_ps = longint'(to_ns * 1000.0) - first;
    return to_ps / period - (from_ps + period - 1) / period + 1;
  endfunction

  function automatic longint bytes_accepted(realtime from_ns, realtime to_ns);
    longint count = 0;
    foreach (host_accept_ns[i])
      if (host_accept_ns[i] >= from_ns && host_accept_ns[i] <= to_ns)
        count++;
    return count;
  endfunction

  task automatic test_virus();
    logic [31:0] w[$];
    pixel_t previous[PIXELS];
    longint idle_edges;
    longint link_bytes;
    longint link_cycles;
    int count;
    int first;

    power_on(0);
    setup(1, 0, 4095);
    add_fill(w, 1, 0, 124, 0, 121);
    send(w);
    wait_frame_start();
    first = frames_started;

    // Six sets queued at once, so that a byte waits at every host_clk edge.
    // The first set takes the frame after the one that sets every pixel
    // moving. That frame starts with the ring already full and releases
    // nothing, so the link waits through all of it, and the power window
    // takes the two frames after it.
    w.delete();
    for (int set = 0; set < 6; set++)
      add_virus_set(w, set % 2 == 0 ? 0 : 1);
    send(w);
    wait_host_cycles(2);
    idle_edges = host_idle_edges;

    // Every pixel reverses in every frame
    wait_frames_done(first);
    for (int frame = 1; frame <= 3; frame++) begin
      previous = tracker.model().pixel;
      wait_frames_done(first + frame);
      count = unreversed(previous);
      require(count == 0, $sformatf("every pixel reversed in virus frame %0d (%0d did not)", frame, count));
    end
    require(host_busy() && host_idle_edges == idle_edges, "a byte offered at every host_clk edge of the virus frames");

    // Link duty over the power window
    power_window_frames(first + 1, first + 2, "two virus frames with a byte offered at every host_clk edge");
    if (frame_end_ns.size() > first + 2) begin
      link_bytes = bytes_accepted(frame_begin_ns[first + 1], frame_end_ns[first + 2]);
      link_cycles = host_edges(frame_begin_ns[first + 1], frame_end_ns[first + 2]);
      $display("FIGURE virus_link_bytes %0d", link_bytes);
      $display("FIGURE virus_link_cycles %0d", link_cycles);
      note($sformatf("link duty %0.1f%% over the power window", 100.0 * link_bytes / link_cycles));
    end
    finish_run(4);
  endtask

  function automatic int due_pixels();
    tcon_frame_model m = tracker.model();
    int count = 0;
    for (int i = 0; i < PIXELS; i++)
      if (m.pixel_due(m.pixel[i]))
        count++;
    return count;
  endfunction

  task automatic test_idle();
    logic [31:0] w[$];
    logic [3:0] nibbles[$];
    tcon_frame_model m;
    tcon_frame_model trial;
    int color = -1;
    int moving = -1;
    int limit = 0;
    longint activity;
    realtime idle_from_ns;
    int count;
    int first;

    power_on(0);
    setup(2, 0, 0);
    m = tracker.model();
    for (int x = 1; x < COLORS; x++)
      if (color < 0 && !m.may_start(0, x, 0))
        color = x;
    require_setup(color > 0, "a transition that the limit holds");
    add_fill(w, color, 10, 50, 10, 20);
    send_wait(w);
    wait_frames_done(1);
    wait_quiet();
    wait_cycles(2 * ROW_CYCLES);

    activity = panel_activity;
    count = frames_started;
    idle_from_ns = $realtime;
    for (int i = 0; i < (3 * FRAME_CYCLES + 5000) / 8; i++) begin
      wait_cycles(8);
      if (host_ready !== 1'b1) begin
        fail("host_ready low while the link is idle");
        break;
      end
    end
    if (panel_activity != activity)
      fail($sformatf("%0d cycles of panel activity while idle", panel_activity - activity));
    if (frames_started != count)
      fail("frame while idle");
`ifdef CHIP_PROBES
    require(idle_cycles_checked >= 2 * FRAME_CYCLES, "the idle stretch checked for closed clock gates");
`endif
    power_window(idle_from_ns, $realtime, "the idle stretch after the last frame");

    // The tightest limit at which a pixel can go from 0 to a color and back,
    // the way back fitting exactly
    trial = m.copy();
    for (int x = 1; x < COLORS; x++) begin
      int fit = m.net_charge[x] + m.peak_high[6 * x];
      trial.charge_limit = fit;
      if (fit >= 0 && (moving < 0 || fit < limit) && trial.may_start(0, x, 0)
          && trial.may_start(x, 0, m.net_charge[x])) begin
        moving = x;
        limit = fit;
      end
    end
    require_setup(moving > 0, "a color whose way back fits the limit exactly");
    note($sformatf("pixel (0, 0) goes to color %0d and back at charge_limit %0d", moving, limit));

    // Pixel (0, 0) alone keeps the frames going, at periods that leave gaps
    // between them. Its queued target, which fits exactly, is then the only
    // reason for one more frame.
    w.delete();
    add_register(w, REG_CHARGE_LIMIT, limit);
    add_register(w, REG_FRAME_PERIOD, FRAME_CYCLES + 5);
    nibbles = '{4'(moving), 4'd6};
    add_image(w, 0, 0, 0, 0, nibbles);
    send_wait(w);
    wait_frame_start();
    first = frames_started;
    while (model_pixel(0, 0).phase < 32 && frames_started < first + 40)
      wait_frame_start();
    w.delete();
    add_register(w, REG_FRAME_PERIOD, FRAME_CYCLES + 250);
    nibbles = '{4'd0, 4'd6};
    add_image(w, 0, 0, 0, 0, nibbles);
    send_next_frame(w);
    wait_frames_done(first + 63);
    require(!model_pixel(0, 0).in_transition && model_pixel(0, 0).head == 0 && due_pixels() == 1,
            "pixel (0, 0) alone due, with a target that fits the limit exactly");
    wait_frames_done(first + 64, 2 * FRAME_CYCLES + START_SLACK);
    require(model_pixel(0, 0).in_transition && model_pixel(0, 0).target == 0, "target at the limit started");
    finish_run(66);
  endtask

  task automatic test_bist();
    logic [31:0] w[$];
    longint start;
    longint cycles;
    realtime bist_from_ns;

    power_on(1);
    wait_cycles(20);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b bist_fail %b before the first start", bist_done, bist_fail));

    for (int run = 0; run < 2; run++) begin
      #(CORE_PERIOD * 0.37);
      bist_start = 1'b1;
      bist_from_ns = $realtime;
      start = core_cycle;
      if (run == 1) begin
        wait_cycles(12);
        if (bist_done !== 1'b0)
          fail("bist_done still high after a new start");
      end
      while (bist_done !== 1'b1 && core_cycle - start < 60000)
        wait_cycles(1);
      cycles = core_cycle - start;
      if (run == 0) begin
        $display("FIGURE bist_cycles %0d", cycles);
        power_window(bist_from_ns, $realtime, "the first BIST run");
      end
      if (bist_done !== 1'b1)
        fail("bist_done did not rise within 60,000 cycles");
      else if (cycles > 50000)
        fail($sformatf("BIST took %0d cycles", cycles));
      if (bist_fail !== 1'b0)
        fail($sformatf("bist_fail is %b", bist_fail));
      note($sformatf("BIST run %0d: %0d cycles", run, cycles));
      wait_cycles(5);
      bist_start = 1'b0;
      wait_cycles(10);
    end

`ifdef CHIP_PROBES
    require(bist_runs_checked == 2, "both BIST runs checked step by step at the macros");
`endif

    // Back to functional mode: reset, load, one window
    power_on(0);
    setup(3, 0, 4095);
    add_fill(w, 3, 0, 124, 60, 70);
    send_wait(w);
    wait_frames_done(frames_done + 2);
    finish_run(2);
  endtask

  task automatic test_host_reset();
    logic [31:0] w[$];
    logic [3:0] nibbles[$];
    int accepted;
    int first;

    power_on(0);
    setup(4, 0, 4095);
    add_fill(w, 3, 0, 124, 0, 9);
    send(w);
    wait_frame_start();
    first = frames_started;

    // An image window late in the frame that runs during the reset
    w.delete();
    random_nibbles(nibbles, 720, 1, 5);
    add_image(w, 0, 29, 100, 111, nibbles);
    send_next_frame(w);
    wait_frame_start();

    // Staged fill window, staged image window, image window cut by the reset
    wait_cycles(300);
    w.delete();
    add_fill(w, 4, 0, 60, 20, 25);
    send_wait(w);
    wait_cycles(STAGE_MAX + 100);
    w.delete();
    random_nibbles(nibbles, 240, 1, 5);
    add_image(w, 0, 19, 30, 35, nibbles);
    send_wait(w);
    w.delete();
    random_nibbles(nibbles, 1600, 1, 5);
    add_image(w, 0, 49, 40, 55, nibbles);
    accepted = host_words_accepted;
    send(w);
    while (host_words_accepted < accepted + 50)
      @(posedge host_clk);
    #(HOST_PERIOD * 0.41);
    host_reset_pulse();

    // First packet once host_ready is back
    w.delete();
    add_fill(w, 2, 0, 40, 60, 65);
    send(w);
    expect_first_byte();
    wait_sent();
    wait_frames_done(first + 5);
    require(model_pixel(62, 10).in_transition && model_pixel(62, 10).target == 2, "packet after the reset applied");
    require(model_pixel(22, 10).in_transition && model_pixel(22, 10).target == 4, "staged fill window kept");
    require(!model_pixel(32, 10).in_transition && !model_pixel(42, 10).in_transition, "image windows dropped");
    power_window_frames(0, frame_end_ns.size() - 1, "the frames around the host reset");
    finish_run(5);
  endtask

  task automatic test_core_reset();
    logic [31:0] w[$];
    logic [3:0] nibbles[$];
    int accepted;
    int edges;

    power_on(0);
    setup(5, 0, 4095);
    add_register(w, REG_BAND, 1);
    add_register(w, REG_CHARGE_LIMIT, 40);
    send_wait(w);
    wait_quiet();
    w.delete();
    add_fill(w, 2, 0, 124, 0, 20);
    send(w);
    wait_frame_start();

    // A window staged for the next frame, then an image window cut by the reset
    wait_frame_start();
    wait_cycles(300);
    w.delete();
    add_fill(w, 3, 0, 50, 30, 40);
    send_wait(w);
    w.delete();
    random_nibbles(nibbles, 1600, 1, 5);
    add_image(w, 0, 49, 50, 65, nibbles);
    accepted = host_words_accepted;
    send(w);
    while (host_words_accepted < accepted + 40)
      @(posedge host_clk);
    #(HOST_PERIOD * 0.27);
    core_rst_n = 1'b0;
    for (edges = 0; edges < 3 && host_ready !== 1'b0; edges++) begin
      @(posedge host_clk);
      #1;
    end
    if (host_ready !== 1'b0)
      fail("host_ready still high three host cycles after the core reset");
    host_abort();
    tracker.core_reset();
    wait_host_cycles(6);
    #(CORE_PERIOD * 0.6);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;

    // First packet: a full load, then the period; registers stay at reset
    w.delete();
    add_load(w, 6);
    send(w);
    expect_first_byte();
    wait_host_ready(1);
    wait_sent();
    w.delete();
    add_register(w, REG_FRAME_PERIOD, 0);
    random_nibbles(nibbles, 200, 0, 7);
    add_fill(w, 1, 0, 124, 0, 30);
    add_image(w, 60, 84, 40, 47, nibbles);
    send_wait(w);
    wait_frames_done(frames_done + 3);
    require(model_pixel(50, 10).source == 0 && !model_pixel(50, 10).in_transition, "pixels cleared by the reset");
    require(tracker.model().band == 0 && tracker.model().charge_limit == RESET_CHARGE_LIMIT, "registers reset");
    power_window_frames(0, frame_end_ns.size() - 1, "the frames around the core reset");
    finish_run(3);
  endtask

  task automatic test_balance();
    logic [31:0] w[$];
    tcon_frame_model band0;
    tcon_frame_model band1;
    int limit = 10;
    int held = -1;
    int y_held = -1;
    int y_ok = -1;
    int z = -1;
    int refused = -1;
    int u = -1;
    int e1 = -1;
    int e2 = -1;
    int f1 = -1;
    int fa = -1;
    int fb = -1;
    int fc = -1;
    int g1 = -1;
    int ga = -1;
    int gb = -1;
    int gc = -1;
    int exact = 0;
    int beyond = 0;
    int recheck;
    int first;

    power_on(0);
    setup(1, 0, limit);
    band0 = tracker.model().copy();
    band1 = band0.copy();
    band1.set_band(1);

    // Colors for each case, from the tables' peak charges
    for (int x = 1; x < COLORS; x++) begin
      int step0 = level_step(band1.table_level(1, x, 0));
      if (held < 0 && !band0.may_start(0, x, 0) && band1.may_start(0, x, 0))
        held = x;
      if (y_held < 0 && !band1.may_start(0, x, 0))
        y_held = x;
      if (band1.may_start(0, x, 0)) begin
        if (y_ok < 0)
          y_ok = x;
        if (z < 0 && band1.may_start(x, 0, step0))
          z = x;
        if (refused < 0 && !band1.may_start(x, 0, step0))
          refused = x;
      end
    end
    for (int x = 1; x < COLORS; x++) begin
      int sum = 0;
      int at30;
      int at31;
      if (!band1.may_start(0, x, 0))
        continue;
      for (int f = 0; f < 31; f++) begin
        sum += level_step(band1.table_level(1, x, f));
        if (f == 29)
          at30 = sum;
      end
      at31 = sum;
      if (u < 0 && band1.may_start(x, 0, at30) && band1.may_start(x, 0, at31))
        u = x;
      for (int y = 1; y < COLORS; y++)
        if (e1 < 0 && y != x && band1.may_start(x, x, band1.net_charge[x]) && band1.may_start(x, y, band1.net_charge[x])) begin
          e1 = x;
          e2 = y;
        end
      for (int a = 1; a < COLORS; a++)
        for (int b = 1; b < COLORS; b++)
          for (int c = 1; c < COLORS; c++) begin
            int n = band1.net_charge[x];
            if (a == x || b == x || c == x || a == b || b == c || a == c)
              continue;
            if (f1 < 0 && !band1.may_start(x, a, n) && band1.may_start(x, b, n) && band1.may_start(x, c, n)) begin
              f1 = x;
              fa = a;
              fb = b;
              fc = c;
            end
            if (g1 < 0 && band1.may_start(x, a, n) && band1.may_start(x, c, n)) begin
              g1 = x;
              ga = a;
              gb = b;
              gc = c;
            end
          end
    end
    note($sformatf("balance colors: held %0d, held %0d then %0d, truncate %0d, refused %0d, midpoint %0d, drop %0d then %0d, tail %0d: %0d %0d %0d, tail %0d: %0d %0d %0d",
                   held, y_held, y_ok, z, refused, u, e1, e2, f1, fa, fb, fc, g1, ga, gb, gc));
    require_setup(held > 0 && y_held > 0 && y_ok > 0 && z > 0 && refused > 0 && u > 0 && e1 > 0 && f1 > 0 && g1 > 0,
                  "colors for every balance case");
    require_setup(!band0.may_start(0, 0, 0) && band1.may_start(0, 0, 0), "a refresh held in band 0 only");

    // Held targets alone, a refresh among them: one frame, then none. The
    // frame's last pair alone also gets a held target, which must still pass
    // the match stages after the last pair has been issued and no frame
    // follows. It shows in the recheck frame below.
    add_fill(w, held, 0, 9, 0, 3);
    add_fill(w, 0, 10, 19, 0, 3);
    add_fill(w, held, 124, 124, ROWS - 1, ROWS - 1);
    send_wait(w);
    wait_frames_done(1);
    wait_quiet();
    expect_no_frame(2 * FRAME_CYCLES + 4000, "held target");
    require(model_pixel(0, 0).head == held && !model_pixel(0, 0).in_transition, "target held by the limit");
    require(model_pixel(0, 20).head == 0 && !model_pixel(0, 20).in_transition, "refresh held by the limit");
    require(model_pixel(ROWS - 1, COLUMNS - 1).head == held && model_pixel(ROWS - 1, COLUMNS - 3).head == EMPTY,
            "target of the last pair alone held");

    // A band change while it is held: one recheck frame starts it
    w.delete();
    add_register(w, REG_BAND, 1);
    recheck = frames_started + 1;
    send_wait(w);
    wait_frame_start();

    // Frames now run back to back, from the frame after the recheck frame
    w.delete();
    add_fill(w, y_held, 0, 9, 10, 13);
    add_fill(w, z, 0, 9, 20, 23);
    add_fill(w, refused, 0, 9, 60, 63);
    add_fill(w, u, 0, 9, 30, 33);
    add_fill(w, u, 0, 9, 70, 73);
    add_fill(w, e1, 0, 9, 40, 43);
    add_fill(w, f1, 0, 9, 50, 53);
    add_fill(w, g1, 0, 9, 80, 83);
    for (int s = 1; s < COLORS; s++)
      if (band1.may_start(0, s, 0))
        add_fill(w, s, 20, 59, 86 + 6 * s, 89 + 6 * s);
    wait_cycles(200);
    send_wait(w);
    first = frames_started + 1;
    wait_frames_done(recheck);
    require(model_pixel(0, 0).in_transition && model_pixel(0, 0).target == held, "held target started after the band change");
    require(model_pixel(0, 20).in_transition && model_pixel(0, 20).target == 0, "held refresh started after the band change");
    require(model_pixel(ROWS - 1, COLUMNS - 1).in_transition && model_pixel(ROWS - 1, COLUMNS - 1).target == held,
            "held target of the last pair started after the band change");

    w.delete();
    add_fill(w, y_ok, 0, 9, 10, 13);
    add_fill(w, 0, 0, 9, 20, 23);
    add_fill(w, 0, 0, 9, 60, 63);
    add_fill(w, e1, 0, 9, 40, 43);
    add_fill(w, fa, 0, 9, 50, 53);
    add_fill(w, ga, 0, 9, 80, 83);
    for (int s = 1; s < COLORS; s++)
      if (band1.may_start(0, s, 0))
        for (int t = 1; t < COLORS; t++)
          if (t != s)
            add_fill(w, t, 12 + 8 * t, 17 + 8 * t, 86 + 6 * s, 89 + 6 * s);
    send_next_frame(w);

    w.delete();
    add_fill(w, e2, 0, 9, 40, 43);
    add_fill(w, fb, 0, 9, 50, 53);
    add_fill(w, gb, 0, 9, 80, 83);
    send_next_frame(w);

    w.delete();
    add_fill(w, fc, 0, 9, 50, 53);
    add_fill(w, gc, 0, 9, 80, 83);
    send_next_frame(w);
    wait_frames_done(first + 3);
    require(model_pixel(10, 0).in_transition && model_pixel(10, 0).target == y_ok
            && model_pixel(10, 0).head == EMPTY, "startable tail behind a held head");
    require(model_pixel(20, 0).source == z && model_pixel(20, 0).target == 0, "truncation");
    require(model_pixel(60, 0).source == 0 && model_pixel(60, 0).head == 0, "truncation refused by the limit");
    require(model_pixel(40, 0).head == e2 && model_pixel(40, 0).tail == EMPTY, "equal target dropped");
    require(model_pixel(50, 0).head == fa && model_pixel(50, 0).tail == fc, "tail replaced");
    require(model_pixel(80, 0).head == ga && model_pixel(80, 0).tail == gc, "tail replaced behind a startable head");

    // Truncation at phase 31, none at phase 32
    while (model_pixel(70, 0).phase != 30 && frames_started < first + 40)
      wait_frame_start();
    w.delete();
    add_fill(w, 0, 0, 9, 70, 73);
    wait_cycles(200);
    send_wait(w);
    wait_frame_start();
    w.delete();
    add_fill(w, 0, 0, 9, 30, 33);
    wait_cycles(200);
    send_wait(w);
    wait_frames_done(frames_started + 1);
    require(model_pixel(70, 0).source == u && model_pixel(70, 0).phase < 5, "truncation at phase 31");
    require(model_pixel(30, 0).source == 0 && model_pixel(30, 0).head == 0, "no truncation at phase 32");

    // A refresh of each finished color, sent in the last frame of the
    // transitions so that it is adopted in the first frame after them
    while (frames_started < first + 63)
      wait_frame_start();
    require(frames_started == first + 63, "refresh sent in the last frame of the transitions");
    w.delete();
    for (int s = 1; s < COLORS; s++)
      if (band1.may_start(0, s, 0))
        add_fill(w, s, 12 + 8 * s, 17 + 8 * s, 86 + 6 * s, 89 + 6 * s);
    wait_cycles(200);
    send_wait(w);

    // Queued targets start when the transitions end
    wait_frames_done(first + 64);
    require(model_pixel(50, 0).in_transition && model_pixel(50, 0).target == fc && model_pixel(50, 0).source == f1,
            "replaced tail started");
    require(model_pixel(40, 0).in_transition && model_pixel(40, 0).target == e2, "queued target started");
    require(model_pixel(80, 0).in_transition && model_pixel(80, 0).target == ga && model_pixel(80, 0).head == gc,
            "head started before the replaced tail");

    // Each target and refresh behind a finished transition, started or held
    for (int s = 1; s < COLORS; s++) begin
      int n = band1.net_charge[s];
      if (!band1.may_start(0, s, 0))
        continue;
      for (int t = 1; t < COLORS; t++) begin
        pixel_t p = model_pixel(86 + 6 * s, 16 * t + 24);
        if (band1.may_start(s, t, n)) begin
          if (n + band1.peak_high[6 * s + t] == limit || n + band1.peak_low[6 * s + t] == -limit)
            exact++;
          require(p.in_transition && p.source == s && p.target == t,
                  $sformatf("transition %0d to %0d started", s, t));
        end else begin
          beyond++;
          require(!p.in_transition && p.source == s && p.head == t,
                  $sformatf("transition %0d to %0d held", s, t));
        end
      end
    end
    require(exact > 0 && beyond > 0, "transitions at the limit and beyond it");
    power_window_frames(0, frame_end_ns.size() - 1, "every frame of the run");
    finish_run(67);
  endtask

  // Windows that the parser took from the packets since event `from`
  function automatic void windows_since(int from, ref tcon_window list[$]);
    list.delete();
    for (int i = from; i < tracker.events.size(); i++)
      if (tracker.events[i].kind == EV_WINDOW)
        list.push_back(tracker.events[i].window);
  endfunction

  // Pixels whose levels differ between two active sets run from one state
  function automatic int level_difference(tcon_frame_model start, tcon_window a[$], tcon_window b[$]);
    tcon_frame_model x = start.copy();
    tcon_frame_model y = start.copy();
    int count = 0;
    x.run_frame(a);
    y.run_frame(b);
    for (int i = 0; i < PIXELS; i++)
      if (x.level[i] !== y.level[i])
        count++;
    return count;
  endfunction

  // Pixels whose target in the last frame differs from what the set gives
  function automatic int given_difference(tcon_window windows[$]);
    tcon_frame_model trial = tracker.model().copy();
    int count = 0;
    trial.paint(windows);
    for (int i = 0; i < PIXELS; i++)
      if (trial.given[i] !== tracker.model().given[i])
        count++;
    return count;
  endfunction

  task automatic test_images();
    logic [31:0] w[$];
    logic [3:0] nibbles[$];
    tcon_window batch[$];
    tcon_window later[$];
    tcon_frame_model start;
    int surplus = 8;
    int pitch = (ROWS - 2) / (WINDOW_COUNT / 4);
    int mark;
    int count;
    int first;
    int truncated;
    int others;

    power_on(0);
    setup(7, 0, 4095);

    // A whole image in bands of seven rows at full rate
    for (int band = 0; band * 7 < ROWS; band++) begin
      int row0 = band * 7;
      int row1 = row0 + 6 > ROWS - 1 ? ROWS - 1 : row0 + 6;
      nibbles.delete();
      for (int r = row0; r <= row1; r++)
        for (int c = 0; c < COLUMNS; c++)
          if ((r == 0 && c < 2) || (r == ROWS - 1 && c >= COLUMNS - 2))
            nibbles.push_back(4'd6);
          else
            nibbles.push_back(4'(random_range(0, 5)));
      add_image(w, 0, 124, row0, row1, nibbles);
    end

    // Oversize window behind the last band, then a normal packet, which
    // truncates the top band's transitions
    w.push_back({PKT_IMAGE, 19'd0, 9'd313});
    w.push_back(rectangle(0, 124, 0, 9));
    for (int i = 0; i < 313; i++)
      w.push_back(random_word());
    add_fill(w, 0, 1, 20, 0, 3);
    send_wait(w);
    while (tracker.pending_windows() > 0)
      wait_frame_start();
    require(model_pixel(61, 100).in_transition && model_pixel(120, 3).in_transition
            && !model_pixel(0, 0).in_transition, "image applied");
    truncated = 0;
    others = 0;
    for (int r = 0; r < 4; r++)
      for (int c = 2; c < 42; c++)
        if (model_pixel(r, c).in_transition && model_pixel(r, c).target != 0)
          others++;
        else if (model_pixel(r, c).in_transition && model_pixel(r, c).source != 0)
          truncated++;
    require(truncated > 0 && others == 0, "packet after the oversize window applied");

    // A full staged set and 8 more in one frame's time: WINDOW_COUNT windows
    // overlapping in a grid of 4 columns, then 8 in a row. The full set takes
    // the next frame and the 8 the frame after it. One small window starts at
    // pair 0 below row 0, so that no window of the first frame covers pair
    // (0, 0), and the last window of the full set gives the last pair a color
    // that it can start.
    w.delete();
    mark = tracker.events.size();
    for (int k = 0; k < WINDOW_COUNT + surplus; k++) begin
      int pair0 = 31 * (k % 4);
      int row0 = 1 + pitch * (k / 4);
      int j = k - WINDOW_COUNT;
      if (k == 17)
        add_fill(w, (3 * k + 1) % 7, 0, 2, 5, 8);
      else if (k < WINDOW_COUNT)
        add_fill(w, k == WINDOW_COUNT - 1 ? 3 : (3 * k + 1) % 7, pair0, pair0 + 34 > 124 ? 124 : pair0 + 34, row0,
                 row0 + pitch + 2 > ROWS - 1 ? ROWS - 1 : row0 + pitch + 2);
      else
        add_fill(w, j % 6, 15 * j + 2, 15 * j + 19 > 124 ? 124 : 15 * j + 19, 62, 69);
    end
    wait_cycles(200);
    send_wait(w);
    first = frames_started + 1;
    windows_since(mark, batch);
    require_setup(batch.size() == WINDOW_COUNT + surplus, "every window of the full set and the surplus parsed");

    // WINDOW_COUNT - 8 more while that frame runs, behind the 8 left over.
    // Nops put the image's first target word on a ring address with bit 2
    // set, counting from the clear at power-on.
    w.delete();
    while (((host_words_accepted + w.size() + 2) & 4) == 0)
      w.push_back({PKT_NOP, 28'd0});
    random_nibbles(nibbles, 160, 0, 7);
    add_image(w, 40, 49, 74, 81, nibbles);
    for (int k = 1; k < WINDOW_COUNT - surplus; k++) begin
      if (k == 9)
        add_fill(w, 2, 0, 1, 0, 1);
      else if (k == WINDOW_COUNT - surplus - 1)
        add_fill(w, 0, 118, 124, 116, 121);
      else
        add_fill(w, (3 * k) % 8, (5 * k) % 100, (5 * k) % 100 + 20, 84 + 3 * (k % 8), 89 + 3 * (k % 8));
    end
    mark = tracker.events.size();
    send_next_frame(w);
    windows_since(mark, later);
    require_setup(later.size() == WINDOW_COUNT - surplus, "every window sent during the full set's frame parsed");

    // One window fewer or more in the full set's frame would change its levels
    require_setup(frames_done == first - 1, "the state before the full set's frame");
    start = tracker.model().copy();
    require(level_difference(start, batch[0:WINDOW_COUNT - 2], batch[0:WINDOW_COUNT - 1]) > 0
            && level_difference(start, batch[0:WINDOW_COUNT - 1], batch[0:WINDOW_COUNT]) > 0,
            "the last window of the full set and the first one over it each show in the levels");

    wait_frames_done(first);
    count = given_difference(batch[0:WINDOW_COUNT - 1]);
    require(count == 0, $sformatf("exactly the first %0d windows applied (%0d pixels differ)", WINDOW_COUNT, count));
    wait_frames_done(first + 1);
    count = given_difference({batch[WINDOW_COUNT:$], later});
    require(count == 0, $sformatf("the %0d windows left over and %0d more applied in the next frame (%0d pixels differ)",
                                  surplus, later.size(), count));
    require(model_pixel(0, 0).in_transition && model_pixel(0, 0).target == 2
            && model_pixel(ROWS - 1, COLUMNS - 1).source == 3 && model_pixel(ROWS - 1, COLUMNS - 1).target == 0,
            "first and last pairs took both sets");
    power_window_frames(0, frame_end_ns.size() - 1, "every frame of the run");
    finish_run(8);
  endtask

  task automatic test_loads();
    logic [31:0] w[$];
    logic [3:0] nibbles[$];
    logic [31:0] load_words[$];
    logic [63:0] new_tables[];
    tcon_frame_model trial;
    int accepted;
    int first;
    int held = 0;
    int started = 0;
    int color = -1;

    power_on(0);
    setup(5, 0, 4095);

    // Host reset in the middle of a load: the next window is dropped
    add_load(w, 6);
    accepted = host_words_accepted;
    send(w);
    while (host_words_accepted < accepted + 600)
      @(posedge host_clk);
    #(HOST_PERIOD * 0.63);
    host_reset_pulse();
    w.delete();
    add_fill(w, 2, 0, 124, 0, 10);
    send(w);
    expect_first_byte();
    wait_sent();
    expect_no_frame(2 * FRAME_CYCLES, "window after an unfinished load");
    w.delete();
    add_load(w, 7);
    send_wait(w);
    wait_cycles(SCAN_MAX);
    wait_quiet();
    require(tracker.model().tables_valid, "load after the host reset completed");

    // A window right behind a load waits in the parser until the load's
    // table scan has ended, so a host reset during the scan abandons it even
    // though it is a fill window
    require_setup(!tracker.model().due && !tracker.model().any_queued(), "nothing due or queued before the load");
    w.delete();
    add_load(w, 7);
    add_fill(w, 3, 0, 124, 100, 110);
    send(w);
    wait_sent();
    wait_cycles(300);
    host_reset_pulse();
    expect_no_frame(2 * FRAME_CYCLES, "window held by the scan and abandoned by the host reset");
    require(!model_pixel(105, 10).in_transition && model_pixel(105, 10).source != 3,
            "window held by the scan left its pixels alone");

    // A color that starts from rest at charge_limit 10 under the next tables
    add_load(load_words, 8);
    new_tables = new[TABLE_WORDS];
    foreach (new_tables[a])
      new_tables[a] = {load_words[2 * a + 2], load_words[2 * a + 1]};
    trial = tracker.model().copy();
    trial.write_tables(new_tables);
    trial.charge_limit = 10;
    for (int x = 1; x < COLORS; x++)
      if (color < 0 && trial.may_start(0, x, 0))
        color = x;
    require_setup(color > 0, "a color that starts from rest at charge_limit 10");

    // An image window followed by a load, which waits for the transitions,
    // and a window behind the load
    w.delete();
    random_nibbles(nibbles, 480, 1, 5);
    add_image(w, 0, 39, 0, 5, nibbles);
    foreach (load_words[i])
      w.push_back(load_words[i]);
    add_fill(w, color, 0, 20, 50, 55);
    send(w);
    wait_frame_start();
    first = frames_started;

    // Black over the finished image at a low limit, under the new tables.
    // The limit changes early in the frame that adopts the window behind the
    // load, which is why that window's color starts at either limit.
    while (frames_started < first + 64)
      wait_frame_start();
    w.delete();
    add_register(w, REG_CHARGE_LIMIT, 10);
    add_fill(w, 1, 0, 39, 0, 5);
    wait_cycles(200);
    send_wait(w);
    wait_frames_done(first + 65);
    require(model_pixel(52, 0).in_transition && model_pixel(52, 0).target == color, "window behind the load applied");
    for (int i = 0; i < 480; i++) begin
      pixel_t p = model_pixel(i / 80, i % 80);
      if (p.source == 1 && !p.in_transition && p.head == 1)
        held++;
      else if (p.in_transition && p.target == 1)
        started++;
    end
    require(held > 0 && started > 0, "black started on some pixels and held by the limit on others");
    power_window_frames(0, frame_end_ns.size() - 1, "every frame of the run");
    finish_run(66);
  endtask

  task automatic test_staged_last();
    logic [31:0] w[$];
    int first;
    int last;

    power_on(0);
    setup(9, 0, 4095);
    add_fill(w, 2, 30, 60, 40, 50);
    send(w);
    wait_frame_start();
    first = frames_started;
    while (!tracker.last_phase_next() && frames_started < first + 70)
      wait_frame_start();
    last = frames_started;
    require(last == first + 63, "the last frame of the transition found");

    w.delete();
    add_fill(w, 4, 0, 40, 60, 70);
    wait_cycles(2000);
    send_wait(w);
    wait_cycles(FRAME_CYCLES - 2000 - 400 - 64);
    w.delete();
    add_fill(w, 5, 0, 20, 80, 85);
    send_wait(w);
    wait_frames_done(last + 2);
    require(model_pixel(65, 10).in_transition && model_pixel(65, 10).target == 4, "window of the last frame applied");
    require(model_pixel(82, 10).in_transition && model_pixel(82, 10).target == 5, "late window applied");
    power_window_frames(0, frame_end_ns.size() - 1, "every frame of the run");
    finish_run(66);
  endtask

  function automatic logic [31:0] random_rectangle(bit valid);
    int pair0 = random_range(0, 124);
    int pair1 = pair0 + random_range(0, 30);
    int row0 = random_range(0, 121);
    int row1 = row0 + random_range(0, 20);
    if (pair1 > 124)
      pair1 = 124;
    if (row1 > 121)
      row1 = 121;
    if (!valid)
      case (random_range(0, 2))
        0: return rectangle(pair1 + 1, pair0, row0, row1);
        1: return rectangle(pair0, random_range(125, 127), row0, row1);
        default: return rectangle(pair0, pair1, row0, random_range(122, 127));
      endcase
    return rectangle(pair0, pair1, row0, row1) | (random_range(0, 3) == 0 ? 32'h8080_8080 : 0);
  endfunction

  function automatic void add_random_packet(ref logic [31:0] w[$]);
    logic [3:0] nibbles[$];
    int kind = random_range(0, 99);
    if (kind < 35) begin
      w.push_back({PKT_FILL, 25'd0, 3'(random_range(0, 7))});
      w.push_back(random_rectangle(random_range(0, 9) != 0));
    end else if (kind < 62) begin
      int pair0 = random_range(0, 120);
      int pairs = random_range(1, 12);
      int row0 = random_range(0, 110);
      int rows = random_range(1, 10);
      int count;
      if (pair0 + pairs > 125)
        pairs = 125 - pair0;
      count = (2 * pairs * rows + 7) / 8;
      if (random_range(0, 9) == 0)
        count = count + (random_range(0, 1) ? 1 : -1);
      w.push_back({PKT_IMAGE, 19'd0, 9'(count)});
      w.push_back(rectangle(pair0, pair0 + pairs - 1, row0, row0 + rows - 1));
      for (int i = 0; i < count; i++)
        w.push_back(random_word());
    end else if (kind < 75) begin
      w.push_back({4'(random_range(0, 1) ? 0 : random_range(5, 15)), 28'(random_word())});
    end else if (kind < 88) begin
      logic [7:0] address = 8'(random_range(4, 255));
      add_register(w, address, random_word());
    end else if (kind < 93) begin
      add_register(w, REG_FRAME_PERIOD, random_range(0, FRAME_CYCLES) | 32'hff00_0000);
    end else begin
      w.push_back({PKT_IMAGE, 19'd0, 9'd250});
      w.push_back(rectangle(0, 124, random_range(0, 100), random_range(0, 100)));
      for (int i = 0; i < 250; i++)
        w.push_back(random_word());
    end
  endfunction

  task automatic test_random();
    logic [31:0] w[$];
    int variant = 10 + seed % 5;
    int limit = seed % 2 ? random_range(4, 24) : random_range(100, 4095);

    power_on(0);
    setup(variant, random_range(0, 1) ? 0 : FRAME_CYCLES, limit);
    for (int round = 0; round < 5 && frames_done < 10; round++) begin
      w.delete();
      if (tracker.quiet()) begin
        if (random_range(0, 1))
          add_register(w, REG_CHARGE_LIMIT, random_range(0, 1) ? random_range(2, 30) : random_range(0, 4095));
        if (random_range(0, 2) == 0)
          add_register(w, REG_BAND, (tracker.model().band + random_range(1, 3)) % 4);
      end
      host_gap_percent = random_range(0, 2) == 0 ? 0 : random_range(5, 70);
      for (int k = random_range(6, 20); k > 0; k--)
        add_random_packet(w);
      send_wait(w);
      if (tracker.quiet())
        wait_cycles(2000);
      else
        wait_frame_start();
      wait_cycles(random_range(0, FRAME_CYCLES));
    end
    host_gap_percent = 0;
    wait_frames_done(frames_done + 2);
    power_window_frames(0, frame_end_ns.size() - 1, "every frame of the run");
    finish_run(2);
  endtask

  // Run the test named by +test, under a watchdog
  initial begin
    int limit_ms;
    #2;
    case (test_name)
      "idle", "balance", "loads", "staged_last": limit_ms = 16;
      "images": limit_ms = 8;
      default: limit_ms = 4;
    endcase
    fork
      begin
        repeat (limit_ms) #1.0e6;
        fail($sformatf("watchdog: test %s still running after %0d ms", test_name, limit_ms));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns, host_clk %0.3f ns", test_name, seed, CORE_PERIOD,
                   HOST_PERIOD));
    case (test_name)
      "workload": test_workload();
      "virus": test_virus();
      "idle": test_idle();
      "bist": test_bist();
      "host_reset": test_host_reset();
      "core_reset": test_core_reset();
      "balance": test_balance();
      "images": test_images();
      "loads": test_loads();
      "staged_last": test_staged_last();
      "random": test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run(0);
      end
    endcase
  end

endmodule
