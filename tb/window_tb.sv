// Staged windows at the pins: the set's room and the newest-window rule across
// a host flush, a register write held back behind a window that waits for
// room in the set, and the ring's room after an image window's frame
`timescale 1ns / 1ps

module window_tb;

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

  localparam int PERIOD = 70000;
  localparam int READY_HOST_CYCLES = 100;
  localparam int FLUSH_DELAY = 2000;
  localparam int RESET_CORE_CYCLES = 3;

  // Every window covers one pair. The start frame's keep window lies
  // elsewhere.
  localparam int ROW_HIGH = 111;
  localparam int ROW_LOW = 16;
  localparam int WINDOWS = 50;
  localparam int STAGED_BEFORE = 30;

  realtime core_period = CORE_PERIOD;
  string test_name = "";
  int seed = 1;
  int variant = 0;
  int core_awake = 0;
  logic core_active;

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
      test_name = "flush_refill";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    tracker = new();
  end

  // Clocks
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
  endtask

  task automatic wait_sent(int limit = 200000);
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

  task automatic wait_quiet(int limit = 200000);
    longint start = core_cycle;
    while (host_busy() || !tracker.quiet()) begin
      wait_cycles(32);
      if (core_cycle - start > limit) begin
        fail("the chip did not settle");
        return;
      end
    end
  endtask

  task automatic wait_frames_done(int count, int limit = 2 * PERIOD);
    longint start = core_cycle;
    while (frames_done < count) begin
      wait_cycles(32);
      if (core_cycle - start > limit) begin
        fail($sformatf("only %0d of %0d frames came", frames_done, count));
        return;
      end
    end
  endtask

  task automatic require_setup(bit condition, string what);
    if (!condition) begin
      fail($sformatf("test cannot be set up: %s", what));
      finish_run(0);
    end
  endtask

  task automatic power_on();
    int cycles;
    test_mode = 1'b0;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    host_abort();
    wait_host_cycles(4);
    wait_cycles(4);
    tracker.core_reset();
    #3.1;
    host_rst_n = 1'b1;
    #2.7;
    core_rst_n = 1'b1;
    wait_ready(FRAME_CYCLES + 2000, "after the power-on reset", cycles);
  endtask

  task automatic setup();
    logic [31:0] w[$];
    add_load(w, variant);
    add_register(w, REG_FRAME_PERIOD, PERIOD);
    add_register(w, REG_CHARGE_LIMIT, 4095);
    send_wait(w);
    wait_cycles(SCAN_MAX);
    wait_quiet();
  endtask

  task automatic finish_run(int min_frames);
    if (tracker.frames_checked < min_frames)
      fail($sformatf("only %0d frames were checked, the test needs %0d", tracker.frames_checked, min_frames));
    note($sformatf("%0d frames checked, %0d words sent", tracker.frames_checked, host_words_accepted));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Windows of one pair each, by index. The fills that the flush keeps sit
  // on the even indices and move down the staged set as it closes up, so
  // they alternate between two rows and two pair ranges whose numbers set
  // opposite bits of the rectangle fields.
  function automatic int window_row(int index);
    if (index % 2 == 1)
      return ROW_HIGH;
    return (index / 2) % 2 == 0 ? ROW_HIGH : ROW_LOW;
  endfunction

  function automatic int window_pair(int index);
    if (index % 2 == 1)
      return 40 + index;
    return (index / 2) % 2 == 0 ? index / 2 + 3 : 125 - index / 2;
  endfunction

  function automatic int fill_color(int index);
    return 1 + index % 5;
  endfunction

  function automatic void add_window_fill(ref logic [31:0] w[$], input int index, int color);
    int pair = window_pair(index);
    int row = window_row(index);
    add_fill(w, color, pair, pair, row, row);
  endfunction

  function automatic void add_window_image(ref logic [31:0] w[$], input int index);
    logic [3:0] nibbles[$];
    int pair = window_pair(index);
    int row = window_row(index);
    nibbles.push_back(4'(1 + (index + 2) % 5));
    nibbles.push_back(4'(1 + (index + 3) % 5));
    add_image(w, pair, pair, row, row, nibbles);
  endfunction

  // Start frame F with a keep window, then stage fills on the even indices
  // and images on the odd indices below STAGED_BEFORE for the frame after it
  longint start_cycle = -1;
  int start_number = 0;

  task automatic stage_before_flush();
    logic [31:0] w[$];
    longint waited = 0;

    add_fill(w, 7, 100, 124, 60, 70);
    send_wait(w);
    while (frames_started == 0 && waited < 4 * FRAME_CYCLES) begin
      wait_cycles(1);
      waited++;
    end
    require_setup(frames_started == 1, "the keep window starts the first frame");
    start_number = frames_started;
    start_cycle = panel.frame_start;
    note($sformatf("frame F starts at cycle %0d", start_cycle));

    w.delete();
    for (int index = 0; index < STAGED_BEFORE; index++)
      if (index % 2 == 0)
        add_window_fill(w, index, fill_color(index));
      else
        add_window_image(w, index);
    send_wait(w);
  endtask

  // host_rst_n low for three core cycles, with the link empty
  task automatic flush();
    int cycles;
    wait_cycles(FLUSH_DELAY);
    require_setup(!host_busy(), "the link empty before the host reset");
    @(posedge host_clk);
    #(HOST_PERIOD * 0.41);
    host_rst_n = 1'b0;
    host_abort();
    tracker.host_reset(core_cycle);
    note($sformatf("host reset %0d cycles after frame F", core_cycle - start_cycle));
    #(CORE_PERIOD * RESET_CORE_CYCLES);
    if (host_ready !== 1'b0)
      fail("host_ready high during the host reset");
    host_rst_n = 1'b1;
    wait_ready(READY_HOST_CYCLES, "after the host reset", cycles);
    note($sformatf("host_ready back %0d host cycles after the release", cycles));
  endtask

  // Panel levels of a finished frame, read from the monitor before the next
  // frame starts to overwrite them
  logic [1:0] levels[PIXELS];
  longint frame_cycle;

  task automatic take_frame(int number);
    wait_frames_done(number);
    require_setup(frames_done == number && frames_started == number,
                  $sformatf("frame %0d read before the next one starts", number));
    levels = panel.levels;
    frame_cycle = panel.frame_start;
  endtask

  // A frame after F must start at F plus a whole number of periods
  task automatic expect_start(int after, string what);
    longint expected = start_cycle + longint'(after) * PERIOD;
    if (frame_cycle != expected)
      fail($sformatf("%s started at cycle %0d, %0d cycles after frame F, expected %0d", what, frame_cycle,
                     frame_cycle - start_cycle, expected - start_cycle));
  endtask

  // Levels a fill must drive at a phase of its transition from color 0, from
  // the tables of the load. A pixel started a frame late drives the phase
  // before, which differs for most colors.
  function automatic logic [1:0] fill_level(int index, int phase);
    return test_level(variant, 0, fill_color(index), phase);
  endfunction

  function automatic int window_pixel(int index);
    return window_row(index) * COLUMNS + 2 * window_pair(index);
  endfunction

  function automatic bit window_as_expected(int index, int phase);
    logic [1:0] expected = phase < 0 ? 2'd0 : fill_level(index, phase);
    return levels[window_pixel(index)] == expected && levels[window_pixel(index) + 1] == expected;
  endfunction

  function automatic string window_text(int indices[$]);
    string text = "";
    foreach (indices[i])
      text = {text, $sformatf(" %0d (row %0d pair %0d)", indices[i], window_row(indices[i]),
                              window_pair(indices[i]))};
    return text;
  endfunction

  // Phase -1 stands for an idle pixel, which drives level 0
  task automatic expect_windows(string what, string group, int indices[$], int phase);
    int wrong[$];
    string state;
    foreach (indices[i])
      if (!window_as_expected(indices[i], phase))
        wrong.push_back(indices[i]);
    if (phase < 0)
      state = "are not at level 0";
    else
      state = $sformatf("do not drive phase %0d of their transition from color 0", phase);
    if (wrong.size() > 0)
      fail($sformatf("%s (gate_start at cycle %0d): %0d of the %0d %s %s, windows%s", what, frame_cycle,
                     wrong.size(), indices.size(), group, state, window_text(wrong)));
  endtask

  // Nothing moves outside the pairs under test
  task automatic expect_rest_still(string what);
    bit covered[PIXELS];
    int count = 0;
    for (int index = 0; index < WINDOWS; index++) begin
      covered[window_pixel(index)] = 1'b1;
      covered[window_pixel(index) + 1] = 1'b1;
    end
    for (int i = 0; i < PIXELS; i++)
      if (!covered[i] && levels[i] != 2'd0)
        count++;
    if (count > 0)
      fail($sformatf("%s (gate_start at cycle %0d): %0d pixels away from the windows are not at level 0", what,
                     frame_cycle, count));
  endtask

  // Tests
  task automatic test_flush_refill();
    logic [31:0] w[$];
    int kept[$];
    int dropped[$];
    int refill[$];
    string what;

    variant = 2;
    power_on();
    setup();
    stage_before_flush();
    flush();

    for (int index = STAGED_BEFORE; index < WINDOWS; index++) begin
      add_window_fill(w, index, fill_color(index));
      refill.push_back(index);
    end
    send_wait(w);
    for (int index = 0; index < STAGED_BEFORE; index++)
      if (index % 2 == 0)
        kept.push_back(index);
      else
        dropped.push_back(index);

    // 15 kept fills and 20 new ones, 35 in all, fit the staged set
    for (int after = 1; after <= 2; after++) begin
      what = after == 1 ? "first frame after the host reset" : "second frame after the host reset";
      take_frame(start_number + after);
      expect_start(after, what);
      expect_windows(what, "fills kept by the flush", kept, after - 1);
      expect_windows(what, "fills sent after the host reset", refill, after - 1);
      expect_windows(what, "image windows dropped by the flush", dropped, -1);
      expect_rest_still(what);
    end
    finish_run(start_number + 2);
  endtask

  // A keep window sent after the flush masks kept fills 0 and 4 (row 111,
  // pairs 3 and 5) in the same frame. It follows more new windows than the
  // ten slots left free if the dropped images' slots stayed counted, so it
  // needs the room that the flush gave.
  localparam int MASK_FIRST_PAIR = 3;
  localparam int MASK_LAST_PAIR = 5;
  localparam int REFILL_COUNT = 12;
  localparam int MASK_FRAMES = 3;

  task automatic test_flush_mask();
    logic [31:0] w[$];
    int masked[$];
    int kept[$];
    int dropped[$];
    int refill[$];
    int empty[$];
    string what;

    variant = 3;
    power_on();
    setup();
    stage_before_flush();
    flush();

    for (int index = STAGED_BEFORE; index < STAGED_BEFORE + REFILL_COUNT; index++) begin
      add_window_fill(w, index, fill_color(index));
      refill.push_back(index);
    end
    add_fill(w, 7, MASK_FIRST_PAIR, MASK_LAST_PAIR, ROW_HIGH, ROW_HIGH);
    send_wait(w);
    for (int index = 0; index < WINDOWS; index++)
      if (window_row(index) == ROW_HIGH && window_pair(index) >= MASK_FIRST_PAIR
          && window_pair(index) <= MASK_LAST_PAIR)
        masked.push_back(index);
      else if (index < STAGED_BEFORE && index % 2 == 0)
        kept.push_back(index);
      else if (index < STAGED_BEFORE)
        dropped.push_back(index);
      else if (index >= STAGED_BEFORE + REFILL_COUNT)
        empty.push_back(index);
    require_setup(masked.size() == 2 && masked[0] == 0 && masked[1] == 4, "the keep window covers fills 0 and 4");

    // The masked pixels hold level 0 in every frame to the end
    for (int after = 1; after <= MASK_FRAMES; after++) begin
      what = $sformatf("frame %0d after the host reset", after);
      take_frame(start_number + after);
      expect_start(after, what);
      expect_windows(what, "fills under the keep window", masked, -1);
      expect_windows(what, "unmasked fills kept by the flush", kept, after - 1);
      expect_windows(what, "fills sent after the host reset", refill, after - 1);
      expect_windows(what, "image windows dropped by the flush", dropped, -1);
      expect_windows(what, "places without a window", empty, -1);
      expect_rest_still(what);
    end
    finish_run(start_number + MASK_FRAMES);
  endtask

  // A register write behind a window that waits for room in the staged set
  // waits with it (interface specification, Packets), and then takes effect
  // at once. Frame F starts with a keep window; 41 fills of one pair follow,
  // then a frame_period write. Fills 0 to 39 fill the staged set for frame
  // F+1, and fill 40 waits in the parser until F+1 takes the set, so the
  // register packet is already in the ring when the parser reaches it. The
  // low byte of fill 40's rectangle word (pair 23) is no register address.
  // The new period is the longer one, so that no frame is due by it before
  // the write can have taken effect.
  localparam int QUEUED_FILLS = 41;
  localparam int QUEUED_PERIOD = 100000;

  task automatic test_queued_register();
    logic [31:0] w[$];
    int staged[$];
    int waiting[$];
    longint first_cycle;
    string what;

    variant = 1;
    power_on();
    setup();
    add_fill(w, 7, 100, 124, 60, 70);
    send_wait(w);
    take_frame(1);
    start_number = 1;
    start_cycle = frame_cycle;
    note($sformatf("frame F starts at cycle %0d", start_cycle));

    w.delete();
    for (int index = 0; index < QUEUED_FILLS; index++) begin
      add_window_fill(w, index, fill_color(index));
      if (index < WINDOW_COUNT)
        staged.push_back(index);
      else
        waiting.push_back(index);
    end
    require_setup(window_pair(QUEUED_FILLS - 1) == 23, "fill 40 covers pair 23");
    add_register(w, REG_FRAME_PERIOD, QUEUED_PERIOD);
    send_wait(w);
    require_setup(frames_started == 1, "the packets sent while frame F runs");

    // F+1 comes a whole period after F, with the 40 fills of the full set
    what = "frame F+1";
    take_frame(2);
    expect_start(1, what);
    expect_windows(what, "fills of the full staged set", staged, 0);
    expect_windows(what, "fills that waited for room", waiting, -1);
    expect_rest_still(what);
    first_cycle = frame_cycle;

    // F+2 comes the new period after F+1
    what = "frame F+2";
    take_frame(3);
    if (frame_cycle != first_cycle + QUEUED_PERIOD)
      fail($sformatf("%s started %0d cycles after F+1, but the frame_period write behind the waiting fill gives %0d",
                     what, frame_cycle - first_cycle, QUEUED_PERIOD));
    expect_windows(what, "fills of the full staged set", staged, 1);
    expect_windows(what, "fills that waited for room", waiting, 0);
    expect_rest_still(what);
    finish_run(3);
  endtask

  // An image window gives its words back to the ring once its frame has
  // fetched them, also when no frame follows it. Every nibble of this one is
  // keep, so its frame is the last. More words than the ring holds must then
  // pass, a host reset's flush must end and raise host_ready again, and a
  // fill sent after it must drive its first phase.
  localparam int KEEP_PAIR0 = 20;
  localparam int KEEP_PAIR1 = 23;
  localparam int KEEP_ROW0 = 30;
  localparam int KEEP_ROW1 = 33;
  localparam int ROOM_WORDS = RING_WORDS + 64;
  localparam int ROOM_LIMIT = 20000;
  localparam int ROOM_COLOR = 3;

  task automatic test_image_room();
    logic [31:0] w[$];
    logic [3:0] nibbles[$];
    longint start_words;
    longint waited;
    int wrong;
    logic [1:0] expected;

    variant = 0;
    power_on();
    setup();
    for (int i = 0; i < 2 * (KEEP_PAIR1 - KEEP_PAIR0 + 1) * (KEEP_ROW1 - KEEP_ROW0 + 1); i++)
      nibbles.push_back(4'd7);
    add_image(w, KEEP_PAIR0, KEEP_PAIR1, KEEP_ROW0, KEEP_ROW1, nibbles);
    send_wait(w);
    take_frame(1);
    start_number = 1;
    start_cycle = frame_cycle;
    note($sformatf("the image window's frame starts at cycle %0d", start_cycle));
    wait_quiet();
    wait_cycles(FRAME_CYCLES);
    require_setup(frames_started == 1, "no frame after the image window's frame");

    // Nop packets, more than the ring holds, in one burst
    w.delete();
    for (int i = 0; i < ROOM_WORDS; i++)
      w.push_back({PKT_NOP, 28'd0});
    start_words = host_words_accepted;
    send(w);
    waited = 0;
    while (host_busy() && waited < ROOM_LIMIT) begin
      wait_cycles(16);
      waited += 16;
    end
    if (host_busy()) begin
      fail($sformatf("the ring took %0d of %0d nop words within %0d cycles after the image window's frame",
                     host_words_accepted - start_words, ROOM_WORDS, ROOM_LIMIT));
      host_abort();
    end else begin
      note($sformatf("%0d nop words taken in %0d cycles", ROOM_WORDS, waited));
    end
    wait_host_cycles(2);

    flush();

    w.delete();
    add_fill(w, ROOM_COLOR, KEEP_PAIR0, KEEP_PAIR1, KEEP_ROW0, KEEP_ROW1);
    send_wait(w);
    take_frame(2);
    wrong = 0;
    expected = test_level(variant, 0, ROOM_COLOR, 0);
    for (int row = KEEP_ROW0; row <= KEEP_ROW1; row++)
      for (int column = 2 * KEEP_PAIR0; column <= 2 * KEEP_PAIR1 + 1; column++)
        if (levels[row * COLUMNS + column] != expected)
          wrong++;
    if (wrong > 0)
      fail($sformatf("fill after the host reset (gate_start at cycle %0d): %0d of %0d pixels do not drive phase 0",
                     frame_cycle, wrong, 2 * (KEEP_PAIR1 - KEEP_PAIR0 + 1) * (KEEP_ROW1 - KEEP_ROW0 + 1)));
    finish_run(2);
  endtask

  // Run the test named by +test, under a watchdog
  initial begin
    int limit_us;
    #2;
    case (test_name)
      "flush_mask": limit_us = 3600;
      "queued_register": limit_us = 3200;
      default: limit_us = 2800;
    endcase
    fork
      begin
        repeat (limit_us) #1.0e3;
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    note($sformatf("test %s, core_clk %0.3f ns, host_clk %0.3f ns", test_name, CORE_PERIOD, HOST_PERIOD));
    case (test_name)
      "flush_refill": test_flush_refill();
      "flush_mask": test_flush_mask();
      "queued_register": test_queued_register();
      "image_room": test_image_room();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run(0);
      end
    endcase
  end

endmodule
