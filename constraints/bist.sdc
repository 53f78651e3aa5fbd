# Memory BIST mode of onitsha_tcon: test_mode = 1, scan_en = 0

set core_period 11.765
set host_period 20.0

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.353 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# src_clk, forwarded from the divider that runs on the falling edge of core_clk
create_generated_clock -name src_clk -source [get_ports core_clk] -edges {2 4 6} [get_ports src_clk]
set_clock_uncertainty -setup 0.706 [get_clocks src_clk]
set_clock_uncertainty -hold 0.05 [get_clocks src_clk]

# host_clk
create_clock -name host_clk -period $host_period [get_ports host_clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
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
# BIST mode puts the memories on their BIST ports and lets the reset pads
# bypass the reset synchronizers, while scan flops and clock gates stay on
# their data and enable inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Host link
set host_inputs [get_ports {host_data[*] host_valid}]
set_input_delay -clock host_clk -max 9.0 $host_inputs
set_input_delay -clock host_clk -min 0.0 $host_inputs
set_output_delay -clock host_clk -max 10.0 [get_ports host_ready]
set_output_delay -clock host_clk -min 0.0 [get_ports host_ready]

# Source drivers
set source_outputs [get_ports {src_data[*] src_latch src_enable}]
set_output_delay -clock core_clk -max 5.0 $source_outputs
set_output_delay -clock core_clk -min 0.0 $source_outputs

# Gate drivers
set gate_outputs [get_ports {gate_start gate_step gate_enable}]
set_output_delay -clock core_clk -max 5.5 $gate_outputs
set_output_delay -clock core_clk -min 0.0 $gate_outputs

# Memory BIST status
# The tester reads bist_done and bist_fail as levels long after they settle,
# and the specification gives them no budget, so we only bound their path
# from the clock pad to one core period.
set_max_delay $core_period -to [get_ports {bist_done bist_fail}]

# Scan ports
# With scan_en held low no register takes scan_in, and each scan_out is held
# low behind an AND gate with scan_en, so only scan_in has paths here. The
# specification gives it no budget in this mode, so, as for the BIST status,
# we only bound its paths to one core period.
set_max_delay $core_period -from [get_ports {scan_in[*]}]

# Clock crossings
# The Gray ring pointers, the flush handshake and the reset state cross
# between host_clk and core_clk only through two-flop synchronizers. We bound
# each crossing to one core period, so that the bits of a Gray pointer reach
# the first stage within one sampling edge of each other, and drop its hold
# check, which has no meaning between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# Asynchronous inputs
# The reset pads reach the registers directly in test mode, and bist_start
# is asynchronous to both clocks, so their pad-to-register delay gets the
# same bound and no hold check.
set async_inputs [get_ports {core_rst_n host_rst_n bist_start}]
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
