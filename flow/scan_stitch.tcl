# Scan chains stitched by location, after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

proc master_like {pattern} {
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp $pattern [$master getName]]} {
                lappend found $master
            }
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 931 "Found [llength $found] masters like $pattern, expected one"
    }
    return [lindex $found 0]
}

proc output_pin {master} {
    foreach term [$master getMTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            return [$term getName]
        }
    }
}

proc pad_core_pin {port pin} {
    set net [[ord::get_db_block] findNet $port]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set core_pin [[$iterm getInst] findITerm $pin]
            if {[[$iterm getMTerm] getName] eq "pad" && $core_pin ne "NULL"} {
                return $core_pin
            }
        }
    }
    utl::error FLW 932 "No $pin pin on the pad of $port"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Clock port and edge that reach a clock pin, through buffers, inverters and
# clock gates
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match PAD* [$master getType]]} {
            return [list [[[$inst findITerm pad] getNet] getName] [expr {$inverted ? "falling" : "rising"}]]
        }
        set inputs [signal_inputs $inst]
        if {[$master isSequential] && [$inst findITerm GATE] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            if {[regexp {inv} [$master getName]]} {
                set inverted [expr {!$inverted}]
            }
            set net [[lindex $inputs 0] getNet]
        } else {
            utl::error FLW 933 "Clock of [[$iterm getInst] getName] passes through [$inst getName] ([$master getName])"
        }
    }
    utl::error FLW 934 "Clock of [[$iterm getInst] getName] has no driver"
}

# Frees a scan input from its tie cell, which goes once it drives nothing
proc release {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $iterm disconnect
    set others [$net getITerms]
    if {[llength $others] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex $others 0] getInst]
        if {[string match *tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
}

# Scan flops
set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set domain [clock_source [$inst findITerm CLK]]
    lassign [center $inst] x y
    set first_stage [regexp {\.meta($|\$)} [$inst getName]]
    lappend flops [list $inst $x $y $domain $first_stage]
    dict lappend domains $domain [expr {[llength $flops] - 1}]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 935 "Only $flop_count scan flops"
}
set unplaced [llength [lsearch -all -exact [lmap flop $flops {[lindex $flop 0] isPlaced}] 0]]
if {$unplaced > 0} {
    utl::error FLW 938 "$unplaced scan flops are not placed, so the chains cannot follow their locations"
}
foreach {domain members} $domains {
    puts [format "Scan domain %-22s %6d flops" [join $domain] [llength $members]]
}

# Chain lengths
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

# Domains to chains
# The domains are laid end to end from south to north by their mean height
# and cut into the chain lengths, so that chain 0 takes the south and a chain
# changes clock only where a domain runs out. Within a domain the flops go to
# their chains by height too.
set order {}
foreach {domain members} $domains {
    set sum 0.0
    foreach index $members {
        set sum [expr {$sum + [lindex $flops $index 2]}]
    }
    lappend order [list $domain [expr {$sum / [llength $members]}]]
}
set chain 0
set room [lindex $lengths 0]
set segments [lrepeat $chain_count {}]
foreach entry [lsort -real -index 1 $order] {
    set domain [lindex $entry 0]
    set members [lsort -integer -command [list apply {{flops a b} {
        expr {[lindex $flops $a 2] - [lindex $flops $b 2]}
    }} $flops] [dict get $domains $domain]]
    while {[llength $members] > 0} {
        if {$room == 0} {
            incr chain
            set room [lindex $lengths $chain]
        }
        set take [expr {min($room, [llength $members])}]
        lset segments $chain [concat [lindex $segments $chain] [list [list $domain [lrange $members 0 $take-1]]]]
        set members [lrange $members $take end]
        incr room -$take
    }
}

# Falling-edge flops lead their chain
# Behind a rising-edge flop, a falling-edge one would take the bit launched
# half a period before, and the bit would pass two flops in one cycle. At the
# head it takes its bit from scan_in.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set leading {}
    set trailing {}
    foreach segment [lindex $segments $chain] {
        if {[lindex $segment 0 1] eq "falling"} {
            lappend leading $segment
        } else {
            lappend trailing $segment
        }
    }
    lset segments $chain [concat $leading $trailing]
}

# Order by nearest neighbour
# Each chain starts at its scan_in pad and walks its segments in turn, from
# each flop to the nearest one left in the segment.
proc walk {flops members x y} {
    set left $members
    set path {}
    while {[llength $left] > 0} {
        set best_position 0
        set best_distance inf
        set position 0
        foreach index $left {
            set distance [expr {abs([lindex $flops $index 1] - $x) + abs([lindex $flops $index 2] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_position $position
            }
            incr position
        }
        set index [lindex $left $best_position]
        set left [lreplace $left $best_position $best_position]
        lappend path $index
        set x [lindex $flops $index 1]
        set y [lindex $flops $index 2]
    }
    return $path
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [center [[pad_core_pin "scan_in\[$chain\]" p2c] getInst]] x y
    set path {}
    set segment_count [llength [lindex $segments $chain]]
    foreach segment [lindex $segments $chain] {
        set part [walk $flops [lindex $segment 1] $x $y]

        # Where the clock changes, the segment's last flop feeds a lockup
        # latch, which a synchronizer's first stage must not do either. Its
        # last flop that is no first stage moves to its end.
        if {[incr segment_count -1] > 0} {
            for {set position [expr {[llength $part] - 1}]} {$position >= 0} {incr position -1} {
                if {![lindex $flops [lindex $part $position] 4]} {
                    break
                }
            }
            if {$position < 0} {
                utl::error FLW 939 "A segment of chain $chain holds only first stages of synchronizers"
            }
            set part [concat [lreplace $part $position $position] [list [lindex $part $position]]]
        }
        lappend path {*}$part
        lassign [lrange [lindex $flops [lindex $part end]] 1 2] x y
    }

    # The first stage of a synchronizer may feed a scan flop but not the
    # scan_out pad, where its time to settle would be lost. The last flop
    # that is no first stage therefore moves to the end of the chain.
    set last [expr {[llength $path] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        set index [lindex $path $position]
        if {![lindex $flops $index 4] && [lindex $flops $index 3] eq [lindex $flops [lindex $path end] 3]} {
            break
        }
    }
    if {$position < 0} {
        utl::error FLW 936 "Chain $chain has no flop to end on"
    }
    set path [concat [lreplace $path $position $position] [list [lindex $path $position]]]
    lappend chains $path
}

# Stitch
set latch_master [master_like {^sg13g2_dllrq_1$}]
set tie_high [master_like {^sg13g2_tiehi$}]
set tie_pin [output_pin $tie_high]
set and_master [master_like {^sg13g2_and2_1$}]
set latches {}
set net_count 0
file mkdir $::env(PLACE_DIR)
set listing [open $::env(PLACE_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set source [[pad_core_pin "scan_in\[$chain\]" p2c] getNet]
    set source_flop {}
    set wire 0
    lassign [center [[pad_core_pin "scan_in\[$chain\]" p2c] getInst]] x y
    set position 0
    foreach index [lindex $chains $chain] {
        lassign [lindex $flops $index] inst flop_x flop_y domain
        set wire [expr {$wire + abs($flop_x - $x) + abs($flop_y - $y)}]
        set x $flop_x
        set y $flop_y
        set scan_input [$inst findITerm SCD]

        # Lockup latch where the clock changes
        # The latch is open only while the launching clock is low, so it
        # holds the old bit through the launching edge and gives the
        # capturing clock half a period of skew.
        if {$source_flop ne "" && [lindex $source_flop 3 0] ne [lindex $domain 0]} {
            set launch [lindex $source_flop 0]
            set name scan_lockup_[llength $latches]
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_high ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_high]
            set latch_net [odb::dbNet_create $block ${name}_q]
            [$tie findITerm $tie_pin] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[lrange $source_flop 1 2]
                $cell setPlacementStatus PLACED
            }
            $latch setDoNotTouch 1
            lappend latches [list $chain $name [$launch getName] [$inst getName] [join [lindex $source_flop 3]] [join $domain]]
            set source $latch_net
        }

        release $scan_input
        $scan_input connect $source
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block scan_q_[incr net_count]]
        }
        set source [$output getNet]
        set source_flop [lindex $flops $index]
        puts $listing "$chain $position [$inst getName]"
        incr position
    }

    # The interface keeps scan_out low outside scan shift, as the RTL ties
    # it, so the chain reaches its pad through an AND gate with scan_en.
    set scan_output [pad_core_pin "scan_out\[$chain\]" c2p]
    release $scan_output
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    set gate_net [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect [[pad_core_pin scan_en p2c] getNet]
    [$gate findITerm [output_pin $and_master]] connect $gate_net
    $scan_output connect $gate_net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lassign [center [$scan_output getInst]] pad_x pad_y
    set wire [expr {$wire + abs($pad_x - $x) + abs($pad_y - $y)}]

    set parts [lmap segment [lindex $segments $chain] {
        format "%s %d" [join [lindex $segment 0]] [llength [lindex $segment 1]]
    }]
    puts [format "Scan chain %d: %5d flops, %.0f um of wire, %s, ends on %s" $chain [llength [lindex $chains $chain]] \
        [expr {double($wire) / $dbu}] [join $parts " + "] [[lindex $flops [lindex $chains $chain end] 0] getName]]
}
close $listing
foreach latch $latches {
    lassign $latch chain name launch capture from to
    puts "Scan lockup latch $name in chain $chain, $from to $to: $launch to $capture"
}
puts "Scan chains: [llength $latches] lockup latches, order in $::env(PLACE_DIR)/scan_chains.txt"

# scan_en buffer tree
# Repairs leave a net that a pad drives alone, so the scan_en pad gets a
# single load, a buffer at the core edge in front of it, which takes all the
# scan enables. The constraints hold scan_en constant, which also keeps the
# repair off its nets, so we lift the case for this repair only. The next
# step reads the constraints again.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set root [[pad_core_pin scan_en p2c] getNet]
set root_buffer [odb::dbInst_create $block [master_like {^sg13g2_buf_8$}] scan_en_root]
set root_net [odb::dbNet_create $block scan_en_tree]
foreach iterm [loads_of $root] {
    $iterm disconnect
    $iterm connect $root_net
}
[$root_buffer findITerm A] connect $root
[$root_buffer findITerm [output_pin [$root_buffer getMaster]]] connect $root_net
lassign [center [[pad_core_pin scan_en p2c] getInst]] pad_x pad_y
set core [$block getCoreArea]
set master [$root_buffer getMaster]
$root_buffer setLocation [expr {min(max($pad_x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($pad_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
$root_buffer setPlacementStatus PLACED

unset_case_analysis [get_ports scan_en]
repair_design_helper

# Largest fanout in the tree
set max_fanout 8
set nets [list $root]
set largest 0
for {set index 0} {$index < [llength $nets]} {incr index} {
    set loads [loads_of [lindex $nets $index]]
    set largest [expr {max($largest, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![$master isSequential] && [llength [signal_inputs $inst]] == 1} {
            set net [[$inst findITerm [output_pin $master]] getNet]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
}
puts "Scan enable tree: [expr {[llength $nets] - 1}] buffers, largest fanout $largest"
if {$largest > $max_fanout} {
    utl::error FLW 937 "scan_en drives $largest loads on one net, above $max_fanout"
}

global_connect
