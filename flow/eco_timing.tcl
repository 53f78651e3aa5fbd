# Timing ECO on the routed chip: hold, slew and load on extracted wires

source [file join [file dirname [info script]] eco_parasitics.tcl]

set block [ord::get_db_block]
set spef_file $::env(RESULTS_DIR)/5_2_eco.spef

proc timing_summary {stage} {
    puts [format "ECO %-6s setup %.3f ns at slow, hold %.3f ns at fast" $stage \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

# Output pads face the 5 pF board and break their own Liberty limits, so they
# are left out of the count.
proc limit_summary {stage} {
    with_output_to_variable limits {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set lines [split $limits \n]
    set misses [llength [lsearch -all -regexp $lines {^\S+ .*VIOLATED}]]
    set pads [llength [lsearch -all -regexp $lines {^u_pad_\S+/pad .*VIOLATED}]]
    puts "ECO $stage [expr {$misses - $pads}] slew, load or fanout misses off the pads, in any mode"
}

proc pin_sets {} {
    set sets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set sets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $sets
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Extraction
routed_parasitics $spef_file
timing_summary before

# Routed state
remove_fillers
set routed_cells [cell_states]
set routed_nets [pin_sets]
global_route -start_incremental

# Hold
# Hold repair before routing aims at HOLD_SLACK_MARGIN on estimated wires.
# The SRAM inputs, with their 0.37 ns hold time at the fast corner, come out
# of routing within a few ps of zero, so they get the margin again here.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -verbose

# Slew and load in every mode
# The flow times the functional mode, which holds test_mode and scan_en low,
# so nets that switch only in the test modes (BIST enables, the scan_en tree)
# never met the slew and capacitance limits. The repair sees both pins free.
# Sign-off's slow corner takes wires about 11% more resistive and capacitive
# than this extraction, hence the margins.
unset_case_analysis [get_ports {test_mode scan_en}]
limit_summary before
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Antenna diodes at named macro pins
# The router's own antenna check leaves out a Metal2 run that ends on a
# macro's input pin when the driver joins the net only on a higher layer; the
# sign-off counts it. Each pin listed in ANTENNA_DIODE_PINS (instance and
# pin, one a line) gets an antenna diode on its net, placed beside the pin and
# legalized below, and its net is routed again from the diode.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE_CELL)]
set diode_pins [open $::env(ANTENNA_DIODE_PINS)]
set diode_count 0
foreach line [split [read $diode_pins] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 991 "No net on the antenna pin $inst_name $pin_name"
    }
    set diode [odb::dbInst_create $block $diode_master "eco_antenna_$diode_count"]
    [$diode findITerm A] connect [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        utl::error FLW 992 "The antenna pin $inst_name $pin_name has no shape"
    }
    $diode setLocation $pin_x $pin_y
    $diode setPlacementStatus PLACED
    puts "ECO antenna diode [$diode getName] on [[$iterm getNet] getName] at $inst_name $pin_name"
    incr diode_count
}
close $diode_pins
global_connect

# Placement
# Cells that kept their master stay locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets to route again
# A net is routed again where its pins changed or one of its cells is new,
# resized or moved.
set changed_cells 0
set rerouted [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq $state} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] 1
        }
    }
}
dict for {name pins} [pin_sets] {
    if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne $pins} {
        dict set rerouted $name 1
    }
}
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $routed_cells]}] cells added, $changed_cells new, resized or moved, [dict size $rerouted] nets to route again"

# Routing
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
detailed_route {*}$::all_args

# Result
routed_parasitics $spef_file
limit_summary after
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
timing_summary after
