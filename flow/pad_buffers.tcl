# Strong buffers near the inner pins of input pads whose nets reach set or
# reset pins, ahead of the first global placement
#
# The repair's noise estimate had switching neighbours move the test_mode
# pad's net (805 um, to a buf_1 that the repair put in for load) by 0.69 of
# the supply (run 018). test_mode selects the reset pads over the
# synchronized resets, so a glitch in a reset's release could free part of
# the core a cycle early. The pad drives its net like a buf_4, and its wire
# is the part that neighbours can move: a buf_8 on the free site of the core
# nearest to the pad's pin takes over the rest of the net, and stays there.
# PAD_BUFFER_PADS names the pads by their ports.

source [file join [file dirname [info script]] north_outputs.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set master [[ord::get_db] findMaster $::env(PAD_BUFFER_CELL)]
if {$master eq "NULL"} {
    utl::error FLW 971 "No cell $::env(PAD_BUFFER_CELL)"
}
set cell_width [$master getWidth]

# Placed cells (macros, taps, pads) and blockages, with each macro's halo
set halo [expr {int($::env(PAD_BUFFER_HALO) * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] getType] eq "BLOCK" ? $halo : 0}]
    lappend taken [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free stretches of a row: gaps between the taken boxes that it crosses
proc row_gaps {taken x_min x_max y0 y1} {
    set spans {}
    foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $y1 && $by1 > $y0 && $bx1 > $x_min && $bx0 < $x_max} {
            lappend spans [list $bx0 $bx1]
        }
    }
    set gaps {}
    set start $x_min
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span bx0 bx1
        if {$bx0 > $start} {
            lappend gaps [list $start $bx0]
        }
        set start [expr {max($start, $bx1)}]
    }
    if {$start < $x_max} {
        lappend gaps [list $start $x_max]
    }
    return $gaps
}

foreach port $::env(PAD_BUFFER_PADS) {
    set pin [pad_pin $port p2c]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 972 "The $port pad's inner pin has no net"
    }

    # The free site nearest to the pad's pin, by the length of a wire to it
    lassign [center $pin] pin_x pin_y
    set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
    set nearest_row [expr {min(max(($pin_y - $row_height / 2 - [$core yMin]) / $row_height, 0), $rows - 1)}]
    set target_x [expr {$pin_x - $cell_width / 2}]
    set best {}
    set best_length 0
    for {set dr 0} {$dr < $rows} {incr dr} {
        if {[llength $best] && $dr * $row_height >= $best_length} {
            break
        }
        foreach row [lsort -unique [list [expr {$nearest_row - $dr}] [expr {$nearest_row + $dr}]]] {
            if {$row < 0 || $row >= $rows} {
                continue
            }
            set y [expr {[$core yMin] + $row * $row_height}]
            foreach gap [row_gaps $taken [$core xMin] [$core xMax] $y [expr {$y + $row_height}]] {
                lassign $gap gap_x0 gap_x1
                # Whole sites inside the gap
                set first [expr {[$core xMin] + (($gap_x0 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
                set last [expr {[$core xMin] + (($gap_x1 - $cell_width - [$core xMin]) / $site_width) * $site_width}]
                if {$last < $first} {
                    continue
                }
                set x [expr {[$core xMin] + (($target_x - [$core xMin]) / $site_width) * $site_width}]
                set x [expr {min(max($x, $first), $last)}]
                set length [expr {abs($x + $cell_width / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y)}]
                if {![llength $best] || $length < $best_length} {
                    set best [list $x $y]
                    set best_length $length
                }
            }
        }
    }
    if {![llength $best]} {
        utl::error FLW 975 "No free site near the $port pad"
    }

    set name [get_full_name [insert_buffer -net [$net getName] -buffer_cell [$master getName] \
        -buffer_name "pad_buffer_$port" -net_name "pad_buffer_${port}_in"]]
    set inst [$block findInst $name]
    # The pad's pin must now drive the buffer alone.
    set pad_net [$pin getNet]
    set pins [llength [$pad_net getITerms]]
    if {$inst eq "NULL" || $pins != 2 || [[$inst findITerm A] getNet] ne $pad_net} {
        utl::error FLW 974 "The $port pad's net has $pins pins after the buffer went in"
    }
    lassign $best x y
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            $inst setOrient [$row getOrient]
            break
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    set_dont_touch [get_cells $name]
    puts [format "Pad buffer %s (%s) at (%.2f, %.2f), %.1f um from the %s pad's pin" $name [$master getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_length) / $dbu}] $port]
}
