// Frame-level reference model: pixel state, windows, waveform tables, packet parser
`timescale 1ns / 1ps

package tcon_model_pkg;

  localparam int ROWS = 122;
  localparam int COLUMNS = 250;
  localparam int PAIRS_PER_ROW = 125;
  localparam int PIXELS = ROWS * COLUMNS;
  localparam int PAIRS = ROWS * PAIRS_PER_ROW;
  localparam int PHASES = 64;
  localparam int COLORS = 6;
  localparam int TRANSITIONS = 36;
  localparam int TABLE_WORDS = 512;
  localparam int LOAD_WORDS = 1024;
  localparam int WINDOW_COUNT = 40;
  localparam int MAX_TARGET_WORDS = 240;
  localparam int RESET_CHARGE_LIMIT = 512;
  localparam int RESET_FRAME_PERIOD = 1700000;

  localparam logic [2:0] EMPTY = 3'd7;
  localparam logic [3:0] NO_TARGET = 4'd8;

  localparam logic [3:0] PKT_NOP = 4'd0;
  localparam logic [3:0] PKT_REGISTER = 4'd1;
  localparam logic [3:0] PKT_FILL = 4'd2;
  localparam logic [3:0] PKT_IMAGE = 4'd3;
  localparam logic [3:0] PKT_LOAD = 4'd4;

  localparam logic [7:0] REG_BAND = 8'h01;
  localparam logic [7:0] REG_CHARGE_LIMIT = 8'h02;
  localparam logic [7:0] REG_FRAME_PERIOD = 8'h03;

  typedef struct {
    logic [2:0] source;
    logic [2:0] target;
    logic [5:0] phase;
    logic in_transition;
    logic [2:0] head;
    logic [2:0] tail;
    int charge;
  } pixel_t;

  typedef enum int {
    EV_WINDOW,
    EV_BAND,
    EV_CHARGE_LIMIT,
    EV_FRAME_PERIOD,
    EV_LOAD,
    EV_LOAD_ABORT,
    EV_FLUSH
  } event_kind_t;

  function automatic int level_step(logic [1:0] level);
    case (level)
      2'd1: return 1;
      2'd2: return -1;
      default: return 0;
    endcase
  endfunction

  function automatic string pixel_text(pixel_t p);
    return $sformatf("src %0d tgt %0d phase %0d %s queue %0d,%0d charge %0d",
                     p.source, p.target, p.phase, p.in_transition ? "moving" : "idle",
                     p.head, p.tail, p.charge);
  endfunction

  // Window descriptor as staged by the parser
  class tcon_window;
    bit image = 0;
    logic [2:0] color = 0;
    int pair0 = 0;
    int pair1 = 0;
    int row0 = 0;
    int row1 = 0;
    logic [3:0] nibbles[];
    int serial = 0;

    function int width();
      return 2 * (pair1 - pair0 + 1);
    endfunction

    function int height();
      return row1 - row0 + 1;
    endfunction

    function bit covers(int row, int column);
      return row >= row0 && row <= row1 && column >= 2 * pair0 && column <= 2 * pair1 + 1;
    endfunction

    function logic [2:0] value_at(int row, int column);
      if (!image)
        return color;
      return nibbles[(row - row0) * width() + column - 2 * pair0][2:0];
    endfunction

    function string describe();
      return $sformatf("#%0d %s pairs %0d-%0d rows %0d-%0d", serial,
                       image ? "image" : $sformatf("fill %0d", color), pair0, pair1, row0, row1);
    endfunction
  endclass

  // One parsed packet that changes state
  class tcon_event;
    event_kind_t kind = EV_WINDOW;
    tcon_window window = null;
    int value = 0;
    logic [63:0] table_word[];
    longint cycle = 0;
    int serial = 0;

    function string describe();
      string text;
      case (kind)
        EV_BAND: text = $sformatf("band %0d", value);
        EV_CHARGE_LIMIT: text = $sformatf("charge_limit %0d", value);
        EV_FRAME_PERIOD: text = $sformatf("frame_period %0d", value);
        EV_LOAD: text = "waveform load";
        EV_LOAD_ABORT: text = "unfinished load";
        EV_FLUSH: text = "host flush";
        default: text = "window";
      endcase
      if (window != null)
        text = {text, " ", window.describe()};
      return text;
    endfunction
  endclass

  // Packet parser, fed with the words in the order the link delivers them
  class tcon_parser;
    bit tables_valid = 0;
    logic [31:0] packet[$];
    int packet_words = 0;
    int serial = 0;
    tcon_event ready[$];
    string notes[$];

    function new();
      reset();
    endfunction

    // Core reset or power-on
    function void reset();
      tables_valid = 0;
      packet.delete();
      packet_words = 0;
      ready.delete();
    endfunction

    // Host reset: the packet being parsed is lost, and the flush that follows
    // removes the staged image windows
    function void abandon(longint cycle);
      tcon_event e;
      if (packet.size() > 0 && packet[0][31:28] == PKT_LOAD) begin
        e = new();
        e.kind = EV_LOAD_ABORT;
        e.cycle = cycle;
        e.serial = serial++;
        tables_valid = 0;
        ready.push_back(e);
        notes.push_back("load abandoned");
      end
      packet.delete();
      packet_words = 0;
      e = new();
      e.kind = EV_FLUSH;
      e.cycle = cycle;
      e.serial = serial++;
      ready.push_back(e);
    endfunction

    function bit in_packet();
      return packet.size() > 0;
    endfunction

    function void push_word(logic [31:0] word, longint cycle);
      packet.push_back(word);
      if (packet.size() == 1) begin
        case (word[31:28])
          PKT_REGISTER, PKT_FILL: packet_words = 2;
          PKT_IMAGE: packet_words = 2 + int'(word[8:0]);
          PKT_LOAD: begin
            packet_words = 1 + LOAD_WORDS;
            tables_valid = 0;
          end
          default: packet_words = 1;
        endcase
      end
      if (packet.size() == packet_words) begin
        finish(cycle);
        packet.delete();
        packet_words = 0;
      end
    endfunction

    local function tcon_window decode_rectangle(logic [31:0] rectangle);
      tcon_window w = new();
      w.pair0 = rectangle[6:0];
      w.pair1 = rectangle[14:8];
      w.row0 = rectangle[22:16];
      w.row1 = rectangle[30:24];
      return w;
    endfunction

    local function bit rectangle_valid(tcon_window w);
      return w.pair0 <= w.pair1 && w.pair1 <= PAIRS_PER_ROW - 1 && w.row0 <= w.row1 && w.row1 <= ROWS - 1;
    endfunction

    local function void emit(event_kind_t kind, int value, longint cycle, tcon_window w);
      tcon_event e = new();
      e.kind = kind;
      e.value = value;
      e.cycle = cycle;
      e.window = w;
      e.serial = serial++;
      if (w != null)
        w.serial = e.serial;
      ready.push_back(e);
    endfunction

    local function void finish(longint cycle);
      logic [31:0] header = packet[0];
      tcon_window w;
      int count;
      int pixels;
      case (header[31:28])
        PKT_REGISTER: begin
          case (header[7:0])
            REG_BAND: emit(EV_BAND, int'(packet[1][1:0]), cycle, null);
            REG_CHARGE_LIMIT: emit(EV_CHARGE_LIMIT, int'(packet[1][11:0]), cycle, null);
            REG_FRAME_PERIOD: emit(EV_FRAME_PERIOD, int'(packet[1][23:0]), cycle, null);
            default: notes.push_back($sformatf("write to address 0x%02h ignored", header[7:0]));
          endcase
        end

        PKT_FILL, PKT_IMAGE: begin
          w = decode_rectangle(packet[1]);
          w.image = header[31:28] == PKT_IMAGE;
          w.color = header[2:0];
          count = packet_words - 2;
          if (!tables_valid) begin
            notes.push_back($sformatf("window %s dropped: tables invalid", w.describe()));
            return;
          end
          if (!rectangle_valid(w)) begin
            notes.push_back($sformatf("window %s dropped: invalid rectangle", w.describe()));
            return;
          end
          if (w.image) begin
            pixels = w.width() * w.height();
            if (count != (pixels + 7) / 8 || count > MAX_TARGET_WORDS) begin
              notes.push_back($sformatf("window %s dropped: N = %0d", w.describe(), count));
              return;
            end
            w.nibbles = new[pixels];
            for (int i = 0; i < pixels; i++)
              w.nibbles[i] = packet[2 + i / 8][4 * (i % 8) +: 4];
          end
          emit(EV_WINDOW, 0, cycle, w);
        end

        PKT_LOAD: begin
          tcon_event e;
          emit(EV_LOAD, 0, cycle, null);
          e = ready[$];
          e.table_word = new[TABLE_WORDS];
          for (int a = 0; a < TABLE_WORDS; a++)
            e.table_word[a] = {packet[2 + 2 * a], packet[1 + 2 * a]};
          tables_valid = 1;
        end

        default: ;
      endcase
    endfunction
  endclass

  // Pixel state, tables and registers, advanced one frame at a time
  class tcon_frame_model;
    pixel_t pixel[PIXELS];
    logic [63:0] table_word[TABLE_WORDS];
    bit tables_valid = 0;
    int band = 0;
    int charge_limit = RESET_CHARGE_LIMIT;
    int peak_high[TRANSITIONS];
    int peak_low[TRANSITIONS];
    int net_charge[TRANSITIONS];

    // Results of the last frame
    logic [1:0] level[PIXELS];
    logic [3:0] given[PIXELS];
    bit due = 0;
    int due_pair = -1;

    function new();
      reset();
    endfunction

    // State after a core reset or power-on
    function void reset();
      for (int i = 0; i < PIXELS; i++) begin
        pixel[i].source = 0;
        pixel[i].target = 0;
        pixel[i].phase = 0;
        pixel[i].in_transition = 0;
        pixel[i].head = EMPTY;
        pixel[i].tail = EMPTY;
        pixel[i].charge = 0;
      end
      for (int a = 0; a < TABLE_WORDS; a++)
        table_word[a] = '0;
      tables_valid = 0;
      band = 0;
      charge_limit = RESET_CHARGE_LIMIT;
      due = 0;
      due_pair = -1;
      scan();
    endfunction

    function tcon_frame_model copy();
      tcon_frame_model m = new();
      m.pixel = pixel;
      m.table_word = table_word;
      m.tables_valid = tables_valid;
      m.band = band;
      m.charge_limit = charge_limit;
      m.peak_high = peak_high;
      m.peak_low = peak_low;
      m.net_charge = net_charge;
      m.due = due;
      m.due_pair = due_pair;
      return m;
    endfunction

    function bit same_state(tcon_frame_model other);
      if (band != other.band || charge_limit != other.charge_limit || tables_valid != other.tables_valid)
        return 0;
      if (table_word != other.table_word)
        return 0;
      for (int i = 0; i < PIXELS; i++)
        if (pixel[i] != other.pixel[i])
          return 0;
      return 1;
    endfunction

    function logic [1:0] table_level(int band_index, int transition, int phase);
      logic [63:0] word = table_word[band_index * 128 + transition * 2 + phase / 32];
      return word[2 * (phase % 32) +: 2];
    endfunction

    function logic [1:0] wave_level(int transition, int phase);
      return table_level(band, transition, phase);
    endfunction

    // Peak and net charge of the current band's transitions
    function void scan();
      for (int t = 0; t < TRANSITIONS; t++) begin
        int sum = 0;
        peak_high[t] = 0;
        peak_low[t] = 0;
        for (int f = 0; f < PHASES; f++) begin
          sum += level_step(wave_level(t, f));
          if (sum > peak_high[t])
            peak_high[t] = sum;
          if (sum < peak_low[t])
            peak_low[t] = sum;
        end
        net_charge[t] = sum;
      end
    endfunction

    function void write_tables(logic [63:0] words[]);
      for (int a = 0; a < TABLE_WORDS; a++)
        table_word[a] = words[a];
      tables_valid = 1;
      scan();
    endfunction

    function void invalidate_tables();
      tables_valid = 0;
    endfunction

    function void set_band(int value);
      band = value;
      scan();
    endfunction

    function bit may_start(int from, int to, int charge);
      int t = 6 * from + to;
      int high = charge + peak_high[t];
      int low = charge + peak_low[t];
      return high <= charge_limit && high >= -charge_limit && low <= charge_limit && low >= -charge_limit;
    endfunction

    function bit startable(pixel_t p);
      if (p.in_transition)
        return 0;
      if (p.head != EMPTY && may_start(p.source, p.head, p.charge))
        return 1;
      return p.tail != EMPTY && may_start(p.source, p.tail, p.charge);
    endfunction

    function bit pixel_due(pixel_t p);
      return p.in_transition || startable(p);
    endfunction

    function bit any_queued();
      for (int i = 0; i < PIXELS; i++)
        if (pixel[i].head != EMPTY || pixel[i].tail != EMPTY)
          return 1;
      return 0;
    endfunction

    // Target, Start and Drive for one pixel
    function pixel_t advance(pixel_t p, logic [3:0] x, output logic [1:0] out);
      logic [2:0] previous;

      // Target: dropped, truncation, or into the queue
      if (x != NO_TARGET && !(p.in_transition && x[2:0] == p.target)) begin
        if (p.in_transition && x[2:0] == p.source && p.phase < 32
            && may_start(p.target, p.source, p.charge)) begin
          previous = p.source;
          p.source = p.target;
          p.target = previous;
          p.phase = 0;
          p.head = EMPTY;
          p.tail = EMPTY;
        end else if (p.head == EMPTY) begin
          p.head = x[2:0];
        end else begin
          p.tail = x[2:0];
        end
      end

      // Start
      if (!p.in_transition) begin
        if (p.head != EMPTY && may_start(p.source, p.head, p.charge)) begin
          p.target = p.head;
          p.head = p.tail;
          p.tail = EMPTY;
          p.phase = 0;
          p.in_transition = 1;
        end else if (p.tail != EMPTY && may_start(p.source, p.tail, p.charge)) begin
          p.target = p.tail;
          p.head = EMPTY;
          p.tail = EMPTY;
          p.phase = 0;
          p.in_transition = 1;
        end
      end

      // Drive
      out = 2'd0;
      if (p.in_transition) begin
        out = wave_level(6 * p.source + p.target, p.phase);
        p.charge += level_step(out);
        if (p.phase == PHASES - 1) begin
          p.in_transition = 0;
          p.source = p.target;
          p.phase = 0;
        end else begin
          p.phase++;
        end
      end
      return p;
    endfunction

    // Targets of the active set: later windows cover earlier ones
    function void paint(tcon_window windows[$]);
      for (int i = 0; i < PIXELS; i++)
        given[i] = NO_TARGET;
      foreach (windows[k]) begin
        tcon_window w = windows[k];
        for (int row = w.row0; row <= w.row1; row++)
          for (int column = 2 * w.pair0; column <= 2 * w.pair1 + 1; column++) begin
            logic [2:0] value = w.value_at(row, column);
            given[row * COLUMNS + column] = value >= 6 ? NO_TARGET : {1'b0, value};
          end
      end
    endfunction

    // One frame over the whole panel with the given active set
    function void run_frame(tcon_window windows[$]);
      paint(windows);
      due = 0;
      due_pair = -1;
      for (int i = 0; i < PIXELS; i++) begin
        logic [1:0] out;
        pixel[i] = advance(pixel[i], given[i], out);
        level[i] = out;
        if (!due && pixel_due(pixel[i])) begin
          due = 1;
          due_pair = (i / COLUMNS) * PAIRS_PER_ROW + (i % COLUMNS) / 2;
        end
      end
    endfunction

  endclass

endpackage
