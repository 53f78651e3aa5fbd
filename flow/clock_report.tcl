# Clock latencies, the early branch and the north outputs, into report_file
# Latencies are clock arrivals at register pins at the slow corner, counted
# from the clock's edge at the pad's outer pin. The falling edge of core_clk
# comes half a period after the rising one.

source [file join [file dirname [info script]] north_outputs.tcl]

proc sta_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

set offsets [north_registers]
set offset_names [lmap entry $offsets {sta_name [lindex $entry 0]}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report $report_title

puts $report "\nMain trees"
foreach clock {core_clk host_clk} {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
        set pin_clocks [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
        if {$clock in $pin_clocks && [get_full_name [get_cells -of_objects $pin]] ni $offset_names} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    puts $report [format "%-10s %5d register pins, latency %.3f to %.3f ns, spread %.3f ns" $clock \
        [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    if {[lindex $arrivals end] > $::env(CTS_LATENCY_LIMIT)} {
        utl::warn FLW 953 [format "The tree of %s reaches its last register %.3f ns after the pad, over %.1f ns" \
            $clock [lindex $arrivals end] $::env(CTS_LATENCY_LIMIT)]
    }
}

set period [get_property [get_clocks core_clk] period]
puts $report "\nEarly branch of core_clk"
puts $report [format "%-52s %-12s %-8s %s" register port edge "latency (ns)"]
foreach entry $offsets {
    lassign $entry inst port edge
    set pin [get_pins [sta_name $inst]/CLK]
    set latency [expr {[get_property $pin arrival_max_rise] - ($edge eq "falling" ? $period / 2 : 0)}]
    puts $report [format "%-52s %-12s %-8s %.3f" [sta_name $inst] $port $edge $latency]
}

puts $report "\nNorth outputs (ns)"
puts $report [format "%-12s %12s %12s" port "setup slow" "hold fast"]
foreach entry $offsets {
    set port [lindex $entry 1]
    set setup [find_timing_paths -to [get_ports $port] -path_delay max -corner slow]
    set hold [find_timing_paths -to [get_ports $port] -path_delay min -corner fast]
    if {[llength $setup] == 0} {
        puts $report [format "%-12s %12s %12s" $port "no check" "no check"]
    } else {
        puts $report [format "%-12s %12.3f %12.3f" $port [get_property $setup slack] [get_property $hold slack]]
    }
}

puts $report "\nWorst slack (ns)"
puts $report [format "%-6s %8s %8s %8s %8s" corner setup "setup tns" hold "hold tns"]
foreach corner {slow fast} {
    puts $report [format "%-6s %8.3f %8.3f %8.3f %8.3f" $corner [worst_slack -max -corner $corner] \
        [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner] \
        [total_negative_slack -min -corner $corner]]
}

puts $report "\nOffset registers"
foreach name $offset_names {
    puts $report $name
}
close $report

report_clock_skew -corner slow
puts [exec cat $report_file]
