# Early clock branch of the north output registers, then timing with the tree

source [file join [file dirname [info script]] north_outputs.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port core_clk
set branch_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set branch_inverter [[ord::get_db] findMaster sg13g2_inv_4]

# Registers per tap, and the longest span of a tap and hop between taps
# Each buffer stage costs about 0.15 ns at the slow corner, and a hop of
# 800 um little more, so the branch takes long hops.
set tap_size 6
set tap_span [expr {500 * $dbu}]
set hop_length [expr {800 * $dbu}]

# Takes away tree cells that drive nothing any more, up to the first net
# with other loads
proc prune {net} {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set source [driver $net]
        if {$source eq "NULL" || ![is_repeater [$source getInst]]} {
            return
        }
        set above [[lindex [signal_inputs [$source getInst]] 0] getNet]
        odb::dbInst_destroy [$source getInst]
        odb::dbNet_destroy $net
        set net $above
    }
}

proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name driver} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
    $net setSigType CLOCK
    [repeater_output $driver] connect $net
    return $net
}

# North output registers
# They go to the top row, under their pads.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set top_row [expr {[$core yMax] - $row_height}]
set registers {}
foreach entry [north_registers] {
    lassign $entry inst port edge
    set x [lindex [center [pad_pin $port c2p]] 0]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $top_row
    $inst setPlacementStatus PLACED
    lappend registers [list $inst $x $edge]
}

# Taps along the north edge
# Each tap takes up to six neighbouring registers, and repeaters split the
# hops between taps.
set taps {}
set group {}
foreach entry $registers {
    if {[llength $group] == $tap_size || ([llength $group] > 0 && [lindex $entry 1] - [lindex $group 0 1] > $tap_span)} {
        lappend taps $group
        set group {}
    }
    lappend group $entry
}
lappend taps $group

# The branch starts at the pad, or at the gate of its own that the
# registers sit behind, which stays beside the pad.
set pad_net [[pad_pin $clock_port p2c] getNet]
set branch_net $pad_net
set source [driver [[[lindex $registers 0 0] findITerm CLK] getNet]]
while {$source ne "NULL" && [is_repeater [$source getInst]]} {
    set source [driver [[lindex [signal_inputs [$source getInst]] 0] getNet]]
}
if {$source ne "NULL" && [string match *lgcp* [[[$source getInst] getMaster] getName]]} {
    set branch_net [$source getNet]
    puts "Early branch of $clock_port from [[$source getInst] getName]"

}

# Root gates
# The tree builder takes each gate at the root for a leaf and may feed it
# through cells that it uses to delay the always-on registers. The gates that
# the floorplan locked beside the pad go back onto the pad's net, and cells
# that drive nothing else go.
set root_gates {}
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        lappend root_gates $inst
    }
}
foreach inst $root_gates {
    set gate_clock [$inst findITerm CLK]
    set fed_by [$gate_clock getNet]
    if {[$fed_by getId] != [$pad_net getId]} {
        $gate_clock disconnect
        prune $fed_by
        $gate_clock connect $pad_net
        puts "Root gate [$inst getName] on the pad's net"
    }
}
lassign [center [pad_pin $clock_port p2c]] x y
set stops {}
foreach group $taps {
    set sum 0
    foreach entry $group {
        incr sum [lindex $entry 1]
    }
    set next_x [expr {$sum / [llength $group]}]
    set steps [expr {int(ceil(double(abs($next_x - $x) + abs($top_row - $y)) / $hop_length))}]
    for {set step 1} {$step < $steps} {incr step} {
        lappend stops [list [expr {$x + ($next_x - $x) * $step / $steps}] $top_row {}]
    }
    lappend stops [list $next_x $top_row $group]
    set x $next_x
    set y $top_row
}

# Branch
# The registers leave their tree leaves, whose emptied cells go. A register
# clocked on the falling edge gets an inverter of its own beside it.
set source_net $branch_net
set branch_cells {}
foreach stop $stops {
    lassign $stop x y group
    set buffer [add_cell $branch_buffer ${clock_port}_north_[llength $branch_cells] $x $y]
    [lindex [signal_inputs $buffer] 0] connect $source_net
    set net [add_net [$buffer getName] $buffer]
    lappend branch_cells $buffer

    foreach entry $group {
        lassign $entry inst register_x edge
        set clock_pin [$inst findITerm CLK]
        set leaf [$clock_pin getNet]
        $clock_pin disconnect
        prune $leaf
        if {$edge eq "falling"} {
            set inverter [add_cell $branch_inverter ${clock_port}_north_inverter_[llength $branch_cells] \
                $register_x [expr {$top_row - $row_height}]]
            [lindex [signal_inputs $inverter] 0] connect $net
            $clock_pin connect [add_net [$inverter getName] $inverter]
            lappend branch_cells $inverter
        } else {
            $clock_pin connect $net
        }
    }
    set source_net $net
}
foreach cell $branch_cells {
    set_dont_touch [get_cells [$cell getName]]
}
puts "Early branch of $clock_port: [llength $branch_cells] cells for [llength $registers] registers"
detailed_placement

# Timing with the tree
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

set report_file $::env(CTS_REPORT)
set report_title "Clock trees at the slow corner, with wires estimated from placement"
source [file join [file dirname [info script]] clock_report.tcl]
