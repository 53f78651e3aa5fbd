include = "signoff/onitsha_tcon.limits.toml"
design = "design.json"

[vars]
build = "build/onitsha_tcon"
power_run = "test=virus"

[files]
synth = "$build/synth/onitsha_tcon.v"
def = "$build/final/onitsha_tcon.def"
gds = "$build/final/onitsha_tcon.gds"

# Power and IR under the power-virus run
[power]
workload = "$power_run"
# Each run prints the stretch of its steady activity
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# The six core VDD and six core VSS pads, where each meets its net's wires
# (make feed-points)
sources.VDD = [["TopMetal2", 3591.0, 1541.0], ["TopMetal2", 912.0, 3591.0], ["TopMetal2", 2650.0, 3591.0], ["TopMetal2", 1255.0, 289.0], ["TopMetal2", 3205.0, 289.0], ["TopMetal2", 289.0, 1391.0]]
sources.VSS = [["TopMetal2", 3571.0, 1758.655], ["TopMetal1", 1070.0, 3571.0], ["TopMetal1", 2808.0, 3571.0], ["TopMetal1", 1450.0, 309.0], ["TopMetal1", 3400.0, 309.0], ["TopMetal2", 309.0, 1758.655]]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Cells of the layout: the flow platform's views, with its I/O cells and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# Scan, added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched after the first global placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where chain 0 passes from host_clk to core_clk registers"

# North outputs on the early clock branch
[[timing.offset]]
name = ["u_core.u_row_output.gate_*_q*", "u_core.u_row_output.src_latch_q*", "u_core.u_row_output.src_enable_q*", "u_core.u_row_output.src_data_q*", "u_core.u_row_output.src_clk_q*"]
reason = "the gate and source outputs leave about 1.5 ns from the clock pad to their registers, so these registers hang on a short branch straight from the core_clk pad, not on the main tree"

# Output pads against the board
[[timing.macro_pin]]
name = ["u_pad_src_*/pad", "u_pad_gate_*/pad", "u_pad_host_ready/pad", "u_pad_scan_out_*/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "the 5 pF board load is above the 16 mA pad's Liberty max_capacitance of 2.1 pF but inside its delay tables, which reach 15 pF"

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.write_gray", "u_core.u_ring.free_gray", "u_core.u_host_link.flush_req", "u_core.u_parser.flush_ack", "u_core.u_parser.core_up"]
reason = "the ring's Gray write and free pointers and the flush request, acknowledge and core-up levels each cross between host_clk and core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
to = ["u_core.u_bist_start_sync.meta"]
reason = "the tester's BIST start is asynchronous and enters through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
modes = ["func"]
reason = "each reset pad is asserted asynchronously and released through a reset synchronizer of its own domain; the ring's clear, which takes both pads together, has one synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "host_rst_n"]
modes = ["bist", "shift"]
reason = "with test_mode high the reset pads bypass the synchronizers so that a shift never resets part of a chain; the tester changes them only while both clocks are stopped (interface specification, Resets)"

# The probe bench: the same bench with probes bound into the kit's clock-gate
# cell and the SRAM macros (tb/chip_probes.sv). It checks each clock gate
# against its unit's work, the macros that each BIST step enables and the
# ring's write addresses. It reaches inside the chip, so it is not the
# pin-level bench of design.json; the sign-off counts it for coverage and
# mutants, but not at a release.
[[extra_bench]]
top = "tcon_tb"
files = ["model/tcon_model_pkg.sv", "tb/tcon_tb_pkg.sv", "tb/chip_probes.sv", "tb/host_driver.sv", "tb/panel_monitor.sv", "tb/tcon_tb.sv"]
defines = ["CHIP_PROBES"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=idle", "+test=bist", "+test=host_reset", "+test=core_reset", "+test=loads"]

# The idle gates' own bench: resets and packets around the idle gates' close,
# a late host release, BIST from idle and a held host reset (tb/idle_tb.sv). Its probes sit in
# the kit's clock-gate cell and the ring macro, so it is no pin-level bench
# either, and it does not count at a release.
[[extra_bench]]
top = "idle_tb"
files = ["model/tcon_model_pkg.sv", "tb/tcon_tb_pkg.sv", "tb/host_driver.sv", "tb/panel_monitor.sv", "tb/idle_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=host_reset_idle", "+test=late_host_release", "+test=first_byte", "+test=close_edge", "+test=bist_from_idle", "+test=core_reset_idle", "+test=held_host_reset"]

# Staged windows at the pins (tb/window_tb.sv): the room that a host flush
# gives back to new windows, a keep window sent after the flush that masks a
# fill the flush kept, a register write held back behind a window that waits
# for room in the staged set, and the ring's room after an image window's
# frame when no frame follows it.
[[extra_bench]]
top = "window_tb"
files = ["model/tcon_model_pkg.sv", "tb/tcon_tb_pkg.sv", "tb/host_driver.sv", "tb/panel_monitor.sv", "tb/window_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=flush_refill", "+test=flush_mask", "+test=queued_register", "+test=image_room"]
