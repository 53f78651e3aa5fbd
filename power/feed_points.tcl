# Feed points of the core supplies: where each core supply pad meets its net's wires

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(FEED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply_pads {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

set feeds [open $::env(FEED_FILE) w]
puts $feeds "pad\tnet\tlayer\tx_um\ty_um\toverlap_um2"
set counts [dict create VDD 0 VSS 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $supply_pads $master]} {
        continue
    }
    set net [$block findNet [dict get $supply_pads $master]]
    set transform [$inst getTransform]

    # Pad pin shapes of the net
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $net} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $rect
                lappend pins [list [$geometry getTechLayer] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
            }
        }
    }

    # Wires and vias of the net that land on those shapes
    # A via counts on either of its layers, and its feed point is placed on
    # its top layer, where the net's wire continues.
    set found 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
                set feed_layer [$via getTopLayer]
            } else {
                set layers [list [$wire getTechLayer]]
                set feed_layer [$wire getTechLayer]
            }
            set shape [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            foreach pin $pins {
                lassign $pin layer pin_shape
                if {$layer ni $layers} {
                    continue
                }
                set common [overlap $shape $pin_shape]
                if {$common eq ""} {
                    continue
                }
                lassign $common x0 y0 x1 y1
                puts $feeds [format "%s\t%s\t%s\t%.3f\t%.3f\t%.1f" [$inst getName] [$net getName] \
                    [$feed_layer getName] [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
                    [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]]
                incr found
            }
        }
    }
    if {$found == 0} {
        utl::error FLW 981 "[$inst getName]: no wire of [$net getName] lands on the pad"
    }
    dict incr counts [$net getName]
}
close $feeds

# Six pads of each supply
dict for {net count} $counts {
    if {$count != 6} {
        utl::error FLW 982 "$net has $count pads joined to its wires, not 6"
    }
}
