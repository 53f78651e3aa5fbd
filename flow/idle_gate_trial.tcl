# Idle gate at the root of core_clk, a trial on the placed design

source [file join [file dirname [info script]] north_outputs.tcl]

# Steps
# root takes the placed design and writes it with the gate in. north runs as
# the hook after the clock tree, in place of clock_tree.tcl, and hangs the
# early branch from a gate of its own. report times the routed design.
set idle_step $::env(IDLE_GATE_STEP)
if {$idle_step eq "root"} {
    read_db $::env(IDLE_GATE_DB)
} elseif {$idle_step eq "north"} {
    source [file join [file dirname [info script]] clock_tree.tcl]
} elseif {$idle_step eq "report"} {
    foreach lib $::env(IDLE_GATE_LIBS) {
        read_liberty $lib
    }
    read_db $::env(IDLE_GATE_DB)
    set ::clock_tree_built 1
    source $::env(IDLE_GATE_SDC)
    foreach spef $::env(IDLE_GATE_SPEF) {
        read_spef $spef
    }
} else {
    utl::error FLW 971 "IDLE_GATE_STEP is root, north or report, not $idle_step"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Always-on registers: reset and pointer synchronizers and the start counter
set always_on {
    u_core.u_core_reset.*
    u_core.u_ring_reset_core.*
    u_core.u_ring.g_write_sync*.u_sync.*
    u_core.u_parser.u_flush_req_sync.*
    u_core.u_parser.u_host_up_sync.*
    u_core.u_bist_start_sync.*
    u_core.u_pipeline.u_scheduler.since_start*
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc stays_on {inst} {
    foreach pattern $::always_on {
        if {[string match $pattern [plain_name $inst]]} {
            return 1
        }
    }
    return 0
}

# Rows that start at the core's west edge, nearest to the pad first
# A macro may fill the west edge beside the pad, and the cells then go to the
# nearest free row above or below it.
proc pad_row {rank} {
    set y [lindex [center [pad_pin core_clk p2c]] 1]
    set west [[[ord::get_db_block] getCoreArea] xMin]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] == $west} {
            lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
        }
    }
    return [lindex [lsort -integer -index 1 $rows] $rank 0]
}

# Cells go into the row from the core's west edge on, in the given order.
proc place_in_row {row cells} {
    set x [[[ord::get_db_block] getCoreArea] xMin]
    set y [[$row getBBox] yMin]
    foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Gate with its enable tied high and its scan enable on the scan_en pad
proc add_gate {name tie_net} {
    set gate [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_slgcp_1] $name]
    [$gate findITerm CLK] connect [[pad_pin core_clk p2c] getNet]
    [$gate findITerm GATE] connect $tie_net
    [$gate findITerm SCE] connect [[pad_pin scan_en p2c] getNet]
    [$gate findITerm GCLK] connect [clock_net ${name}_clock]
    $gate setDoNotTouch 1
    return $gate
}

if {$idle_step eq "root"} {
    # Tie, idle gate and root buffer
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] core_clk_idle_tie]
    set tie_net [odb::dbNet_create $block core_clk_idle_enable]
    [repeater_output $tie] connect $tie_net
    set gate [add_gate core_clk_idle_gate $tie_net]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] core_clk_idle_root]
    [lindex [signal_inputs $root] 0] connect [[$gate findITerm GCLK] getNet]
    set trunk [clock_net core_clk_idle_trunk]
    [repeater_output $root] connect $trunk
    $root setDoNotTouch 1
    $tie setDoNotTouch 1
    place_in_row [pad_row 0] [list $tie $gate $root]

    # Sinks behind the gate
    set pad_net [[pad_pin core_clk p2c] getNet]
    set kept 0
    set moved 0
    foreach iterm [$pad_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst eq $gate || [stays_on $inst]} {
            incr kept
            continue
        }
        $iterm disconnect
        $iterm connect $trunk
        incr moved
    }
    puts "Idle gate: [expr {$kept - 2}] always-on sinks stay on [$pad_net getName], $moved move behind the gate"
    detailed_placement
    foreach inst [list $tie $gate $root] {
        lassign [center $inst] x y
        puts [format "Idle gate: %-20s %-14s at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    write_db $::env(IDLE_GATE_RESULT)
} elseif {$idle_step eq "north"} {
    # Head of the early branch, the first repeater above a north register
    # that the pad drives
    set pad_net [[pad_pin core_clk p2c] getNet]
    set clock_pin [[lindex [north_registers] 0 0] findITerm CLK]
    set head [driver [$clock_pin getNet]]
    while {$head ne "NULL" && [[lindex [signal_inputs [$head getInst]] 0] getNet] ne $pad_net} {
        set head [driver [[lindex [signal_inputs [$head getInst]] 0] getNet]]
    }
    if {$head eq "NULL"} {
        utl::error FLW 972 "No early branch on [$pad_net getName]"
    }
    set head [$head getInst]

    # North gate
    set idle_gate [$block findInst core_clk_idle_gate]
    set tie_net [[$idle_gate findITerm GATE] getNet]
    set gate [add_gate core_clk_north_gate $tie_net]
    set head_input [lindex [signal_inputs $head] 0]
    $head setDoNotTouch 0
    $head_input disconnect
    set cells [list $gate]

    # The gate's one drive takes a third of a nanosecond over the wire to the
    # branch's first hop, so a buffer beside the gate may take the wire.
    if {[info exists ::env(IDLE_GATE_NORTH_BUFFER)] && $::env(IDLE_GATE_NORTH_BUFFER)} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] core_clk_north_root]
        [lindex [signal_inputs $buffer] 0] connect [[$gate findITerm GCLK] getNet]
        [repeater_output $buffer] connect [clock_net core_clk_north_root_clock]
        $buffer setDoNotTouch 1
        $head_input connect [[repeater_output $buffer] getNet]
        lappend cells $buffer
    } else {
        $head_input connect [[$gate findITerm GCLK] getNet]
    }
    $head setDoNotTouch 1
    place_in_row [pad_row 1] $cells
    detailed_placement
    lassign [center $gate] x y
    puts [format "North gate: %s ahead of %s at %.2f %.2f um" [$gate getName] [$head getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # Timing with the gated branch
    estimate_parasitics -placement
    repair_timing_helper
    detailed_placement
    estimate_parasitics -placement
    set report_file $::env(CTS_REPORT)
    set report_title "Clock trees at the slow corner, with wires estimated from placement, north outputs gated"
    source [file join [file dirname [info script]] clock_report.tcl]
}

if {$idle_step eq "report"} {
    # Register groups: always-on, early branch and gated
    set corner $::env(IDLE_GATE_CORNER)
    set early [lmap entry [north_registers] {plain_name [lindex $entry 0]}]
    set period [get_property [get_clocks core_clk] period]
    set latencies {always_on {} early {} gated {}}
    set always_on_cells {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock core_clk -clock_pins] {
            set pin_clocks [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
            if {$pin_clocks ne "core_clk"} {
                continue
            }
            set rise [get_property $pin arrival_max_rise]
            set fall [get_property $pin arrival_max_fall]
            set latency [expr {$edge eq "rise" ? min($rise, $fall) : max($rise, $fall) - $period / 2}]
            set register [get_full_name [get_cells -of_objects $pin]]
            if {$register in $early} {
                set group early
            } elseif {[stays_on [$block findInst $register]]} {
                set group always_on
                lappend always_on_cells $register
            } else {
                set group gated
            }
            dict lappend latencies $group [list [get_full_name $pin] $latency]
        }
    }
    puts "IDLE $corner latency of core_clk register clock pins (ns)"
    foreach group {always_on gated early} {
        set sorted [lsort -real -index 1 [dict get $latencies $group]]
        dict set latencies $group $sorted
        puts [format "IDLE %s %-10s %5d pins %.3f to %.3f  earliest %s  latest %s" $corner $group [llength $sorted] \
            [lindex $sorted 0 1] [lindex $sorted end 1] [lindex $sorted 0 0] [lindex $sorted end 0]]
    }
    set on [dict get $latencies always_on]
    set off [dict get $latencies gated]
    puts [format "IDLE %s worst always-on to gated difference %.3f ns (gated latest - always-on earliest %.3f, always-on latest - gated earliest %.3f)" \
        $corner [expr {max([lindex $off end 1] - [lindex $on 0 1], [lindex $on end 1] - [lindex $off 0 1])}] \
        [expr {[lindex $off end 1] - [lindex $on 0 1]}] [expr {[lindex $on end 1] - [lindex $off 0 1]}]]

    # Tree cells that lead only to always-on registers
    proc cone {net} {
        set cells {}
        set leaves {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[is_repeater $inst]} {
                lassign [cone [[repeater_output $inst] getNet]] below below_leaves
                lappend cells $inst {*}$below
                lappend leaves {*}$below_leaves
            } else {
                lappend leaves $inst
            }
        }
        return [list $cells $leaves]
    }
    # Cells above both the idle gate and always-on registers are shared, and
    # the early branch is left out.
    proc count_tree {net} {
        set counts {always_on 0 shared 0}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_repeater $inst] || [string match core_clk_north_* [$inst getName]]} {
                continue
            }
            lassign [cone [[repeater_output $inst] getNet]] below leaves
            set on 0
            foreach leaf $leaves {
                incr on [stays_on $leaf]
            }
            if {$on == [llength $leaves]} {
                dict incr counts always_on [expr {1 + [llength $below]}]
            } else {
                dict incr counts shared
                foreach {group count} [count_tree [[repeater_output $inst] getNet]] {
                    dict incr counts $group $count
                }
            }
        }
        return $counts
    }
    set counts [count_tree [[pad_pin core_clk p2c] getNet]]
    puts "IDLE $corner tree cells from the pad: [dict get $counts always_on] to always-on registers alone,\
        [dict get $counts shared] shared with the idle gate"
    foreach pin {core_clk_idle_gate/CLK core_clk_idle_gate/GCLK core_clk_idle_root/X core_clk_north_gate/CLK
        core_clk_north_gate/GCLK core_clk_north_root/X} {
        if {[llength [get_pins -quiet $pin]] == 1} {
            puts [format "IDLE %s arrival at %-26s %.3f ns" $corner $pin [get_property [get_pins $pin] arrival_max_rise]]
        }
    }

    # Paths from the always-on registers into the gated ones, worst by kind
    # of check (reset pins: recovery and removal)
    set gated_names [lmap entry $off {get_full_name [get_cells -of_objects [get_pins [lindex $entry 0]]]}]
    proc worst_into {from_cells to_names delay} {
        set worst {}
        foreach path [find_timing_paths -path_delay $delay -from $from_cells \
            -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set endpoint [get_property $path endpoint]
            if {[get_full_name [get_cells -of_objects $endpoint]] ni $to_names} {
                continue
            }
            set kind [expr {[get_property $endpoint lib_pin_name] eq "RESET_B" ? "reset" : "data"}]
            set slack [get_property $path slack]
            if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $endpoint]]
            }
        }
        return $worst
    }
    set parser_names [lsearch -all -inline -glob $gated_names u_core.u_parser.*]
    foreach {label from_cells to_names} [list \
        "always-on to gated" [get_cells $always_on_cells] $gated_names \
        "reset synchronizers to gated" [get_cells {u_core.u_core_reset.* u_core.u_ring_reset_core.*}] $gated_names \
        "write pointer synchronizers to gated" [get_cells u_core.u_ring.g_write_sync*] $gated_names \
        "always-on to parser" [get_cells $always_on_cells] $parser_names] {
        foreach delay {min max} {
            set worst [worst_into $from_cells $to_names $delay]
            foreach kind [dict keys $worst] {
                lassign [dict get $worst $kind] slack from to
                set check [expr {$kind eq "reset" ? ($delay eq "min" ? "removal" : "recovery") : ($delay eq "min" ? "hold" : "setup")}]
                puts [format "IDLE %s %-8s %s: slack %.3f ns, %s -> %s" $corner $check $label $slack $from $to]
            }
        }
    }

    # North outputs
    foreach entry [north_registers] {
        set port [lindex $entry 1]
        foreach delay {max min} {
            set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
            if {[llength $path] > 0} {
                puts [format "IDLE %s north %-12s %s slack %.3f ns" $corner $port [expr {$delay eq "max" ? "setup" : "hold"}] \
                    [get_property $path slack]]
            }
        }
    }
    puts [format "IDLE %s worst setup %.3f ns, worst hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
}
