// Self-test of the reference model on hand-worked cases
`timescale 1ns / 1ps

module model_tb;

  import tcon_model_pkg::*;

  int errors;

  task automatic expect_int(string what, int got, int want);
    if (got !== want) begin
      $display("ERROR %s: got %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  function automatic void put_level(tcon_frame_model m, int band, int transition, int phase, logic [1:0] level);
    int index = band * 128 + transition * 2 + phase / 32;
    m.table_word[index][2 * (phase % 32) +: 2] = level;
  endfunction

  function automatic pixel_t idle_pixel(int color, int charge);
    pixel_t p;
    p.source = color;
    p.target = color;
    p.phase = 0;
    p.in_transition = 0;
    p.head = EMPTY;
    p.tail = EMPTY;
    p.charge = charge;
    return p;
  endfunction

  function automatic logic [31:0] rectangle(int pair0, int pair1, int row0, int row1);
    return {1'b0, 7'(row1), 1'b0, 7'(row0), 1'b0, 7'(pair1), 1'b0, 7'(pair0)};
  endfunction

  tcon_frame_model m;
  tcon_parser parser;
  pixel_t p;
  logic [1:0] out;
  tcon_window windows[$];
  tcon_window w;

  initial begin
    m = new();

    // Tables and peak charges
    for (int f = 0; f < 5; f++)
      put_level(m, 0, 1, f, 2'd1);
    put_level(m, 0, 1, 5, 2'd2);
    put_level(m, 0, 1, 6, 2'd2);
    put_level(m, 0, 1, 7, 2'd3);
    put_level(m, 0, 6, 0, 2'd2);
    put_level(m, 0, 6, 1, 2'd2);
    for (int f = 2; f < 5; f++)
      put_level(m, 0, 6, f, 2'd1);
    put_level(m, 0, 6, 40, 2'd1);
    put_level(m, 1, 1, 0, 2'd2);
    m.tables_valid = 1;
    m.scan();
    expect_int("P(0,1)", m.peak_high[1], 5);
    expect_int("M(0,1)", m.peak_low[1], 0);
    expect_int("net(0,1)", m.net_charge[1], 3);
    expect_int("P(1,0)", m.peak_high[6], 2);
    expect_int("M(1,0)", m.peak_low[6], -2);
    expect_int("net(1,0)", m.net_charge[6], 2);
    expect_int("level 3 at phase 7", m.wave_level(1, 7), 3);
    expect_int("level at phase 40", m.wave_level(6, 40), 1);

    // Start rule at the limit
    m.charge_limit = 5;
    expect_int("start at 0", m.may_start(0, 1, 0), 1);
    expect_int("start at 1", m.may_start(0, 1, 1), 0);
    expect_int("start at -5", m.may_start(0, 1, -5), 1);
    expect_int("start at -6", m.may_start(0, 1, -6), 0);
    expect_int("reverse at 3", m.may_start(1, 0, 3), 1);
    expect_int("reverse at 4", m.may_start(1, 0, 4), 0);
    expect_int("reverse at -3", m.may_start(1, 0, -3), 1);
    expect_int("reverse at -4", m.may_start(1, 0, -4), 0);

    // Target joins an empty queue and starts at once
    p = m.advance(idle_pixel(0, 0), 4'd1, out);
    expect_int("start level", out, 1);
    expect_int("start charge", p.charge, 1);
    expect_int("start phase", p.phase, 1);
    expect_int("start moving", p.in_transition, 1);
    expect_int("start head", p.head, EMPTY);

    // Target equal to the one in flight is dropped
    p = m.advance(p, 4'd1, out);
    expect_int("drop head", p.head, EMPTY);
    expect_int("drop phase", p.phase, 2);
    expect_int("drop charge", p.charge, 2);

    // Truncation below the midpoint
    p = m.advance(p, 4'd0, out);
    expect_int("truncate source", p.source, 1);
    expect_int("truncate target", p.target, 0);
    expect_int("truncate level", out, 2);
    expect_int("truncate phase", p.phase, 1);
    expect_int("truncate charge", p.charge, 1);

    // Truncation refused by the limit: the target joins the queue
    m.charge_limit = 2;
    p = idle_pixel(0, 0);
    p.in_transition = 1;
    p.target = 1;
    p.phase = 3;
    p.charge = 1;
    p = m.advance(p, 4'd0, out);
    expect_int("refused source", p.source, 0);
    expect_int("refused head", p.head, 0);
    expect_int("refused phase", p.phase, 4);
    m.charge_limit = 5;

    // No truncation from the midpoint on
    p = idle_pixel(0, 0);
    p.in_transition = 1;
    p.target = 1;
    p.phase = 32;
    p = m.advance(p, 4'd0, out);
    expect_int("midpoint head", p.head, 0);
    expect_int("midpoint source", p.source, 0);
    expect_int("midpoint phase", p.phase, 33);
    p.phase = 31;
    p.head = EMPTY;
    p = m.advance(p, 4'd0, out);
    expect_int("below midpoint source", p.source, 1);

    // Queue head, tail and tail replacement
    p = idle_pixel(0, 0);
    p.in_transition = 1;
    p.target = 1;
    p.phase = 40;
    p = m.advance(p, 4'd2, out);
    p = m.advance(p, 4'd3, out);
    expect_int("queue head", p.head, 2);
    expect_int("queue tail", p.tail, 3);
    p = m.advance(p, 4'd4, out);
    expect_int("replaced head", p.head, 2);
    expect_int("replaced tail", p.tail, 4);
    p = m.advance(p, NO_TARGET, out);
    expect_int("no target tail", p.tail, 4);

    // Transition end: the source becomes the target
    p = idle_pixel(0, 0);
    p.in_transition = 1;
    p.target = 1;
    p.phase = 63;
    p = m.advance(p, NO_TARGET, out);
    expect_int("end moving", p.in_transition, 0);
    expect_int("end source", p.source, 1);
    p = m.advance(p, NO_TARGET, out);
    expect_int("idle level", out, 0);

    // Start: held head, startable tail
    m.charge_limit = 4;
    p = idle_pixel(0, 0);
    p = m.advance(p, 4'd1, out);
    expect_int("held head", p.head, 1);
    expect_int("held moving", p.in_transition, 0);
    expect_int("held level", out, 0);
    p = m.advance(p, 4'd2, out);
    expect_int("tail start moving", p.in_transition, 1);
    expect_int("tail start target", p.target, 2);
    expect_int("tail start head", p.head, EMPTY);
    expect_int("tail start tail", p.tail, EMPTY);

    // Start: head starts, the tail moves up
    m.charge_limit = 5;
    p = idle_pixel(0, 0);
    p.head = 1;
    p.tail = 2;
    p = m.advance(p, NO_TARGET, out);
    expect_int("head start target", p.target, 1);
    expect_int("head start head", p.head, 2);
    expect_int("head start tail", p.tail, EMPTY);

    // Newest covering window wins, keep masks older windows
    m.charge_limit = 100;
    w = new();
    w.color = 1;
    w.pair0 = 0;
    w.pair1 = 124;
    w.row0 = 0;
    w.row1 = 121;
    windows.push_back(w);
    w = new();
    w.image = 1;
    w.pair0 = 1;
    w.pair1 = 2;
    w.row0 = 3;
    w.row1 = 4;
    w.nibbles = new[8];
    foreach (w.nibbles[i])
      w.nibbles[i] = (i == 5) ? 4'he : 4'(i % 6);
    windows.push_back(w);
    m.paint(windows);
    expect_int("under image", m.given[2 * COLUMNS + 2], 1);
    expect_int("image first", m.given[3 * COLUMNS + 2], 0);
    expect_int("image fourth", m.given[3 * COLUMNS + 5], 3);
    expect_int("image keep", m.given[4 * COLUMNS + 3], NO_TARGET);
    expect_int("image second row", m.given[4 * COLUMNS + 2], 4);
    expect_int("image last", m.given[4 * COLUMNS + 5], 1);

    // Frame run and due flag
    m.reset();
    m.tables_valid = 1;
    put_level(m, 0, 1, 0, 2'd1);
    m.scan();
    windows.delete();
    w = new();
    w.color = 1;
    w.pair0 = 124;
    w.pair1 = 124;
    w.row0 = 121;
    w.row1 = 121;
    windows.push_back(w);
    m.run_frame(windows);
    expect_int("frame level", m.level[PIXELS - 1], 1);
    expect_int("frame level before", m.level[PIXELS - 3], 0);
    expect_int("frame due", m.due, 1);
    expect_int("frame due pair", m.due_pair, PAIRS - 1);
    windows.delete();
    m.run_frame(windows);
    expect_int("second frame level", m.level[PIXELS - 1], 0);
    expect_int("second frame due", m.due, 1);

    // Parser
    parser = new();
    parser.push_word({PKT_FILL, 28'd3}, 1);
    parser.push_word(rectangle(0, 1, 0, 0), 2);
    expect_int("drop while tables invalid", parser.ready.size(), 0);
    parser.push_word({PKT_LOAD, 28'd0}, 3);
    for (int i = 0; i < LOAD_WORDS; i++)
      parser.push_word(32'(i * 3 + 1), 4);
    expect_int("load event", parser.ready.size(), 1);
    expect_int("load kind", parser.ready[0].kind, EV_LOAD);
    if (parser.ready[0].table_word[5] !== {32'd34, 32'd31}) begin
      $display("ERROR load word order: %h", parser.ready[0].table_word[5]);
      errors++;
    end
    parser.ready.delete();

    parser.push_word({PKT_FILL, 28'hfff_fff3}, 5);
    parser.push_word(32'h8080_8080 | rectangle(2, 3, 4, 5), 6);
    expect_int("fill event", parser.ready.size(), 1);
    expect_int("fill color", parser.ready[0].window.color, 3);
    expect_int("fill pair1", parser.ready[0].window.pair1, 3);
    expect_int("fill row1", parser.ready[0].window.row1, 5);
    parser.ready.delete();

    parser.push_word({PKT_FILL, 28'd1}, 7);
    parser.push_word(rectangle(3, 2, 0, 0), 8);
    parser.push_word({PKT_FILL, 28'd1}, 7);
    parser.push_word(rectangle(0, 125, 0, 0), 8);
    parser.push_word({PKT_FILL, 28'd1}, 7);
    parser.push_word(rectangle(0, 0, 0, 122), 8);
    parser.push_word({PKT_FILL, 28'd1}, 7);
    parser.push_word(rectangle(0, 0, 5, 4), 8);
    expect_int("invalid rectangles dropped", parser.ready.size(), 0);

    // Image of 3 pairs x 2 rows: 12 pixels, 2 words
    parser.push_word({PKT_IMAGE, 28'd2}, 9);
    parser.push_word(rectangle(10, 12, 7, 8), 10);
    parser.push_word(32'h7654_3210, 11);
    parser.push_word(32'hffff_5432, 12);
    expect_int("image event", parser.ready.size(), 1);
    w = parser.ready[0].window;
    expect_int("image pixels", w.nibbles.size(), 12);
    expect_int("image pixel 5", w.value_at(7, 25), 5);
    expect_int("image pixel 7", w.value_at(8, 21), 7);
    expect_int("image pixel 8", w.value_at(8, 22), 2);
    expect_int("image pixel 11", w.value_at(8, 25), 5);
    parser.ready.delete();

    parser.push_word({PKT_IMAGE, 28'd3}, 13);
    parser.push_word(rectangle(10, 12, 7, 8), 14);
    parser.push_word(0, 15);
    parser.push_word(0, 15);
    parser.push_word(0, 15);
    expect_int("wrong N dropped", parser.ready.size(), 0);
    parser.push_word({PKT_IMAGE, 28'd250}, 16);
    parser.push_word(rectangle(0, 124, 0, 7), 17);
    for (int i = 0; i < 250; i++)
      parser.push_word(0, 18);
    expect_int("oversize dropped", parser.ready.size(), 0);
    parser.push_word({PKT_IMAGE, 28'd240}, 16);
    parser.push_word(rectangle(0, 119, 0, 7), 17);
    for (int i = 0; i < 240; i++)
      parser.push_word(0, 18);
    expect_int("largest image kept", parser.ready.size(), 1);
    parser.ready.delete();

    parser.push_word({PKT_REGISTER, 28'h0000_002}, 19);
    parser.push_word(32'hffff_f123, 19);
    parser.push_word({PKT_REGISTER, 28'h0000_001}, 19);
    parser.push_word(32'hffff_fffe, 19);
    parser.push_word({PKT_REGISTER, 28'h0000_003}, 19);
    parser.push_word(32'hff12_3456, 19);
    parser.push_word({PKT_REGISTER, 28'h0000_004}, 19);
    parser.push_word(32'h1, 19);
    parser.push_word({4'd9, 28'h000_0004}, 19);
    parser.push_word({PKT_NOP, 28'h000_0004}, 19);
    expect_int("register events", parser.ready.size(), 3);
    expect_int("charge_limit bits", parser.ready[0].value, 12'h123);
    expect_int("band bits", parser.ready[1].value, 2);
    expect_int("frame_period bits", parser.ready[2].value, 24'h12_3456);
    expect_int("not in a packet", parser.in_packet(), 0);
    parser.ready.delete();

    parser.push_word({PKT_LOAD, 28'd0}, 20);
    parser.push_word(1, 20);
    parser.abandon(20);
    expect_int("abandoned load events", parser.ready.size(), 2);
    expect_int("abandoned load kind", parser.ready[0].kind, EV_LOAD_ABORT);
    expect_int("flush after the load", parser.ready[1].kind, EV_FLUSH);
    expect_int("tables after abandon", parser.tables_valid, 0);
    parser.ready.delete();
    parser.push_word({PKT_FILL, 28'd1}, 21);
    parser.push_word(rectangle(0, 0, 0, 0), 21);
    expect_int("window after abandoned load", parser.ready.size(), 0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
