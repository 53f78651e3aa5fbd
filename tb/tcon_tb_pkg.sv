// Bench state shared by the driver, the monitor and the tests
`timescale 1ns / 1ps

package tcon_tb_pkg;

  import tcon_model_pkg::*;

  localparam int FRAME_CYCLES = 15250;
  localparam int ROW_CYCLES = 125;
  localparam int RING_WORDS = 512;

  // Bounds on the chip's timing that the interface leaves open, in core cycles.
  // A window is taken as staged within STAGE_MAX cycles of its last byte, and a
  // frame's set as adopted between LATENCY_MAX and LATENCY_MIN cycles before its
  // gate_start. Windows inside that band are tried both ways by the tracker.
  localparam int STAGE_MAX = 400;
  localparam int LATENCY_MIN = 100;
  localparam int LATENCY_MAX = 1500;
  localparam int SCAN_MAX = 3000;
  // The table scan after a load or band change takes 2,307 cycles
  // (interface specification, Waveform load); a window that arrives before
  // it ends waits in the parser, with everything behind it
  localparam int SCAN_MIN = 2300;
  localparam int START_SLACK = 2500;
  localparam int MAX_HYPOTHESES = 16;
  localparam int ERROR_LIMIT = 20;

  longint core_cycle = 0;
  int error_count = 0;
  bit verbose = 0;
  bit stop_requested = 0;
  int frames_started = 0;
  int frames_done = 0;
  longint panel_activity = 0;

  // First burst and last gate_step of every completed frame, in ns
  realtime frame_begin_ns[$];
  realtime frame_end_ns[$];

  // Host link traffic waiting to be sent
  logic [7:0] host_bytes[$];
  int host_gap_percent = 0;
  int host_word_bytes = 0;
  longint host_words_accepted = 0;

  // Link activity: the time of every byte taken, and the host_clk edges out
  // of reset at which no byte was offered
  realtime host_accept_ns[$];
  longint host_idle_edges = 0;

  function automatic void host_queue(logic [31:0] words[$]);
    foreach (words[i])
      for (int b = 0; b < 4; b++)
        host_bytes.push_back(words[i][8 * b +: 8]);
  endfunction

  // Forget what is not sent yet, and the word being packed
  function automatic void host_abort();
    host_bytes.delete();
    host_word_bytes = 0;
  endfunction

  function automatic bit host_busy();
    return host_bytes.size() > 0;
  endfunction

  // Core cycles between back-to-back frames, for the workload figure
  longint interval_max = 0;
  int interval_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", core_cycle, message);
    if (error_count >= ERROR_LIMIT)
      stop_requested = 1;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // Repeatable random numbers, the same in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state ^ (random_state >> 15);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Test waveforms: phases 0 and 1 mark the target, phases 2 to 33 carry a
  // charge profile, later phases carry floating marks
  function automatic logic [1:0] test_level(int variant, int band, int transition, int phase);
    int source = transition / 6;
    int target = transition % 6;
    int kind = (source + 2 * target + 3 * band + variant) % 5;
    int amount = 6 + 4 * ((transition + band + 2 * variant) % 4);
    int index = phase - 2;

    if (phase == 0)
      return 2'(1 + (transition + variant + band) % 3);
    if (phase == 1)
      return 2'(1 + (transition / 3 + 2 * band + variant) % 3);
    if (phase >= 2 && index < amount) begin
      case (kind)
        0: return 2'd1;
        1: return 2'd2;
        2: return index < amount / 2 ? 2'd1 : 2'd2;
        3: return index % 2 == 0 ? 2'd3 : 2'd0;
        default: return index < amount / 2 ? 2'd2 : 2'd1;
      endcase
    end
    if (phase == 40)
      return 2'd3;
    if (phase >= 48 && phase < 56)
      return ((transition * 5 + 7 * band + 13 * variant) >> (phase - 48)) & 1 ? 2'd3 : 2'd0;
    if (phase == 63)
      return (transition + band + variant) % 2 ? 2'd3 : 2'd0;
    return 2'd0;
  endfunction

  // Packets
  function automatic logic [31:0] rectangle(int pair0, int pair1, int row0, int row1);
    return {1'b0, 7'(row1), 1'b0, 7'(row0), 1'b0, 7'(pair1), 1'b0, 7'(pair0)};
  endfunction

  function automatic void add_fill(ref logic [31:0] words[$], input int color, int pair0, int pair1, int row0, int row1);
    words.push_back({PKT_FILL, 25'd0, 3'(color)});
    words.push_back(rectangle(pair0, pair1, row0, row1));
  endfunction

  function automatic void add_image(ref logic [31:0] words[$], input int pair0, int pair1, int row0, int row1,
                                    logic [3:0] nibbles[$]);
    int count = (nibbles.size() + 7) / 8;
    words.push_back({PKT_IMAGE, 19'd0, 9'(count)});
    words.push_back(rectangle(pair0, pair1, row0, row1));
    for (int k = 0; k < count; k++) begin
      logic [31:0] word = '0;
      for (int n = 0; n < 8; n++)
        if (8 * k + n < nibbles.size())
          word[4 * n +: 4] = nibbles[8 * k + n];
      words.push_back(word);
    end
  endfunction

  function automatic void add_register(ref logic [31:0] words[$], input logic [7:0] address, logic [31:0] value);
    words.push_back({PKT_REGISTER, 20'd0, address});
    words.push_back(value);
  endfunction

  function automatic void add_load(ref logic [31:0] words[$], input int variant);
    words.push_back({PKT_LOAD, 28'd0});
    for (int a = 0; a < TABLE_WORDS; a++) begin
      logic [63:0] table_word = '0;
      int band = a / 128;
      int transition = (a % 128) / 2;
      for (int g = 0; g < 32; g++)
        if (transition < TRANSITIONS)
          table_word[2 * g +: 2] = test_level(variant, band, transition, 32 * (a % 2) + g);
        else
          table_word[2 * g +: 2] = 2'((a + g) % 4);
      words.push_back(table_word[31:0]);
      words.push_back(table_word[63:32]);
    end
  endfunction

  function automatic int effective_period(int value);
    if (value <= FRAME_CYCLES)
      return FRAME_CYCLES;
    if (value < 15259)
      return 15259;
    return value;
  endfunction

  // One account of what the chip may have done with the packets so far
  class tcon_hypothesis;
    tcon_frame_model model;
    tcon_event pending[$];
    int next_event = 0;
    bit recheck = 0;
    longint reason_cycle = 0;
    int frame_period = RESET_FRAME_PERIOD;
    // Earliest cycle at which the last load's or band change's scan began,
    // and whether a command was taken behind a window that its scan may hold
    longint scan_from = -SCAN_MAX;
    bit held_command = 0;

    // A copy takes the model's own copy, so it builds no model of its own
    function new(bit fresh = 1);
      if (fresh)
        model = new();
      frame_period = RESET_FRAME_PERIOD;
    endfunction

    function tcon_hypothesis copy();
      tcon_hypothesis h = new(0);
      h.model = model.copy();
      h.pending = pending;
      h.next_event = next_event;
      h.recheck = recheck;
      h.reason_cycle = reason_cycle;
      h.frame_period = frame_period;
      h.scan_from = scan_from;
      h.held_command = held_command;
      return h;
    endfunction

    function bit expects_frame();
      return model.due || recheck || pending.size() > 0;
    endfunction

    function string frame_reason();
      if (model.due)
        return "pixels due";
      if (recheck)
        return "recheck after a load or band change";
      if (pending.size() == 0)
        return "none";
      return $sformatf("window %s staged", pending[0].window.describe());
    endfunction

    function bit same_as(tcon_hypothesis other);
      if (next_event != other.next_event || recheck != other.recheck || pending.size() != other.pending.size())
        return 0;
      foreach (pending[i])
        if (pending[i].serial != other.pending[i].serial)
          return 0;
      return model.same_state(other.model);
    endfunction

    // Whether a window that arrived at `arrival` may still wait in the parser
    // for the scan at `cycle`, and whether it certainly does
    function bit held_maybe(longint arrival, longint cycle);
      return arrival >= scan_from && arrival <= scan_from + SCAN_MAX + LATENCY_MAX
          && cycle <= scan_from + SCAN_MAX + LATENCY_MAX + STAGE_MAX;
    endfunction

    function bit held_surely(longint arrival, longint cycle);
      return arrival >= scan_from && cycle + LATENCY_MAX < scan_from + SCAN_MIN;
    endfunction

    // Drop the image windows that a host flush removes from the staged set,
    // and the windows still held in the parser by a scan, which the flush
    // abandons with the packet being parsed
    function void flush(longint cycle);
      tcon_event kept[$];
      foreach (pending[i]) begin
        if (held_surely(pending[i].cycle, cycle)) begin
          if (held_command)
            fail($sformatf("bench: a command behind window %s, which the scan holds, before the host reset",
                           pending[i].window.describe()));
          continue;
        end
        if (held_maybe(pending[i].cycle, cycle))
          fail($sformatf("bench: host reset too close to the scan's end to know if window %s was staged",
                         pending[i].window.describe()));
        if (!pending[i].window.image) begin
          if (pending[i].cycle + STAGE_MAX >= cycle)
            fail($sformatf("bench: fill window %s too close to the host reset to know if it was staged",
                           pending[i].window.describe()));
          kept.push_back(pending[i]);
        end
      end
      pending = kept;
    endfunction
  endclass

  // A frame's possible active set for one hypothesis
  class tcon_candidate;
    tcon_hypothesis state;
    tcon_window windows[$];
    int adopted = 0;
  endclass

  // Follows the chip through the packets it received and the frames it sent
  class tcon_tracker;
    tcon_parser parser;
    tcon_event events[$];
    tcon_hypothesis hypotheses[$];
    longint last_start = -1;
    bit frame_running = 0;
    bit missing_reported = 0;
    int frames_checked = 0;
    int widest = 0;
    int period_value = RESET_FRAME_PERIOD;
    longint period_cycle = 0;

    function new();
      parser = new();
      core_reset();
    endfunction

    // Core reset or power-on: everything restarts from the reset state
    function void core_reset();
      tcon_hypothesis h = new();
      parser.reset();
      events.delete();
      hypotheses.delete();
      hypotheses.push_back(h);
      last_start = -1;
      frame_running = 0;
      missing_reported = 0;
      period_value = RESET_FRAME_PERIOD;
      period_cycle = core_cycle;
    endfunction

    function tcon_frame_model model();
      return hypotheses[0].model;
    endfunction

    function void take_events();
      while (parser.notes.size() > 0)
        note($sformatf("parser: %s", parser.notes.pop_front()));
      while (parser.ready.size() > 0) begin
        tcon_event e = parser.ready.pop_front();
        if (e.kind == EV_FRAME_PERIOD) begin
          period_value = e.value;
          period_cycle = e.cycle;
        end
        if (verbose)
          note($sformatf("received %s", e.describe()));
        events.push_back(e);
      end
    endfunction

    function void word_accepted(logic [31:0] word, longint cycle);
      parser.push_word(word, cycle);
      take_events();
      absorb_all();
    endfunction

    function void host_reset(longint cycle);
      parser.abandon(cycle);
      take_events();
      absorb_all();
    endfunction

    function void absorb_all();
      foreach (hypotheses[i])
        absorb(hypotheses[i], 1);
    endfunction

    // Take in the events that can act now. Loads and band writes act only
    // between frames with nothing due; a flush acts once no frame can still
    // have been adopted before it.
    function void absorb(tcon_hypothesis h, bit between_frames);
      while (h.next_event < events.size()) begin
        tcon_event e = events[h.next_event];
        case (e.kind)
          EV_WINDOW: h.pending.push_back(e);
          EV_CHARGE_LIMIT, EV_FRAME_PERIOD: begin
            foreach (h.pending[i])
              if (h.held_maybe(h.pending[i].cycle, e.cycle))
                h.held_command = 1;
            if (e.kind == EV_CHARGE_LIMIT)
              h.model.charge_limit = e.value;
            else
              h.frame_period = e.value;
          end
          EV_FLUSH: begin
            if (h.pending.size() > 0 && (!between_frames || frame_running || core_cycle < e.cycle + LATENCY_MAX))
              return;
            h.flush(e.cycle);
          end
          default: begin
            if (!between_frames || frame_running || h.pending.size() > 0 || h.model.due || h.recheck)
              return;
            if (e.kind == EV_LOAD) begin
              h.model.write_tables(e.table_word);
              h.recheck = h.model.any_queued();
            end else if (e.kind == EV_BAND) begin
              h.model.set_band(e.value);
              h.recheck = h.model.any_queued();
            end else begin
              h.model.invalidate_tables();
            end
            h.reason_cycle = (e.cycle > core_cycle ? e.cycle : core_cycle) + SCAN_MAX;
            if (e.kind != EV_LOAD_ABORT) begin
              h.scan_from = e.cycle > core_cycle ? e.cycle : core_cycle;
              h.held_command = 0;
            end
          end
        endcase
        h.next_event++;
      end
    endfunction

    function bit quiet();
      if (frame_running)
        return 0;
      foreach (hypotheses[i]) begin
        absorb(hypotheses[i], 1);
        if (hypotheses[i].expects_frame() || hypotheses[i].next_event < events.size())
          return 0;
      end
      return 1;
    endfunction

    function int pending_windows();
      int most = 0;
      foreach (hypotheses[i])
        if (hypotheses[i].pending.size() > most)
          most = hypotheses[i].pending.size();
      return most;
    endfunction

    // Whether every moving pixel drives its last phase in the next frame
    function bit last_phase_next();
      tcon_frame_model m = model();
      bit moving = 0;
      for (int i = 0; i < PIXELS; i++)
        if (m.pixel[i].in_transition) begin
          moving = 1;
          if (m.pixel[i].phase != PHASES - 1)
            return 0;
        end
      return moving;
    endfunction

    function void frame_started(longint cycle);
      bit allowed = 0;
      bit early_due = 1;
      bit late_due = 1;
      bit staged = 1;
      longint interval = cycle - last_start;
      int period = effective_period(period_value);

      foreach (hypotheses[i]) begin
        tcon_hypothesis h = hypotheses[i];
        absorb(h, 1);
        if (h.model.due || h.recheck)
          allowed = 1;
        else if (h.pending.size() > 0 && h.pending[0].cycle < cycle - LATENCY_MIN)
          allowed = 1;
        if (!(h.model.due && h.model.due_pair < PAIRS - 64))
          early_due = 0;
        if (!h.model.due)
          late_due = 0;
        if (!(h.pending.size() > 0 && h.reason_cycle < last_start
              && h.pending[0].cycle + STAGE_MAX + LATENCY_MAX < last_start + period))
          staged = 0;
      end
      if (!allowed)
        fail("frame started although no pixel was due and no window was staged");

      // A frame due long before its slot starts right at the period. A frame
      // due only from the last pairs may take up to 64 cycles more when the
      // slot comes before their flags are known.
      if (last_start >= 0) begin
        if (interval < FRAME_CYCLES)
          fail($sformatf("gate_start %0d cycles after the previous one", interval));
        else if (period_cycle < last_start - 20000) begin
          if (interval < period)
            fail($sformatf("frame started %0d cycles after the previous one, period %0d", interval, period));
          else if (early_due && interval != period)
            fail($sformatf("frame due from the pixels started %0d cycles after the previous one, expected %0d",
                           interval, period));
          else if (staged && interval != period)
            fail($sformatf("frame due from a staged window started %0d cycles after the previous one, expected %0d",
                           interval, period));
          else if (late_due && period > 15259 + 64 && interval != period)
            fail($sformatf("frame due from the last pairs started %0d cycles after the previous one, expected %0d",
                           interval, period));
          else if (late_due && period == FRAME_CYCLES && interval != period
                   && (interval < 15259 || interval > 15259 + 64))
            fail($sformatf("frame due from the last pairs started %0d cycles after the previous one", interval));
        end
        if (late_due && period <= FRAME_CYCLES + 9) begin
          interval_count++;
          if (interval > interval_max)
            interval_max = interval;
        end
      end
      if (verbose)
        note($sformatf("frame %0d starts", frames_checked));
      last_start = cycle;
      frame_running = 1;
      missing_reported = 0;
    endfunction

    // Possible active sets of a frame adopted between cycles low and high
    function void choose(tcon_hypothesis h, longint low, longint high, ref tcon_candidate list[$]);
      int least = 0;
      int most = 0;
      while (least < h.pending.size() && least < WINDOW_COUNT && h.pending[least].cycle + STAGE_MAX < low)
        least++;
      while (most < h.pending.size() && most < WINDOW_COUNT && h.pending[most].cycle < high)
        most++;
      // A frame with no reason was reported when it started; it is compared
      // with no window then.
      if (!h.model.due && !h.recheck && least == 0 && most > 0)
        least = 1;
      for (int count = least; count <= most; count++) begin
        tcon_candidate c = new();
        c.state = h.copy();
        c.adopted = count;
        for (int k = 0; k < count; k++)
          c.windows.push_back(c.state.pending.pop_front().window);
        list.push_back(c);
      end
    endfunction

    function void enumerate(tcon_hypothesis h, longint low, longint high, ref tcon_candidate list[$]);
      tcon_event e;
      absorb(h, 0);
      if (h.next_event < events.size() && events[h.next_event].kind == EV_FLUSH) begin
        e = events[h.next_event];
        if (e.cycle >= high) begin
          choose(h, low, high, list);
        end else if (e.cycle <= low) begin
          h.flush(e.cycle);
          h.next_event++;
          enumerate(h, low, high, list);
        end else begin
          choose(h, low, e.cycle, list);
          h = h.copy();
          h.flush(e.cycle);
          h.next_event++;
          enumerate(h, e.cycle, high, list);
        end
      end else begin
        choose(h, low, high, list);
      end
    endfunction

    function int mismatches(tcon_frame_model m, ref logic [1:0] seen[PIXELS]);
      int count = 0;
      for (int i = 0; i < PIXELS; i++)
        if (m.level[i] !== seen[i])
          count++;
      return count;
    endfunction

    function void report(tcon_candidate c, tcon_hypothesis earlier, ref logic [1:0] seen[PIXELS], input int count);
      int shown = 0;
      fail($sformatf("frame %0d (gate_start at cycle %0d): %0d of %0d levels differ from the model (%0d windows adopted, band %0d, charge_limit %0d)",
                     frames_checked, last_start, count, PIXELS, c.adopted, c.state.model.band, c.state.model.charge_limit));
      foreach (c.windows[k])
        $display("    adopted %s", c.windows[k].describe());
      for (int i = 0; i < PIXELS && shown < 8; i++)
        if (c.state.model.level[i] !== seen[i]) begin
          $display("    row %0d column %0d: level %0d, expected %0d; target %0d; before the frame %s",
                   i / COLUMNS, i % COLUMNS, seen[i], c.state.model.level[i],
                   c.state.model.given[i], pixel_text(earlier.model.pixel[i]));
          shown++;
        end
    endfunction

    function void frame_done(longint cycle, ref logic [1:0] seen[PIXELS]);
      tcon_hypothesis survivors[$];
      tcon_candidate best;
      tcon_hypothesis best_before;
      int best_count = PIXELS + 1;

      foreach (hypotheses[i]) begin
        tcon_candidate list[$];
        // The hypotheses are replaced by the survivors below, so enumerate
        // may take in events on them directly
        enumerate(hypotheses[i], cycle - LATENCY_MAX, cycle - LATENCY_MIN, list);
        foreach (list[j]) begin
          tcon_candidate c = list[j];
          int count;
          c.state.model.run_frame(c.windows);
          count = mismatches(c.state.model, seen);
          if (count == 0) begin
            bit duplicate = 0;
            c.state.recheck = 0;
            foreach (survivors[k])
              if (survivors[k].same_as(c.state))
                duplicate = 1;
            if (!duplicate)
              survivors.push_back(c.state);
          end else if (count < best_count) begin
            best = c;
            best_before = hypotheses[i];
            best_count = count;
          end
        end
      end

      if (survivors.size() == 0) begin
        if (best == null)
          fail($sformatf("frame with gate_start at cycle %0d has no possible active set", cycle));
        else begin
          report(best, best_before, seen, best_count);
          best.state.recheck = 0;
          survivors.push_back(best.state);
        end
      end
      if (survivors.size() > MAX_HYPOTHESES) begin
        fail($sformatf("%0d accounts of the window timing fit the frames; the test is too ambiguous", survivors.size()));
        while (survivors.size() > MAX_HYPOTHESES)
          void'(survivors.pop_back());
      end
      if (survivors.size() > widest)
        widest = survivors.size();

      hypotheses = survivors;
      frame_running = 0;
      frames_checked++;
      foreach (hypotheses[i])
        absorb(hypotheses[i], 1);
    endfunction

    // A frame that is due must start within its period, plus staging and scan
    function void poll();
      tcon_hypothesis alive[$];
      string reason;
      if (frame_running || missing_reported)
        return;
      foreach (hypotheses[i]) begin
        tcon_hypothesis h = hypotheses[i];
        longint base;
        longint deadline;
        absorb(h, 1);
        if (!h.expects_frame()) begin
          alive.push_back(h);
          continue;
        end
        base = last_start >= 0 ? last_start + effective_period(h.frame_period) : 0;
        if (h.reason_cycle > base)
          base = h.reason_cycle;
        if (h.pending.size() > 0 && h.pending[0].cycle + STAGE_MAX > base)
          base = h.pending[0].cycle + STAGE_MAX;
        deadline = base + LATENCY_MAX + START_SLACK;
        if (core_cycle <= deadline)
          alive.push_back(h);
        else if (reason == "")
          reason = h.frame_reason();
      end

      // The frames that follow can no longer be matched, so the run ends here
      if (alive.size() == 0) begin
        fail($sformatf("no frame started since cycle %0d although one was due (%s)", last_start, reason));
        missing_reported = 1;
        stop_requested = 1;
      end else begin
        hypotheses = alive;
      end
    endfunction
  endclass

  tcon_tracker tracker = null;

endpackage
