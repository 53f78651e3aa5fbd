# Synthesis of the chip at the slow corner, run by gatesyn from the Makefile

set top $env(DESIGN_NAME)
set out_dir $env(SYNTH_DIR)
set sources $env(SYNTH_SOURCES)
set sdc $env(SYNTH_SDC)

# Libraries, macros last
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

# Cells
# Pads are placed by the RTL only, and scan flops are kept for the scan step,
# which swaps them in after the floorplan.
set_dont_use [concat $env(DONT_USE_CELLS) $env(SYNTH_DONT_USE_CELLS)]

# Registers as written
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Pads drive the ports
set_layout_estimate -no_port_buffers
set_thread_count $env(NUM_CORES)

read_rtl -top $top {*}$sources
read_sdc $sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
