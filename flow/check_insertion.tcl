# core_clk insertion delay of the routed chip at the slow corner

set clock_name core_clk
set limit $::env(CTS_LATENCY_LIMIT)
set report_file $::env(INSERTION_REPORT)
set faults {}

foreach path [list $::env(INSERTION_DB) $::env(INSERTION_SDC) {*}$::env(INSERTION_SPEF) {*}$::env(INSERTION_LIBS)] {
    if {![file readable $path]} {
        puts "FAIL check-insertion: $path is missing"
        exit 1
    }
}

# Design, constraints and parasitics
foreach lib $::env(INSERTION_LIBS) {
    read_liberty $lib
}
read_db $::env(INSERTION_DB)
set ::clock_tree_built 1
source $::env(INSERTION_SDC)
foreach spef $::env(INSERTION_SPEF) {
    read_spef $spef
}

# Every driver on the clock network must have extracted parasitics. Names in
# the report escape no brackets, which get_pins would take as a pattern.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL check-insertion: no count in the parasitic annotation report"
    exit 1
}
set unannotated_clock {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [expr {[string first / $name] < 0 ? [get_ports -quiet $pattern] : [get_pins -quiet $pattern]}]
    if {[llength $pin] != 1} {
        puts "FAIL check-insertion: unannotated driver $name is not in the design"
        exit 1
    }
    if {[llength [get_property $pin clocks]] > 0} {
        lappend unannotated_clock $name
    }
}
if {[llength $unannotated_clock] > 0} {
    set first_names [join [lrange $unannotated_clock 0 4] {, }]
    lappend faults "[llength $unannotated_clock] clock drivers without parasitics: $first_names"
}

# Early branch
source [file join [file dirname [info script]] north_outputs.tcl]
set early {}
foreach entry [north_registers] {
    dict set early [string map {\\ ""} [[lindex $entry 0] getName]] [lindex $entry 1]
}

# Latencies
# Each clock pin sees both edges of core_clk. The edge that triggers the
# register comes first for rising-edge registers and half a period later
# for falling-edge ones, whatever the inversions in between.
set period [get_property [get_clocks $clock_name] period]
set main {}
set branch {}
set over 0
foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock_name -clock_pins] {
        # The ring's write port takes host_clk on a macro that core_clk also clocks.
        set pin_clocks [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
        if {$clock_name ni $pin_clocks} {
            continue
        }
        if {[llength $pin_clocks] > 1} {
            lappend faults "[get_full_name $pin] takes [join $pin_clocks { and }]"
            continue
        }
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            lappend faults "no arrival at [get_full_name $pin]"
            continue
        }
        set latency [expr {$edge eq "rise" ? min($rise, $fall) : max($rise, $fall) - $period / 2}]
        if {$latency > $limit} {
            incr over
        }
        set register [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $early $register]} {
            lappend branch [list $register [dict get $early $register] $edge $latency]
        } else {
            lappend main [list [get_full_name $pin] $latency]
        }
    }
}
if {[llength $main] == 0 || [llength $branch] == 0} {
    puts "FAIL check-insertion: [llength $main] pins on the main tree and [llength $branch] on the early branch"
    exit 1
}
if {[llength $branch] != [dict size $early]} {
    lappend faults "[llength $branch] of [dict size $early] north output registers on $clock_name"
}
set main [lsort -real -index 1 $main]
set branch [lsort -real -index 3 $branch]
set first [lindex $main 0 1]
set last [lindex $main end 1]
set branch_first [lindex $branch 0 3]
set branch_last [lindex $branch end 3]
set worst [expr {max($last, $branch_last)}]
if {$over > 0} {
    lappend faults "$over register clock pins over $limit ns, the latest at [format %.3f $worst] ns"
}

# Report
foreach iterm [[[ord::get_db_block] findNet $clock_name] getITerms] {
    if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
        set pad_arrival [get_property [get_pins [[$iterm getInst] getName]/pad] arrival_max_rise]
    }
}
set report [open $report_file w]
puts $report "$clock_name insertion delay at the slow corner, with extracted parasitics"
puts $report "Counted from the clock's edge at the port"
puts $report [format "Board driver into the pad, included: %.3f ns" $pad_arrival]
puts $report [format "Limit: %.1f ns" $limit]
puts $report ""
puts $report [format "Main tree: %d register clock pins, %.3f to %.3f ns" [llength $main] $first $last]
puts $report "Latest pins"
foreach entry [lrange [lreverse $main] 0 4] {
    puts $report [format "  %-72s %.3f" {*}$entry]
}
puts $report ""
puts $report [format "Early branch: %d registers, %.3f to %.3f ns" [llength $branch] $branch_first $branch_last]
foreach entry $branch {
    lassign $entry register port edge latency
    puts $report [format "  %-52s %-12s %-5s %.3f" $register $port $edge $latency]
}
puts $report ""
puts $report "Parasitics: $unannotated unannotated drivers, [llength $unannotated_clock] of them on clock nets"
foreach fault $faults {
    puts $report "FAIL $fault"
}
set summary [format "check-insertion: %s insertion at most %.3f ns, limit %.1f ns" $clock_name $worst $limit]
append summary [format " (main tree %.3f to %.3f ns over %d pins, early branch %.3f to %.3f ns over %d)" \
    $first $last [llength $main] $branch_first $branch_last [llength $branch]]
if {[llength $faults] > 0} {
    puts $report "\nFAIL $summary"
    close $report
    puts [exec cat $report_file]
    exit 1
}
puts $report "\nPASS $summary"
close $report
puts [exec cat $report_file]
