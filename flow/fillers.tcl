# Rows cut back to the cells, then fillers ahead of detailed routing

# Rows around the cells
# Fillers bring too little Activ, GatPoly and Metal1 to meet the kit's
# density rules, and rows of fillers leave no room for the density fill. So
# each row keeps only the stretches that hold cells, with gaps of up to 20 um
# between them and 5 um beyond their ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set largest_gap [expr {20 * $dbu}]
set margin [expr {5 * $dbu}]

set rows_at {}
foreach row [$block getRows] {
    dict lappend rows_at [lindex [$row getOrigin] 1] $row
}
set spans {}
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} {
        continue
    }
    foreach row [dict get $rows_at [$box yMin]] {
        set row_box [$row getBBox]
        if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
            dict lappend spans $row [list [$box xMin] [$box xMax]]
        }
    }
}

# Stretches in sites of each row
set layout {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set stretches {}
    if {[dict exists $spans $row]} {
        foreach span [lsort -integer -index 0 [dict get $spans $row]] {
            lassign $span low high
            if {[llength $stretches] > 0 && $low - [lindex $stretches end 1] <= $largest_gap} {
                lset stretches end 1 [expr {max($high, [lindex $stretches end 1])}]
            } else {
                lappend stretches [list $low $high]
            }
        }
    }
    set extents {}
    foreach stretch $stretches {
        lassign $stretch low high
        set first [expr {max(0, ($low - $margin - $origin_x) / $pitch)}]
        set last [expr {min([$row_box xMax] - $origin_x, $high + $margin - $origin_x + $pitch - 1) / $pitch}]
        lappend extents [list [expr {$origin_x + $first * $pitch}] [expr {$origin_x + $last * $pitch}]]
    }
    lappend layout [list $row $extents]
}

# Rows that share an NWell
# An R0 row and the MX row on top of it share the NWell along their common
# edge, and each cell's well reaches 0.24 um beyond its sides. Where a stretch
# of one row ends less than 1.10 um before a stretch of the other begins, the
# two wells would stand as separate shapes closer than the NWell spacing
# (0.62 um, NW.b); two sites apart, they stood 0.48 um apart. The lower
# stretch is then carried on to meet the upper one, so that the wells join.
set nwell_space [expr {round((0.62 + 2 * 0.24) * $dbu)}]
set rows_by_bottom {}
set index 0
foreach entry $layout {
    lassign $entry row extents
    dict lappend rows_by_bottom [lindex [$row getOrigin] 1] $index
    incr index
}
set joined 0
for {set lower 0} {$lower < [llength $layout]} {incr lower} {
    set row [lindex $layout $lower 0]
    if {[$row getOrient] ne "R0"} {
        continue
    }
    set top [[$row getBBox] yMax]
    if {![dict exists $rows_by_bottom $top]} {
        continue
    }
    set lower_box [$row getBBox]
    foreach upper [dict get $rows_by_bottom $top] {
        if {[[lindex $layout $upper 0] getOrient] ne "MX"} {
            continue
        }
        set lower_extents [lindex $layout $lower 1]
        for {set i 0} {$i < [llength $lower_extents]} {incr i} {
            lassign [lindex $lower_extents $i] low high
            foreach extent [lindex $layout $upper 1] {
                lassign $extent upper_low upper_high
                if {$upper_low > $high && $upper_low - $high < $nwell_space
                    && $upper_low <= [$lower_box xMax]} {
                    set high $upper_low
                    incr joined
                } elseif {$upper_high < $low && $low - $upper_high < $nwell_space
                    && $upper_high >= [$lower_box xMin]} {
                    set low $upper_high
                    incr joined
                }
            }
            lset lower_extents $i [list $low $high]
        }
        lset layout $lower 1 $lower_extents
    }
}
puts "Rows: $joined stretch ends carried on to join the NWell of the row above"

# New rows
set kept 0
set cut 0
foreach entry $layout {
    lassign $entry row extents
    set site [$row getSite]
    set pitch [$row getSpacing]
    set origin_y [lindex [$row getOrigin] 1]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set index 0
    foreach extent $extents {
        lassign $extent low high
        odb::dbRow_create $block ${name}_$index $site $low $origin_y \
            $orient $direction [expr {($high - $low) / $pitch}] $pitch
        incr index
        incr kept
    }
    incr cut
}
puts "Rows: $cut rows cut back to $kept stretches around the cells"

# Fillers
filler_placement $::env(FILL_CELLS)
check_placement
