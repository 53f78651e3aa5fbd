# Routed chip: clock trees, north outputs, timing, cells and supply feed points

source [file join [file dirname [info script]] eco_parasitics.tcl]

# Parasitics
# The flow's extraction ahead of this report keeps the vias at the resistance
# of the estimates and loads the pad nets, so we extract again.
routed_parasitics $::env(RESULTS_DIR)/6_final_report.spef

set report_file $::env(FINAL_REPORT)
set report_title "Clock trees at the slow corner, with parasitics extracted from the routed chip"
source [file join [file dirname [info script]] clock_report.tcl]

# Cells and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $report_file a]
puts $report [format "\nCells: %d standard cells, no fillers, %.0f um2; utilization %.1f%% of the core with the macros" \
    $cells $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Supply feed points
# Where a wire of the grid enters a core supply pad, on the wire's layer.
puts $report "\nSupply feed points on the pads (layer, x, y in um)"
foreach net_name {VDD VSS} {
    set points {}
    set net [$block findNet $net_name]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_IOPadV* [[$inst getMaster] getName]]} {
            continue
        }
        set pad [$inst getBBox]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || ![string match TopMetal* [[$wire getTechLayer] getName]]} {
                    continue
                }
                set x0 [expr {max([$wire xMin], [$pad xMin])}]
                set y0 [expr {max([$wire yMin], [$pad yMin])}]
                set x1 [expr {min([$wire xMax], [$pad xMax])}]
                set y1 [expr {min([$wire yMax], [$pad yMax])}]
                if {$x0 < $x1 && $y0 < $y1} {
                    lappend points [format {["%s", %.1f, %.1f]} [[$wire getTechLayer] getName] \
                        [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
                }
            }
        }
    }
    puts $report "sources.$net_name = \[[join $points {, }]\]"
}
close $report
puts [exec cat $report_file]
