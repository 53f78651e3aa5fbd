# Setup and hold of scan chain 0's hop from host_clk to core_clk registers
# through its lockup latch, in shift mode at one corner a session
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
source $::env(HOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_parasitics.tcl]
routed_parasitics $::env(HOP_SPEF)

# The latch's input comes from the last host_clk register, its output goes
# to the first core_clk register of the chain.
set latch scan_lockup_0
set corner $::env(HOP_CORNER)
set missing 0
foreach delay {max min} {
    foreach {segment pin clock} [list into $latch/D host_clk out $latch/Q core_clk] {
        set paths [find_timing_paths -through [get_pins $pin] -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "HOP $corner [expr {$delay eq "max" ? "setup" : "hold"}] $segment: no path through $pin"
            set missing 1
            continue
        }
        set path [lindex $paths 0]
        puts [format "HOP %s %-5s %-4s %8.3f ns  %s -> %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
            $segment [expr {[$path slack] * 1e9}] [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
        report_checks -through [get_pins $pin] -to [get_clocks $clock] -path_delay $delay -format full_clock_expanded -digits 3
    }
}
exit $missing
