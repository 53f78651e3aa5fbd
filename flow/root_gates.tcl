# Idle gates of core_clk beside the clock pad, ahead of the tree

source [file join [file dirname [info script]] north_outputs.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int($::env(ROOT_GATE_HALO) * $dbu)}]

# The gates that take the pad's net straight are the root gates: the core's
# idle gate and the gate of the north outputs' branch.
set pad_net [[pad_pin core_clk p2c] getNet]
set gates {}
foreach iterm [$pad_net getITerms] {
    set inst [$iterm getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] == 0} {
    utl::error FLW 961 "No clock gate on the core_clk pad's net"
}

# They go to the first row above the west bank column, at the core's west
# edge, next to the pad and away from the banks and tables.
set column_top [$core yMin]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK" && [$box xMin] == [$core xMin]} {
        set column_top [expr {max($column_top, [$box yMax])}]
    }
}
set rows_up [expr {int(ceil(double($column_top + $halo - [$core yMin]) / $row_height))}]
set y [expr {[$core yMin] + $rows_up * $row_height}]
set x [$core xMin]
foreach inst $gates {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "Root gate %s at (%.2f, %.2f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}
detailed_placement

# Clock tree synthesis and timing repair would move them to their loads.
foreach inst $gates {
    $inst setPlacementStatus LOCKED
}
