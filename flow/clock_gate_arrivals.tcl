# Clock arrivals by gate group after the clock tree step: for each clock-gate
# cell on the core_clk tree, the arrival at its clock pin and the latest
# arrival at the registers that it clocks (through buffers only), and the same
# for the registers on the free clock. Slow corner, wires estimated from
# placement, counted from the clock's edge at the port; the falling-edge
# registers of the early branch show their falling-edge arrival as rising.

foreach path [list $::env(ARRIVALS_DB) $::env(ARRIVALS_SDC) {*}$::env(ARRIVALS_LIBS)] {
    if {![file readable $path]} {
        puts "FAIL clock-gate-arrivals: $path is missing"
        exit 1
    }
}
foreach lib $::env(ARRIVALS_LIBS) {
    read_liberty $lib
}
read_db $::env(ARRIVALS_DB)
set ::clock_tree_built 1
source $::env(ARRIVALS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc sta_pin {iterm} {
    return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc is_gate {master} {
    return [string match "*lgcp*" $master]
}

proc is_repeater {master} {
    return [expr {[string match "*buf*" $master] || [string match "*inv*" $master]}]
}

# Walk from the pad's core-side pin through repeaters and gates
proc walk {iterm group} {
    global latest count gate_arrival
    set net [$iterm getNet]
    if {$net == "NULL"} {
        return
    }
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
            continue
        }
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[is_gate $master]} {
            set name [string map {\\ {}} [$inst getName]]
            set gate_arrival($name) [get_property [sta_pin $sink] arrival_max_rise]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    walk $out $name
                }
            }
        } elseif {[is_repeater $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    walk $out $group
                }
            }
        } elseif {[[$sink getMTerm] getSigType] == "CLOCK" || [[$sink getMTerm] getName] in {CLK CLKA CLKB A_CLK B_CLK}} {
            set arrival [get_property [sta_pin $sink] arrival_max_rise]
            if {$arrival eq ""} {
                continue
            }
            if {![info exists latest($group)] || $arrival > $latest($group)} {
                set latest($group) $arrival
            }
            incr count($group)
        }
    }
}

set block [ord::get_db_block]
set pad [$block findInst $::env(ARRIVALS_PAD)]
if {$pad == "NULL"} {
    puts "FAIL clock-gate-arrivals: no instance $::env(ARRIVALS_PAD)"
    exit 1
}
walk [$pad findITerm p2c] "(free clock)"
if {[array size latest] == 0} {
    puts "FAIL clock-gate-arrivals: no clock pin reached from $::env(ARRIVALS_PAD)"
    exit 1
}

set report [open $::env(ARRIVALS_REPORT) w]
puts $report "Clock arrivals by gate group at the slow corner, wires estimated from placement (ns)"
puts $report "Design: $::env(ARRIVALS_DB)"
puts $report [format "%-74s %8s %6s %8s" group "gate clk" pins latest]
foreach group [lsort [array names latest]] {
    set at -
    if {[info exists gate_arrival($group)]} {
        set at [format %.3f $gate_arrival($group)]
    }
    puts $report [format "%-74s %8s %6d %8.3f" $group $at $count($group) $latest($group)]
}
close $report
puts "PASS clock-gate-arrivals: [array size latest] groups written to $::env(ARRIVALS_REPORT)"
