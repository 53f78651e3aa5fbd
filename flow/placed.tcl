# Placed design and its setup timing at the slow corner
file mkdir $::env(PLACE_DIR)
write_def $::env(PLACE_DIR)/placed.def

set report [open $::env(PLACE_DIR)/timing.rpt w]
puts $report "Setup at the slow corner after detailed placement, with wires estimated from placement"
puts $report [format "worst slack %.3f ns, total negative slack %.3f ns" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]

# Failing endpoints by capture clock and unit
set groups {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0] {
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "NULL" ? "(path delay)" : [get_name $clock]}]
    set unit [join [lrange [split [get_full_name [get_property $path endpoint]] .] 0 end-1] .]
    set key [list $clock [expr {$unit eq "" ? "(top)" : $unit}]]
    set slack [get_property $path slack]
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set groups $key [list 1 $slack]
    }
}
puts $report "\nFailing endpoints by capture clock and unit"
if {![dict size $groups]} {
    puts $report "none"
}
puts $report [format "%-12s %9s %9s  %s" clock endpoints worst unit]
foreach key [lsort -real -index 3 [lmap {key figures} $groups {concat $key $figures}]] {
    lassign $key clock unit count worst
    puts $report [format "%-12s %9d %9.3f  %s" $clock $count $worst $unit]
}
close $report

report_checks -path_delay max -corner slow -format end -group_path_count 20 > $::env(PLACE_DIR)/endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout} > $::env(PLACE_DIR)/paths.rpt

# Placed netlist for the equivalence check, without physical-only cells
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(PLACE_DIR)/placed.v
