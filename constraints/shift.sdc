# Scan shift mode of onitsha_tcon: test_mode = 1, scan_en = 1

# The tester drives both clock pads from one 20 MHz clock, in phase, so
# core_clk and host_clk share one waveform and the paths between them are
# timed as synchronous.
set shift_period 50.0
set shift_waveform [list 0.0 [expr {$shift_period / 2}]]

# core_clk
create_clock -name core_clk -period $shift_period -waveform $shift_waveform [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# src_clk, forwarded from the divider that runs on the falling edge of core_clk
create_generated_clock -name src_clk -source [get_ports core_clk] -edges {2 4 6} [get_ports src_clk]
set_clock_uncertainty -setup 3.0 [get_clocks src_clk]
set_clock_uncertainty -hold 0.05 [get_clocks src_clk]

# host_clk
create_clock -name host_clk -period $shift_period -waveform $shift_waveform [get_ports host_clk]
set_clock_uncertainty -setup 1.5 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Shift mode holds both test controls high: scan flops take their scan
# inputs, clock gates stay open, and the reset pads bypass the reset
# synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Ports
# The specification sets no port budgets for shifting. The tester drives the
# inputs and strobes the outputs half a shift period from the clock edge, so
# we bound every port path to that and leave hold to the scan paths inside.
set shift_inputs [get_ports {host_data[*] host_valid scan_in[*]}]
set shift_outputs [get_ports {host_ready src_data[*] src_latch src_enable gate_start gate_step gate_enable scan_out[*] bist_done bist_fail}]
set_max_delay [expr {$shift_period / 2}] -from $shift_inputs
set_max_delay [expr {$shift_period / 2}] -to $shift_outputs

# Clock crossings
# Chain 0 passes from host_clk to core_clk registers through its lockup
# latch, and that hop is timed for setup and hold like any other scan path.
# The only other paths between the clocks end on the D pins of the
# synchronizers' first stages, which take their scan input while shifting.
# We bound those pins to one period and drop their hold check, because the
# clocks are unrelated in functional mode and nothing samples the pins here.

# Ring write pointer and flush request
set core_sync_inputs [get_pins {u_core.u_ring.g_write_sync*.u_sync.meta*/D u_core.u_parser.u_flush_req_sync.meta*/D}]
# One period from host_clk, as for every crossing
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks host_clk] -to $core_sync_inputs
# No hold check, since these D pins are not sampled while scan_en is high
set_false_path -hold -from [get_clocks host_clk] -to $core_sync_inputs

# Ring free pointer, flush acknowledge and core-up level
set host_sync_inputs [get_pins {u_core.u_ring.g_free_sync*.u_sync.meta*/D u_core.u_host_link.u_flush_ack_sync.meta*/D u_core.u_host_link.u_core_up_sync.meta*/D}]
# One period from core_clk, as for every crossing
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to $host_sync_inputs
# No hold check, since these D pins are not sampled while scan_en is high
set_false_path -hold -from [get_clocks core_clk] -to $host_sync_inputs

# Asynchronous inputs
# The reset pads reach the registers directly in test mode, and bist_start
# is asynchronous to both clocks, so their pad-to-register delay gets the
# same bound and no hold check.
set async_inputs [get_ports {core_rst_n host_rst_n bist_start}]
set_max_delay $shift_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
