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

set kept 0
set cut 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site [$row getSite]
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
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set index 0
    foreach stretch $stretches {
        lassign $stretch low high
        set first [expr {max(0, ($low - $margin - $origin_x) / $pitch)}]
        set last [expr {min([$row_box xMax] - $origin_x, $high + $margin - $origin_x + $pitch - 1) / $pitch}]
        odb::dbRow_create $block ${name}_$index $site [expr {$origin_x + $first * $pitch}] $origin_y \
            $orient $direction [expr {$last - $first}] $pitch
        incr index
        incr kept
    }
    incr cut
}
puts "Rows: $cut rows cut back to $kept stretches around the cells"

# Fillers
filler_placement $::env(FILL_CELLS)
check_placement
