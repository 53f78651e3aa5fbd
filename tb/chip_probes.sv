// Probes on the clock gates and macro ports, and the checks made on them
`timescale 1ns / 1ps

// What the probes count, and the names of the gates and ports they sit on.
// This package belongs to the probe bench only.
package tcon_probe_pkg;

  import tcon_tb_pkg::*;

  // Clock gates and macro ports
  // Probes bound into the kit's clock gate cell and into the macros count
  // what they see here. Each probe finds its place from its instance path,
  // which reads the same in the RTL and in a flat netlist.
  localparam int GATE_BANK_READ = 0;
  localparam int GATE_WAVE_READ = 8;
  localparam int GATE_WEST = 10;
  localparam int GATE_EAST = 11;
  localparam int GATE_LANES = 12;
  localparam int GATE_MATCH = 13;
  localparam int GATE_ACTIVE = 14;
  localparam int GATE_ROW = 15;
  localparam int GATE_BIST = 16;
  localparam int GATE_CORE_IDLE = 17;
  localparam int GATE_NORTH = 18;
  localparam int GATE_HOST_IDLE = 19;
  localparam int GATE_COUNT = 20;

  localparam int MACRO_BANK = 0;
  localparam int MACRO_WAVE = 8;
  localparam int MACRO_RING_WRITE = 10;
  localparam int MACRO_RING_READ = 11;
  localparam int MACRO_PORTS = 12;

  string gate_names[GATE_COUNT] = '{
      "bank 0 output register", "bank 1 output register", "bank 2 output register", "bank 3 output register",
      "bank 4 output register", "bank 5 output register", "bank 6 output register", "bank 7 output register",
      "table 0 output register", "table 1 output register", "west column", "east column", "lanes",
      "match", "active set", "row output", "BIST controller", "core idle", "north output", "host idle"};
  int gate_probes[GATE_COUNT] = '{default: 0};
  longint gate_pulses[GATE_COUNT] = '{default: 0};
  int macro_probes[MACRO_PORTS] = '{default: 0};
  longint macro_clock_pulses[MACRO_PORTS] = '{default: 0};
  longint bist_enables[MACRO_PORTS] = '{default: 0};
  longint bist_reads[MACRO_PORTS] = '{default: 0};

  // Ring write address expected next, -1 until the first power-on reset has
  // acted
  int ring_write_next = -1;
  longint ring_writes = 0;

  // Checks made by the gate monitor, for the tests' own requirements
  longint reset_cycles_checked = 0;
  longint bist_cycles_checked = 0;
  longint idle_cycles_checked = 0;
  int frames_gates_checked = 0;
  int bist_runs_checked = 0;

  function automatic string plain_path(string path);
    string name = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != 8'h5c && path[i] != 8'h20)
        name = {name, path.substr(i, i)};
    return name;
  endfunction

  function automatic int find_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // The digit that follows prefix in name, or -1
  function automatic int unit_number(string name, string prefix);
    int at = find_text(name, prefix);
    if (at < 0)
      return -1;
    at += prefix.len();
    if (at >= name.len() || name[at] < "0" || name[at] > "9")
      return -1;
    return name[at] - "0";
  endfunction

  function automatic int gate_index(string name);
    int unit;
    if (find_text(name, "u_read_gate") >= 0) begin
      unit = unit_number(name, "g_bank[");
      if (unit >= 0)
        return GATE_BANK_READ + unit;
      unit = unit_number(name, "u_wave_");
      if (unit >= 0 && unit < 2)
        return GATE_WAVE_READ + unit;
      return -1;
    end
    if (find_text(name, "u_banks.u_gate_west") >= 0)
      return GATE_WEST;
    if (find_text(name, "u_banks.u_gate_east") >= 0)
      return GATE_EAST;
    if (find_text(name, "u_datapath.u_gate_lanes") >= 0)
      return GATE_LANES;
    if (find_text(name, "u_pipeline.u_match_gate") >= 0)
      return GATE_MATCH;
    if (find_text(name, "u_windows.u_active_gate") >= 0)
      return GATE_ACTIVE;
    if (find_text(name, "u_row_output.u_buffer_gate") >= 0)
      return GATE_ROW;
    if (find_text(name, "u_mbist.u_gate") >= 0)
      return GATE_BIST;
    if (find_text(name, "u_core.u_core_idle.u_gate") >= 0)
      return GATE_CORE_IDLE;
    if (find_text(name, "u_core.u_north_gate") >= 0)
      return GATE_NORTH;
    if (find_text(name, "u_core.u_host_idle.u_gate") >= 0)
      return GATE_HOST_IDLE;
    return -1;
  endfunction

  function automatic int macro_index(string name);
    int unit = unit_number(name, "g_bank[");
    if (unit >= 0)
      return MACRO_BANK + unit;
    unit = unit_number(name, "u_wave_");
    if (unit >= 0 && unit < 2)
      return MACRO_WAVE + unit;
    if (find_text(name, "u_ring.u_macro") >= 0)
      return MACRO_RING_WRITE;
    return -1;
  endfunction

  function automatic int register_gate(string path);
    string name = plain_path(path);
    int index = gate_index(name);
    if (index < 0) begin
      fail($sformatf("bench: clock gate %s is none of the gates the bench knows", name));
      return -1;
    end
    gate_probes[index]++;
    return index;
  endfunction

  function automatic int register_macro(string path);
    string name = plain_path(path);
    int index = macro_index(name);
    if (index < 0) begin
      fail($sformatf("bench: macro %s is none of the macros the bench knows", name));
      return -1;
    end
    macro_probes[index]++;
    if (index == MACRO_RING_WRITE)
      macro_probes[MACRO_RING_READ]++;
    return index;
  endfunction

  // The write pointer moves by one word at each write, and only a power-on
  // reset clears it
  function automatic void ring_write(logic [8:0] address);
    if (ring_write_next < 0)
      return;
    if ($isunknown(address))
      fail($sformatf("ring write %0d at address %b", ring_writes, address));
    else if (address != ring_write_next)
      fail($sformatf("ring write %0d at address %0d, expected %0d", ring_writes, address, ring_write_next));
    ring_write_next = (int'(address) + 1) % RING_WORDS;
    ring_writes++;
  endfunction

endpackage

module gate_probe (
    input logic GCLK
);

  import tcon_tb_pkg::*;
  import tcon_probe_pkg::*;

  int index = -1;

  initial index = register_gate($sformatf("%m"));

  always @(posedge GCLK)
    if (index >= 0)
      gate_pulses[index]++;

endmodule

module macro_probe (
    input logic CLK,
    input logic BIST_CLK,
    input logic BIST_EN,
    input logic BIST_MEN,
    input logic BIST_REN
);

  import tcon_tb_pkg::*;
  import tcon_probe_pkg::*;

  int index = -1;

  initial index = register_macro($sformatf("%m"));

  always @(posedge CLK)
    if (index >= 0)
      macro_clock_pulses[index]++;

  always @(posedge BIST_CLK)
    if (index >= 0 && BIST_EN === 1'b1 && BIST_MEN === 1'b1) begin
      bist_enables[index]++;
      if (BIST_REN === 1'b1)
        bist_reads[index]++;
    end

endmodule

module ring_probe (
    input logic       A_CLK,
    input logic       B_CLK,
    input logic       A_MEN,
    input logic       A_WEN,
    input logic [8:0] A_ADDR,
    input logic       A_BIST_CLK,
    input logic       A_BIST_EN,
    input logic       A_BIST_MEN,
    input logic       B_BIST_CLK,
    input logic       B_BIST_EN,
    input logic       B_BIST_MEN,
    input logic       B_BIST_REN
);

  import tcon_tb_pkg::*;
  import tcon_probe_pkg::*;

  int index = -1;

  initial index = register_macro($sformatf("%m"));

  always @(posedge A_CLK)
    if (index >= 0) begin
      macro_clock_pulses[MACRO_RING_WRITE]++;
      if (A_BIST_EN === 1'b0 && A_MEN === 1'b1 && A_WEN === 1'b1)
        ring_write(A_ADDR);
    end

  always @(posedge B_CLK)
    if (index >= 0)
      macro_clock_pulses[MACRO_RING_READ]++;

  always @(posedge A_BIST_CLK)
    if (index >= 0 && A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1)
      bist_enables[MACRO_RING_WRITE]++;

  always @(posedge B_BIST_CLK)
    if (index >= 0 && B_BIST_EN === 1'b1 && B_BIST_MEN === 1'b1) begin
      bist_enables[MACRO_RING_READ]++;
      if (B_BIST_REN === 1'b1)
        bist_reads[MACRO_RING_READ]++;
    end

endmodule

bind sg13g2_slgcp_1 gate_probe u_gate_probe (.GCLK(GCLK));

bind RM_IHPSG13_1P_2048x64_c2_bm_bist macro_probe u_macro_probe (
    .CLK     (A_CLK),
    .BIST_CLK(A_BIST_CLK),
    .BIST_EN (A_BIST_EN),
    .BIST_MEN(A_BIST_MEN),
    .BIST_REN(A_BIST_REN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_probe u_macro_probe (
    .CLK     (A_CLK),
    .BIST_CLK(A_BIST_CLK),
    .BIST_EN (A_BIST_EN),
    .BIST_MEN(A_BIST_MEN),
    .BIST_REN(A_BIST_REN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist ring_probe u_ring_probe (
    .A_CLK     (A_CLK),
    .B_CLK     (B_CLK),
    .A_MEN     (A_MEN),
    .A_WEN     (A_WEN),
    .A_ADDR    (A_ADDR),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN (A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN (B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_REN(B_BIST_REN)
);

// Clock gates against the units' work, and BIST steps against the macros
// enabled, judged once a core cycle at its falling edge, when no gate output
// moves. A netlist whose cells are written out inline shows no gate cell; the
// column and lanes gates are then judged at the clock pins of the banks and
// tables that they drive, the idle gates at the ring's read and write clocks,
// and the other gates are left unjudged.
module gate_monitor (
    input logic core_clk,
    input logic core_rst_n,
    input logic host_rst_n,
    input logic test_mode,
    input logic scan_en,
    input logic bist_start,
    input logic bist_done
);

  import tcon_tb_pkg::*;
  import tcon_probe_pkg::*;

  localparam int IDLE_STEP = 64;
  localparam int PANEL_MARGIN = 640;
  localparam int HOST_MARGIN = 3600;
  localparam int FRAME_GATE_FROM = 8;
  localparam int FRAME_GATE_TO = 13500;

  typedef struct {
    longint cycle;
    longint pulses[GATE_COUNT];
  } snapshot_t;

  bit probes_ready = 0;
  bit gate_visible[GATE_COUNT] = '{default: 0};
  longint counts[GATE_COUNT] = '{default: 0};
  longint seen[GATE_COUNT];
  longint clocks_seen[MACRO_PORTS];
  longint enables_seen[MACRO_PORTS];
  longint reads_seen[MACRO_PORTS];
  bit read_before[MACRO_PORTS] = '{default: 0};

  int reset_cycles = 0;
  int run_cycles = 0;
  int functional_cycles = 0;
  logic start_before = 1'b0;
  logic done_before = 1'b0;
  bit bist_window = 0;
  int bist_run_cycles = 0;

  // The start pin's synchronizer and start-edge register come first
  localparam int BIST_SYNC_CYCLES = 4;
  int bist_step = 0;
  bit [3:1] bist_steps_seen = '0;

  longint last_panel_cycle = 0;
  longint last_panel_count = 0;
  longint last_byte_cycle = 0;
  int last_byte_count = 0;
  longint last_reset_cycle = 0;
  longint last_host_reset_cycle = 0;
  longint last_test_cycle = 0;
  snapshot_t snapshots[$];

  int frames_seen = 0;
  longint frame_from = -1;
  longint frame_to = -1;
  longint frame_pulses[GATE_COUNT];

  // Panel pins, read as the panel monitor reads them
  logic [12:0] panel_pins = '0;
  logic src_clk_sample = 1'b0;
  logic src_clk_before = 1'b0;
  bit core_pulsed_before = 0;

  function automatic bit frame_gate(int gate);
    return gate < GATE_WAVE_READ + 2 || gate == GATE_WEST || gate == GATE_EAST || gate == GATE_LANES
        || gate == GATE_MATCH || gate == GATE_ROW || gate == GATE_CORE_IDLE || gate == GATE_NORTH;
  endfunction

  function automatic int column_gate(int bank);
    return bank < 4 ? GATE_WEST : GATE_EAST;
  endfunction

  // Either every gate cell carries a probe, or none does and the macros'
  // clock pins stand in for the column, lanes and idle gates
  function automatic void check_probes();
    int found = 0;
    for (int i = 0; i < MACRO_PORTS; i++)
      if (macro_probes[i] != 1)
        fail($sformatf("bench: %0d probes on macro port %0d", macro_probes[i], i));
    for (int i = 0; i < GATE_COUNT; i++)
      if (gate_probes[i] == 1)
        found++;
    if (found == GATE_COUNT) begin
      gate_visible = '{default: 1};
    end else if (found == 0) begin
      gate_visible[GATE_WEST] = 1;
      gate_visible[GATE_EAST] = 1;
      gate_visible[GATE_LANES] = 1;
      gate_visible[GATE_CORE_IDLE] = 1;
      gate_visible[GATE_HOST_IDLE] = 1;
      note("no clock gate cell in the design: the column, lanes and idle gates are judged at the macros' clock pins, the match, active set, row output, BIST controller, north output and output-register gates are not judged");
    end else begin
      for (int i = 0; i < GATE_COUNT; i++)
        if (gate_probes[i] != 1)
          fail($sformatf("bench: %0d probes on the %s clock gate", gate_probes[i], gate_names[i]));
    end
    for (int i = 0; i < GATE_COUNT; i++)
      seen[i] = gate_pulses[i];
    for (int i = 0; i < MACRO_PORTS; i++) begin
      clocks_seen[i] = macro_clock_pulses[i];
      enables_seen[i] = bist_enables[i];
      reads_seen[i] = bist_reads[i];
    end
    probes_ready = 1;
  endfunction

  // The banks of a column run on its gate, and both tables on the lanes'.
  // Returns whether any macro clock pin behind the core idle gate was clocked.
  function automatic bit take_pulses(ref bit pulsed[GATE_COUNT]);
    bit bank_clocked[8];
    bit table_clocked[2];
    bit ring_clocked[2];
    bit macro_clocked = 0;
    for (int i = 0; i < GATE_COUNT; i++) begin
      pulsed[i] = gate_pulses[i] != seen[i];
      seen[i] = gate_pulses[i];
    end
    for (int b = 0; b < 8; b++) begin
      bank_clocked[b] = macro_clock_pulses[MACRO_BANK + b] != clocks_seen[MACRO_BANK + b];
      clocks_seen[MACRO_BANK + b] = macro_clock_pulses[MACRO_BANK + b];
    end
    for (int t = 0; t < 2; t++) begin
      table_clocked[t] = macro_clock_pulses[MACRO_WAVE + t] != clocks_seen[MACRO_WAVE + t];
      clocks_seen[MACRO_WAVE + t] = macro_clock_pulses[MACRO_WAVE + t];
    end
    for (int r = 0; r < 2; r++) begin
      ring_clocked[r] = macro_clock_pulses[MACRO_RING_WRITE + r] != clocks_seen[MACRO_RING_WRITE + r];
      clocks_seen[MACRO_RING_WRITE + r] = macro_clock_pulses[MACRO_RING_WRITE + r];
    end
    if (!gate_visible[GATE_MATCH]) begin
      pulsed[GATE_WEST] = bank_clocked[0];
      pulsed[GATE_EAST] = bank_clocked[4];
      pulsed[GATE_LANES] = table_clocked[0];
      pulsed[GATE_CORE_IDLE] = ring_clocked[1];
      pulsed[GATE_HOST_IDLE] = ring_clocked[0];
    end
    for (int b = 0; b < 8; b++)
      if (bank_clocked[b] != pulsed[column_gate(b)])
        fail($sformatf("bank %0d %s while the %s clock gate %s", b, bank_clocked[b] ? "clocked" : "not clocked",
                       gate_names[column_gate(b)], pulsed[column_gate(b)] ? "ran" : "stood"));
    for (int t = 0; t < 2; t++)
      if (table_clocked[t] != pulsed[GATE_LANES])
        fail($sformatf("table %0d %s while the lanes clock gate %s", t, table_clocked[t] ? "clocked" : "not clocked",
                       pulsed[GATE_LANES] ? "ran" : "stood"));
    for (int i = 0; i < GATE_COUNT; i++)
      if (pulsed[i])
        counts[i]++;
    foreach (bank_clocked[b])
      macro_clocked |= bank_clocked[b];
    foreach (table_clocked[t])
      macro_clocked |= table_clocked[t];
    return macro_clocked || ring_clocked[1];
  endfunction

  // The set of macros with a BIST enable: none, banks 0, 2, 4 and 6, banks
  // 1, 3, 5 and 7, or both tables with either ring port
  function automatic int bist_group(bit enabled[MACRO_PORTS]);
    bit [7:0] banks;
    bit ring;
    for (int b = 0; b < 8; b++)
      banks[b] = enabled[MACRO_BANK + b];
    ring = enabled[MACRO_RING_WRITE] || enabled[MACRO_RING_READ];
    if (banks == 8'h00 && !enabled[MACRO_WAVE] && !enabled[MACRO_WAVE + 1] && !ring)
      return 0;
    if (banks == 8'b0101_0101 && !enabled[MACRO_WAVE] && !enabled[MACRO_WAVE + 1] && !ring)
      return 1;
    if (banks == 8'b1010_1010 && !enabled[MACRO_WAVE] && !enabled[MACRO_WAVE + 1] && !ring)
      return 2;
    if (banks == 8'h00 && enabled[MACRO_WAVE] && enabled[MACRO_WAVE + 1])
      return 3;
    return -1;
  endfunction

  function automatic string enabled_text(bit enabled[MACRO_PORTS]);
    string text = "";
    for (int i = 0; i < MACRO_PORTS; i++)
      if (enabled[i])
        text = {text, " ", i < MACRO_WAVE ? $sformatf("bank%0d", i - MACRO_BANK)
                : i < MACRO_RING_WRITE ? $sformatf("wave%0d", i - MACRO_WAVE)
                : i == MACRO_RING_WRITE ? "ring_a" : "ring_b"};
    return text == "" ? " none" : text;
  endfunction

  // Every gate runs while the core is held in reset, so that the registers
  // behind it take their reset values. The active set's gate is left out:
  // its registers have no reset value. The host idle gate follows the host
  // reset, and is judged on host_clk.
  function automatic void check_reset(bit pulsed[GATE_COUNT]);
    for (int i = 0; i < GATE_COUNT; i++)
      if (gate_visible[i] && i != GATE_ACTIVE && i != GATE_HOST_IDLE && !pulsed[i])
        fail($sformatf("%s clock gate closed during the core reset", gate_names[i]));
    reset_cycles_checked++;
  endfunction

  // Each output-register gate opens with its column's or the lanes' gate,
  // and for BIST at the edge after its macro took a BIST read
  function automatic void check_read_gates(bit pulsed[GATE_COUNT]);
    if (!gate_visible[GATE_BANK_READ])
      return;
    for (int b = 0; b < 8; b++)
      if (pulsed[GATE_BANK_READ + b] != (pulsed[column_gate(b)] || read_before[MACRO_BANK + b]))
        fail($sformatf("output-register gate of bank %0d %s, column gate %b, BIST read before %b",
                       b, pulsed[GATE_BANK_READ + b] ? "ran" : "stood", pulsed[column_gate(b)],
                       read_before[MACRO_BANK + b]));
    for (int t = 0; t < 2; t++)
      if (pulsed[GATE_WAVE_READ + t] != (pulsed[GATE_LANES] || read_before[MACRO_WAVE + t]))
        fail($sformatf("output-register gate of table %0d %s, lanes gate %b, BIST read before %b",
                       t, pulsed[GATE_WAVE_READ + t] ? "ran" : "stood", pulsed[GATE_LANES],
                       read_before[MACRO_WAVE + t]));
  endfunction

  // In a BIST run the controller's gate and the core idle gate run, and no
  // unit gate opens except the columns' and the lanes' for the clearing pass
  // after the reset. The idle gates follow BIST's work, not test_mode, so
  // outside a run they may rest.
  function automatic void check_bist(bit pulsed[GATE_COUNT], bit enabled[MACRO_PORTS]);
    int group = bist_group(enabled);
    if (bist_window && bist_run_cycles >= BIST_SYNC_CYCLES) begin
      if (gate_visible[GATE_BIST] && !pulsed[GATE_BIST])
        fail("BIST controller's clock gate closed in a BIST run");
      for (int i = GATE_CORE_IDLE; i <= GATE_NORTH; i++)
        if (gate_visible[i] && !pulsed[i])
          fail($sformatf("%s clock gate closed in a BIST run", gate_names[i]));
    end
    for (int i = GATE_MATCH; i <= GATE_ROW; i++)
      if (gate_visible[i] && pulsed[i])
        fail($sformatf("%s clock gate open in test mode", gate_names[i]));
    if (run_cycles > FRAME_CYCLES + IDLE_STEP)
      for (int i = GATE_WEST; i <= GATE_LANES; i++)
        if (pulsed[i])
          fail($sformatf("%s clock gate open in test mode after the clearing pass", gate_names[i]));
    if (group < 0)
      fail($sformatf("BIST enables of macros%s, which no step tests together", enabled_text(enabled)));
    else if (group > 0) begin
      if (!bist_window)
        fail($sformatf("BIST enables of macros%s outside a BIST run", enabled_text(enabled)));
      else if (group < bist_step)
        fail($sformatf("BIST step %0d after step %0d", group, bist_step));
      else begin
        bist_step = group;
        bist_steps_seen[group] = 1'b1;
      end
    end
    bist_cycles_checked++;
  endfunction

  // The core idle gate runs whenever anything behind it works: a unit gate,
  // a macro clock or a panel output. The north gate shares its enable. A
  // src_clk edge comes at the falling edge after the north gate's pulse, so
  // it is held against the cycle before.
  function automatic void check_core_gate(bit pulsed[GATE_COUNT], bit macro_clocked, bit panel_moved,
                                          bit src_clk_moved);
    string work = "";
    if (gate_visible[GATE_CORE_IDLE] && gate_visible[GATE_NORTH]
        && pulsed[GATE_CORE_IDLE] != pulsed[GATE_NORTH])
      fail(pulsed[GATE_CORE_IDLE] ? "core idle clock gate ran while the north output gate stood"
           : "north output clock gate ran while the core idle gate stood");
    if (!gate_visible[GATE_CORE_IDLE])
      return;
    if (src_clk_moved && !core_pulsed_before)
      fail("src_clk moved after a cycle in which the core idle clock gate stood");
    if (pulsed[GATE_CORE_IDLE])
      return;
    for (int i = 0; i < GATE_CORE_IDLE; i++)
      if (gate_visible[i] && pulsed[i])
        work = {work, " ", gate_names[i], " gate,"};
    if (macro_clocked)
      work = {work, " macro clock,"};
    if (panel_moved)
      work = {work, " panel outputs,"};
    if (work != "")
      fail($sformatf("core idle clock gate stood while these ran:%s", work.substr(0, work.len() - 2)));
  endfunction

  // Whether the cycles from `from` to now saw no work at all: no panel
  // output around them, no host byte for a load's scan before them, no
  // reset or clearing pass, and functional mode
  function automatic bit idle_from(longint from);
    return last_panel_cycle < from - PANEL_MARGIN && last_byte_cycle < from - HOST_MARGIN
        && last_reset_cycle < from - FRAME_CYCLES - 1000 && last_host_reset_cycle < from - 5000
        && last_test_cycle < from - 100;
  endfunction

  // With nothing to do, every gate stays closed. Stretches are judged
  // PANEL_MARGIN cycles late, so that a frame launched in one shows.
  function automatic void check_idle();
    snapshot_t now;
    now.cycle = core_cycle;
    now.pulses = counts;
    snapshots.push_back(now);
    while (snapshots.size() >= 2 && snapshots[1].cycle + PANEL_MARGIN <= core_cycle) begin
      snapshot_t first = snapshots.pop_front();
      if (idle_from(first.cycle)) begin
        for (int i = 0; i < GATE_COUNT; i++)
          if (gate_visible[i] && snapshots[0].pulses[i] != first.pulses[i])
            fail($sformatf("%s clock gate ran %0d times from cycle %0d to %0d, with nothing to do",
                           gate_names[i], snapshots[0].pulses[i] - first.pulses[i], first.cycle,
                           snapshots[0].cycle));
        idle_cycles_checked += snapshots[0].cycle - first.cycle;
      end
    end
  endfunction

  // The gates of the pixel pipeline, the banks, the tables and the row
  // output run at every cycle while a frame is driven
  function automatic void check_frame();
    if (core_cycle == frame_from)
      frame_pulses = counts;
    else if (core_cycle == frame_to) begin
      for (int i = 0; i < GATE_COUNT; i++)
        if (gate_visible[i] && frame_gate(i) && counts[i] - frame_pulses[i] != frame_to - frame_from)
          fail($sformatf("%s clock gate ran %0d times in %0d cycles of a frame", gate_names[i],
                         counts[i] - frame_pulses[i], frame_to - frame_from));
      frames_gates_checked++;
    end
  endfunction

  always @(posedge core_clk) begin
    src_clk_before = src_clk_sample;
    src_clk_sample = tcon_tb.src_clk;
  end

  always @(negedge core_clk) begin
    bit pulsed[GATE_COUNT];
    bit enabled[MACRO_PORTS];
    bit read_now[MACRO_PORTS];
    bit macro_clocked;
    logic [12:0] pins;
    bit panel_moved;

    if (!probes_ready)
      check_probes();
    macro_clocked = take_pulses(pulsed);
    for (int i = 0; i < MACRO_PORTS; i++) begin
      enabled[i] = bist_enables[i] != enables_seen[i];
      read_now[i] = bist_reads[i] != reads_seen[i];
      enables_seen[i] = bist_enables[i];
      reads_seen[i] = bist_reads[i];
      macro_clocked |= enabled[i];
    end
    pins = {tcon_tb.src_data, tcon_tb.src_latch, tcon_tb.src_enable, tcon_tb.gate_start, tcon_tb.gate_step,
            tcon_tb.gate_enable};
    panel_moved = pins !== panel_pins;
    panel_pins = pins;

    // Levels that decide which checks apply
    if (core_rst_n !== 1'b1) begin
      reset_cycles++;
      run_cycles = 0;
      last_reset_cycle = core_cycle;
    end else begin
      reset_cycles = 0;
      run_cycles++;
    end
    if (test_mode !== 1'b0) begin
      functional_cycles = 0;
      last_test_cycle = core_cycle;
    end else
      functional_cycles++;
    if (host_rst_n !== 1'b1)
      last_host_reset_cycle = core_cycle;
    if (panel_activity != last_panel_count) begin
      last_panel_count = panel_activity;
      last_panel_cycle = core_cycle;
    end
    if (host_accept_ns.size() != last_byte_count) begin
      last_byte_count = host_accept_ns.size();
      last_byte_cycle = core_cycle;
    end

    // BIST runs, from the start pin's rise to bist_done's
    if (bist_window)
      bist_run_cycles++;
    if (bist_start === 1'b1 && start_before !== 1'b1) begin
      bist_window = 1;
      bist_run_cycles = 0;
      bist_step = 0;
      bist_steps_seen = '0;
    end
    if (bist_done === 1'b1 && done_before !== 1'b1 && bist_window) begin
      if (bist_steps_seen != 3'b111)
        fail($sformatf("bist_done after BIST steps %b of 3", bist_steps_seen));
      bist_window = 0;
      bist_runs_checked++;
    end
    start_before = bist_start;
    done_before = bist_done;

    if (scan_en === 1'b0) begin
      if (reset_cycles >= 4)
        check_reset(pulsed);
      else if (run_cycles >= 4) begin
        check_read_gates(pulsed);
        if (test_mode === 1'b1)
          check_bist(pulsed, enabled);
        else if (functional_cycles >= 8 && gate_visible[GATE_BIST] && pulsed[GATE_BIST])
          fail("BIST controller's clock gate open in functional mode");
      end
    end
    read_before = read_now;

    // The core reset clears the panel outputs without a clock edge
    if (run_cycles >= 2)
      check_core_gate(pulsed, macro_clocked, panel_moved, src_clk_sample !== src_clk_before);
    core_pulsed_before = pulsed[GATE_CORE_IDLE];

    // Frames and idle stretches in functional mode
    if (frames_started != frames_seen) begin
      frames_seen = frames_started;
      frame_from = core_cycle + FRAME_GATE_FROM;
      frame_to = core_cycle + FRAME_GATE_TO;
    end
    if (run_cycles < 4 || test_mode !== 1'b0) begin
      frame_from = -1;
      frame_to = -1;
    end
    if (frame_to >= 0 && (core_cycle == frame_from || core_cycle == frame_to))
      check_frame();
    if (core_cycle % IDLE_STEP == 0)
      check_idle();
  end

endmodule

// The host idle gate, judged at every host_clk edge from the pins of the chip
module host_gate_monitor (
    input logic host_clk,
    input logic host_rst_n,
    input logic host_valid,
    input logic host_ready
);

  import tcon_tb_pkg::*;
  import tcon_probe_pkg::*;

  bit started = 0;
  bit at_cell = 0;
  longint pulses_seen = 0;
  longint writes_seen = 0;
  bit taken = 0;
  bit taken_before = 0;
  bit reset = 0;
  bit reset_before = 0;

  always @(posedge host_clk) begin
    taken_before = taken;
    reset_before = reset;
    taken = host_rst_n === 1'b1 && host_valid === 1'b1 && host_ready === 1'b1;
    reset = host_rst_n === 1'b0;
  end

  // The ring's write clock is the gate's output. Without a gate cell it
  // stands in for the gate. The pad registers run on the free clock, so the
  // first byte after an idle stretch is taken with the gate closed, and the
  // packer takes it at the next edge. That edge must pass.
  always @(negedge host_clk) begin
    bit pulsed;
    bit ring_clocked;
    if (!started) begin
      at_cell = gate_probes[GATE_HOST_IDLE] == 1;
      pulses_seen = gate_pulses[GATE_HOST_IDLE];
      writes_seen = macro_clock_pulses[MACRO_RING_WRITE];
      started = 1;
    end else begin
      ring_clocked = macro_clock_pulses[MACRO_RING_WRITE] != writes_seen;
      pulsed = at_cell ? gate_pulses[GATE_HOST_IDLE] != pulses_seen : ring_clocked;
      pulses_seen = gate_pulses[GATE_HOST_IDLE];
      writes_seen = macro_clock_pulses[MACRO_RING_WRITE];
      if (ring_clocked != pulsed)
        fail(ring_clocked ? "ring write clock ran while the host idle clock gate stood"
             : "host idle clock gate ran while the ring write clock stood");
      if (!pulsed && reset && reset_before)
        fail("host idle clock gate closed during the host reset");
      if (!pulsed && taken_before)
        fail("host idle clock gate closed at the host_clk edge after a byte was taken at the pads");
    end
  end

endmodule

bind onitsha_tcon host_gate_monitor u_host_gate_monitor (
    .host_clk  (host_clk),
    .host_rst_n(host_rst_n),
    .host_valid(host_valid),
    .host_ready(host_ready)
);
