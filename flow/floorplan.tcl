# Outline, pad ring and macros of onitsha_tcon

set block [ord::get_db_block]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Outline
# The die is the core plus, on each side, the space for the core supply ring,
# the I/O cells, the bond pads and the seal ring. The outline in config.mk is
# frozen, so we derive it here again and stop if the two disagree by more than
# the snap to rows and sites.
set ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set core_offset [expr {$ring_depth + $::env(CORE_RING_SPACE)}]
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set die_size [expr {$die_x1 - $die_x0}]
puts [format "Outline: die %.1f um, pad ring %.1f um (seal ring %s, bond pad %s, I/O cell %s), core ring space %s" \
    $die_size $ring_depth $::env(IO_SEALRING_OFFSET) $::env(IO_BONDPAD_SIZE) $::env(IO_LENGTH) \
    $::env(CORE_RING_SPACE)]
puts [format "Outline: core %.1f um from %.1f um" [expr {$die_size - 2 * $core_offset}] $core_offset]

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
puts [format "Outline: core %.2f x %.2f um from (%.2f, %.2f) after snapping" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]

set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_end [expr {$die_size - $core_offset}]
foreach {edge derived} [list $core_x0 $core_offset $core_y0 $core_offset $core_x1 $core_end $core_y1 $core_end] {
    if {abs($edge - $derived) > $row_height} {
        utl::error FLW 901 "Core edge at $edge um, but the pad ring gives $derived um: update CORE_AREA in config.mk"
    }
}

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# Pad order
# North and south run west to east, east and west run south to north. Names
# are ports, whose pad is the one on the port's net, or supply pads, which go
# by instance name. The gate driver outputs sit at the west end of the north
# side, next to core_clk at the north end of the west side, so that their
# registers can take an early branch of the clock straight from its pad.
set pad_sides {
    IO_NORTH {
        gate_start gate_step gate_enable vdd_north_0 vss_north_0
        src_latch src_enable src_clk iovdd_north iovss_north
        src_data[7] src_data[6] src_data[5] src_data[4] vdd_north_1 vss_north_1
        src_data[3] src_data[2] src_data[1] src_data[0]
    }
    IO_SOUTH {
        host_data[0] host_data[1] host_data[2] host_data[3] vdd_south_0 vss_south_0
        host_data[4] host_data[5] host_data[6] host_data[7] iovdd_south iovss_south
        host_valid host_ready vdd_south_1 vss_south_1
    }
    IO_EAST {
        test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] vdd_east vss_east
        scan_out[0] scan_out[1] scan_out[2] scan_out[3] iovdd_east iovss_east
        bist_start bist_done bist_fail
    }
    IO_WEST {
        host_clk host_rst_n vdd_west vss_west iovdd_west iovss_west
        core_rst_n core_clk
    }
}

proc pad_instance {name} {
    set block [ord::get_db_block]
    if {[regexp {^(vdd|vss|iovdd|iovss)_} $name]} {
        set inst [$block findInst u_pad_$name]
        if {$inst eq "NULL"} {
            utl::error FLW 902 "No supply pad u_pad_$name"
        }
        return $inst
    }
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "pad"} {
                return [$iterm getInst]
            }
        }
    }
    utl::error FLW 903 "No pad on port $name"
}

set placed_pads {}
dict for {row names} $pad_sides {
    set instances [lmap name $names {[pad_instance $name] getName}]
    place_pads -row $row {*}$instances
    lappend placed_pads {*}$instances
}

foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]] && [$inst getName] ni $placed_pads} {
        utl::error FLW 904 "Pad [$inst getName] has no place in the pad order"
    }
}

# Corners, fillers, bond pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) $placed_pads -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# Macros
# The state banks stand in two columns at the west and east edges of the core,
# banks 0 to 3 in the west and 4 to 7 in the east, counted from the south.
# Each column holds two pairs (0 and 1, 2 and 3; 4 and 5, 6 and 7) around a
# horizontal channel that carries the pair's output and write registers. The
# lower bank of a pair is mirrored (MX) so that its pins face up, the upper one
# stays upright with its pins down, and both face their channel. Bank b and
# bank b + 4 mirror each other across the center column, so that the bank
# select in the lane region sees the same reach to every pair. The upper pair
# stands right on the lower one, back to back, which leaves a strip of rows
# at the top of each column, under the west and east ends of the north pads:
# the gate and source driver registers go there, close to their pads and to
# the core_clk pad.
#
# The center column carries the data flow from south to north. The ring sits
# on the south edge with its pins up, facing the parser, the window table and
# the target fetch. The two waveform tables face each other across the lane
# region; their pin edges lie on the middle lines of the bank channels, so the
# lanes reach the eight bank channels and their own table in the same span.
# Row output fills the space below the north pads. No macro is rotated.
set channel $::env(BANK_CHANNEL)
set pair_gap $::env(BANK_PAIR_GAP)
set grid [list $core_x0 $core_y0 $site_width $row_height]

# Macros sit on the site and row grid of the core.
proc snap {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Hook scripts run inside a procedure, so the grid is passed in.
proc place_one {inst x y orientation grid} {
    lassign $grid x0 y0 step_x step_y
    set x [snap $x $x0 $step_x]
    set y [snap $y $y0 $step_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-60s %-4s at (%8.2f, %8.2f)" [$inst getName] $orientation $x $y]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

lassign [master_size RM_IHPSG13_1P_2048x64_c2_bm_bist] bank_width bank_height
set pair_height [expr {2 * $bank_height + $channel}]
set channel_a_middle [expr {$core_y0 + $bank_height + $channel / 2.0}]
set channel_b_middle [expr {$channel_a_middle + $pair_height + $pair_gap}]

set banks [instances_of RM_IHPSG13_1P_2048x64_c2_bm_bist]
if {[llength $banks] != 8} {
    utl::error FLW 905 "Found [llength $banks] state banks, expected 8"
}
foreach inst $banks {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        utl::error FLW 906 "No bank index in [$inst getName]"
    }
    set east [expr {$bank / 4}]
    set upper_pair [expr {($bank % 4) / 2}]
    set upper [expr {$bank % 2}]
    set x [expr {$east ? $core_x1 - $bank_width : $core_x0}]
    set y [expr {$core_y0 + $upper_pair * ($pair_height + $pair_gap) + $upper * ($bank_height + $channel)}]
    place_one $inst $x $y [expr {$upper ? "R0" : "MX"}] $grid
}

set center_x [expr {($core_x0 + $core_x1) / 2.0}]

set rings [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[llength $rings] != 1} {
    utl::error FLW 907 "Found [llength $rings] rings, expected 1"
}
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] ring_width ring_height
place_one [lindex $rings 0] [expr {$center_x - $ring_width / 2.0}] $core_y0 MX $grid

set tables [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $tables] != 2} {
    utl::error FLW 908 "Found [llength $tables] waveform tables, expected 2"
}
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] table_width table_height
foreach inst $tables {
    if {![regexp {u_wave_(\d)} [$inst getName] -> lane]} {
        utl::error FLW 909 "No lane in [$inst getName]"
    }
    set x [expr {$center_x - $table_width / 2.0}]
    if {$lane == 0} {
        place_one $inst $x [expr {$channel_a_middle - $table_height}] MX $grid
    } else {
        place_one $inst $x $channel_b_middle R0 $grid
    }
}

# Utilization
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "Utilization: macros %.1f%%, cells %.1f%%, together %.1f%%, %.1f%% with scan flops" \
    [expr {100 * $macro_area / $core_area}] [expr {100 * $cell_area / $core_area}] \
    [expr {100 * ($macro_area + $cell_area) / $core_area}] \
    [expr {100 * ($macro_area + $cell_area * (1 + $::env(SCAN_AREA_SHARE) / 100.0)) / $core_area}]]
