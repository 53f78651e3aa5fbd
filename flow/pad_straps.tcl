# Straps from the core ring to the core supply pads
# The pads carry VDD and VSS on rails a few microns inside their core edge.
# The grid joins the east and west pads to the ring, but leaves the north
# and south ones out, since a strap on the layer of the ring there would
# cross the other net's rail. Each VDD and VSS pad that the grid left out
# gets a 10 um strap from its net's ring to its own rail, on a top metal
# that crosses no rail, ring or strap of the other net, with a via where it
# changes layer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strap_width [expr {10 * $dbu}]
set rail_length [expr {60 * $dbu}]
set layers [list [[ord::get_db_tech] findLayer TopMetal1] [[ord::get_db_tech] findLayer TopMetal2]]
set supply_pads {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}

proc box {x0 y0 x1 y1} {
    return [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

proc overlaps {a b gap} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}]
}

# Pin shapes of an instance on a layer, in the die's coordinates
proc pin_shapes {iterm layer} {
    set transform [[$iterm getInst] getTransform]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] ne $layer} {
                continue
            }
            set rect [odb::Rect]
            $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
            $transform apply $rect
            lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $shapes
}

proc wire_shapes {net layer} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
                lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    return $shapes
}

# The grid's 10 um via between the two top metals, and where the grid
# placed such vias already
set top_via "NULL"
foreach via [$block getVias] {
    set via_box [$via getBBox]
    if {[$via getBottomLayer] eq [lindex $layers 0] && [$via getTopLayer] eq [lindex $layers 1]
            && [$via_box dx] <= $strap_width && [$via_box dy] <= $strap_width} {
        set top_via $via
    }
}
if {$top_via eq "NULL"} {
    utl::error FLW 961 "The grid has no via between [[lindex $layers 0] getName] and [[lindex $layers 1] getName]"
}
set top_vias {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [[$wire getBlockVia] getTopLayer] eq [lindex $layers 1]} {
                lappend top_vias [list [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] $net]
            }
        }
    }
}
set half_via [expr {[[$top_via getBBox] dx] / 2}]

set straps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $supply_pads $master]} {
        continue
    }
    set net [$block findNet [dict get $supply_pads $master]]
    set pad [$inst getBBox]
    if {[$pad yMin] >= [$core yMax]} {
        set side north
    } elseif {[$pad yMax] <= [$core yMin]} {
        set side south
    } elseif {[$pad xMin] >= [$core xMax]} {
        set side east
    } else {
        set side west
    }
    set vertical [expr {$side in {north south}}]
    set iterm "NULL"
    foreach candidate [$inst getITerms] {
        if {[$candidate getNet] eq $net} {
            set iterm $candidate
        }
    }

    # Rails: on each top metal, the pin shape of the net that runs along
    # the pad's edge nearest the core
    set rails {}
    foreach layer $layers {
        foreach shape [pin_shapes $iterm $layer] {
            lassign $shape x0 y0 x1 y1
            if {($vertical ? $x1 - $x0 : $y1 - $y0) < $rail_length} {
                continue
            }
            set depth [expr {$side eq "north" ? -$y0 : $side eq "south" ? $y1 : $side eq "east" ? -$x0 : $x1}]
            if {![dict exists $rails $layer] || $depth > [lindex [dict get $rails $layer] 4]} {
                dict set rails $layer [list $x0 $y0 $x1 $y1 $depth]
            }
        }
    }

    # Pads that the grid reached already keep its connection.
    set done 0
    dict for {rail_layer rail} $rails {
        foreach layer $layers {
            foreach shape [wire_shapes $net $layer] {
                if {[overlaps $shape [lrange $rail 0 3] 0]} {
                    set done 1
                }
            }
        }
    }
    if {$done} {
        puts "Pad strap: [$inst getName] is joined to the grid already"
        continue
    }

    foreach layer $layers {
        set rail_layer [expr {[dict exists $rails $layer] ? $layer : [lindex [dict keys $rails] 0]}]
        if {$rail_layer eq ""} {
            break
        }
        set rail [dict get $rails $rail_layer]

        # Ring: the net's ring wire between the core and the pad
        set ring {}
        foreach ring_layer $layers {
            foreach shape [wire_shapes $net $ring_layer] {
                lassign $shape x0 y0 x1 y1
                set between [expr {$side eq "north" ? $y0 >= [$core yMax] && $y1 <= [$pad yMin]
                    : $side eq "south" ? $y1 <= [$core yMin] && $y0 >= [$pad yMax]
                    : $side eq "east" ? $x0 >= [$core xMax] && $x1 <= [$pad xMin]
                    : $x1 <= [$core xMin] && $x0 >= [$pad xMax]}]
                set along [expr {$vertical ? $x0 <= [$pad xMin] && $x1 >= [$pad xMax] : $y0 <= [$pad yMin] && $y1 >= [$pad yMax]}]
                if {$between && $along} {
                    set ring [list $shape $ring_layer]
                }
            }
        }
        if {[llength $ring] == 0} {
            utl::error FLW 962 "No $side ring of [$net getName] in front of [$inst getName]"
        }
        lassign $ring ring_shape ring_layer
        lassign $ring_shape rx0 ry0 rx1 ry1

        # Shapes of other nets on the strap's layer, kept at the layer's
        # spacing
        set clearance [$layer getSpacing]
        set others {}
        foreach other [$block getNets] {
            if {$other ne $net && [$other isSpecial]} {
                lappend others {*}[wire_shapes $other $layer]
            }
        }
        foreach candidate [$inst getITerms] {
            if {[$candidate getNet] ne $net} {
                lappend others {*}[pin_shapes $candidate $layer]
            }
        }

        # Slide the strap along the rail until it is clear of them. Past the
        # rail's ends the pad's own metal begins.
        lassign $rail x0 y0 x1 y1
        set low [expr {$vertical ? $x0 : $y0}]
        set high [expr {($vertical ? $x1 : $y1) - $strap_width}]
        set middle [expr {($low + $high) / 2}]
        for {set step 0} {!$done && $middle - $step >= $low} {incr step $dbu} {
            foreach start [list [expr {$middle - $step}] [expr {$middle + $step}]] {
                if {$done || $start > $high} {
                    continue
                }
                if {$vertical} {
                    set strap [box $start [expr {$side eq "north" ? $ry0 : $ry1}] [expr {$start + $strap_width}] \
                        [expr {$side eq "north" ? $y1 : $y0}]]
                } else {
                    set strap [box [expr {$side eq "east" ? $rx0 : $rx1}] $start [expr {$side eq "east" ? $x1 : $x0}] \
                        [expr {$start + $strap_width}]]
                }
                # Vias onto the ring and the rail where the strap's layer
                # differs, clear of the grid's own vias
                lassign $strap sx0 sy0 sx1 sy1
                set vias {}
                if {$layer ne $ring_layer} {
                    lappend vias [list [expr {$vertical ? ($sx0 + $sx1) / 2 : ($rx0 + $rx1) / 2}] \
                        [expr {$vertical ? ($ry0 + $ry1) / 2 : ($sy0 + $sy1) / 2}]]
                }
                if {$layer ne $rail_layer} {
                    lappend vias [list [expr {$vertical ? ($sx0 + $sx1) / 2 : ($x0 + $x1) / 2}] \
                        [expr {$vertical ? ($y0 + $y1) / 2 : ($sy0 + $sy1) / 2}]]
                }
                set clear 1
                foreach shape $others {
                    if {[overlaps $strap $shape $clearance]} {
                        set clear 0
                    }
                }
                # Where the grid has a via of the net in the way already,
                # the strap joins through that one.
                set new_vias {}
                foreach via $vias {
                    lassign $via via_x via_y
                    set via_box [box [expr {$via_x - $half_via}] [expr {$via_y - $half_via}] \
                        [expr {$via_x + $half_via}] [expr {$via_y + $half_via}]]
                    set joined 0
                    foreach grid_via $top_vias {
                        lassign $grid_via shape via_net
                        if {$via_net eq $net && [overlaps $via_box $shape 0]} {
                            set joined 1
                        } elseif {[overlaps $via_box $shape $clearance]} {
                            set clear 0
                        }
                    }
                    if {!$joined} {
                        lappend new_vias $via
                    }
                }
                if {!$clear} {
                    continue
                }
                set swire [odb::dbSWire_create $net ROUTED]
                odb::dbSBox_create $swire $layer {*}$strap STRIPE
                foreach via $new_vias {
                    odb::dbSBox_create $swire $top_via {*}$via STRIPE
                }
                puts [format "Pad strap: %-20s %s %-9s at %.1f um, from the ring on %s to the rail on %s" [$inst getName] \
                    [$net getName] [$layer getName] [expr {double($start) / $dbu}] [$ring_layer getName] [$rail_layer getName]]
                set done 1
                incr straps
            }
        }
        if {$done} {
            break
        }
    }
    if {!$done} {
        utl::error FLW 963 "No clear way from the ring to [$inst getName]"
    }
}
puts "Pad straps: $straps"
