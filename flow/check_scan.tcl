# Scan chains of a stitched layout, traced from the pads

set chain_count 4
set balance 0.10
set max_fanout 8

# Layout
# SCAN_DESIGN is a database, or a DEF read over LEF_FILES. SCAN_CHAINS, where
# given, is the chain order that the shift simulation reads.
if {[ord::get_db_block] eq "NULL"} {
    if {[file extension $::env(SCAN_DESIGN)] eq ".def"} {
        foreach lef $::env(LEF_FILES) {
            read_lef $lef
        }
        read_def $::env(SCAN_DESIGN)
    } else {
        read_db $::env(SCAN_DESIGN)
    }
}
set block [ord::get_db_block]
set faults 0

proc fail {message} {
    upvar faults faults
    incr faults
    puts "FAIL $message"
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
    return "NULL"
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

# Cells go by their pins, which a DEF read over LEF alone also gives
proc is_buffer {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE" && [llength [signal_inputs $inst]] == 1 && [output_net $inst] ne "NULL"}]
}

proc is_flop {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}

proc is_latch {inst} {
    return [expr {[$inst findITerm D] ne "NULL" && [$inst findITerm CLK] eq "NULL"
        && ([$inst findITerm GATE] ne "NULL" || [$inst findITerm GATE_N] ne "NULL")}]
}

proc is_clock_gate {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GATE] ne "NULL" && [$inst findITerm D] eq "NULL"}]
}

proc inverts {inst} {
    return [regexp {inv} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Clock port and edge behind a clock pin, or an empty list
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
            return {}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match PAD* [$master getType]]} {
            return [list [[[$inst findITerm pad] getNet] getName] [expr {$inverted ? "falling" : "rising"}]]
        }
        if {[is_clock_gate $inst]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set inverted [expr {$inverted ^ [inverts $inst]}]
            set net [[lindex [signal_inputs $inst] 0] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# Scan loads of a net, through buffers and inverters: scan data pins, latch
# inputs and the scan_out pads, each with its polarity
proc scan_loads {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [is_latch $inst])} {
            lappend found [list $iterm $inverted]
        } elseif {$pin eq "c2p" && [regexp {^scan_out\[\d+\]$} [[[$inst findITerm pad] getNet] getName]]} {
            lappend found [list $iterm $inverted]
        } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
            lappend found {*}[scan_loads [output_net $inst] [expr {$inverted ^ [inverts $inst]}]]
        } elseif {[dict exists $::output_gates [$inst getName]] && $pin ne [dict get $::output_gates [$inst getName]]} {
            lappend found {*}[scan_loads [output_net $inst] $inverted]
        }
    }
    return $found
}

# Plain flops
set scan_flops {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    if {[$inst findITerm SCD] eq "NULL"} {
        fail "[$inst getName] is a plain flop ([[$inst getMaster] getName])"
    } else {
        dict set scan_flops [$inst getName] 0
    }
}
puts "Scan check: [dict size $scan_flops] scan flops"

# scan_en tree
set ::output_gates {}
set scan_en_pin [pad_core_pin scan_en p2c]
set enabled {}
set largest 0
set buffers 0
if {$scan_en_pin eq "NULL" || [$scan_en_pin getNet] eq "NULL"} {
    fail "no core net behind the scan_en pad"
} else {
    set nets [list [list [$scan_en_pin getNet] 0]]
    while {[llength $nets] > 0} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr fanout
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCE" && [dict exists $scan_flops [$inst getName]]} {
                dict set enabled [$inst getName] $inverted
            } elseif {!$inverted && [string match sg13g2_and2_* [[$inst getMaster] getName]]} {
                # AND gate that holds a scan_out pad low outside shift
                dict set ::output_gates [$inst getName] [[$iterm getMTerm] getName]
            } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
                incr buffers
                lappend nets [list [output_net $inst] [expr {$inverted ^ [inverts $inst]}]]
            }
        }
        set largest [expr {max($largest, $fanout)}]
    }
}
puts "Scan check: scan_en tree of $buffers buffers, largest fanout $largest"
if {$largest > $max_fanout} {
    fail "scan_en drives $largest loads on one net, above $max_fanout"
}
set unreached 0
dict for {name value} $scan_flops {
    if {![dict exists $enabled $name]} {
        if {[incr unreached] <= 5} {
            fail "SCE of $name is not on scan_en"
        }
    } elseif {[dict get $enabled $name]} {
        fail "SCE of $name is on inverted scan_en"
    }
}
if {$unreached > 5} {
    fail "[expr {$unreached - 5}] more flops with SCE off scan_en"
}

# Chains
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order {}
    set scan_in [pad_core_pin "scan_in\[$chain\]" p2c]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail "chain $chain has no net behind scan_in\[$chain\]"
        lappend chains {}
        continue
    }
    set net [$scan_in getNet]
    set from "scan_in\[$chain\]"
    set latch ""
    set previous {}
    while 1 {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            fail "chain $chain has [llength $loads] scan loads after $from"
            break
        }
        lassign [lindex $loads 0] iterm inverted
        if {$inverted} {
            fail "chain $chain inverts between $from and [[$iterm getInst] getName]"
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin [[$iterm getMTerm] getName]

        if {$pin eq "c2p"} {
            set port [[[$inst findITerm pad] getNet] getName]
            if {$port ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on $port"
            }
            if {$latch ne ""} {
                fail "chain $chain ends on lockup latch $latch"
            }
            break
        }

        if {$pin eq "D"} {
            if {$latch ne ""} {
                fail "chain $chain has two latches in a row, $latch and $name"
            }
            set gate [expr {[$inst findITerm GATE_N] ne "NULL" ? [$inst findITerm GATE_N] : [$inst findITerm GATE]}]
            set gate_source [clock_source $gate]
            if {[llength $previous] == 0 || $gate_source ne [lindex $previous 1]} {
                fail "lockup latch $name in chain $chain is gated by [join $gate_source], not by the clock of $from"
            }
            if {[[$gate getMTerm] getName] eq "GATE"} {
                fail "lockup latch $name in chain $chain is open while its launching clock is high"
            }
            set latch $name
            set from $name
            set net [output_net $inst]
            continue
        }

        set domain [clock_source [$inst findITerm CLK]]
        if {[llength $domain] == 0} {
            fail "no clock port found behind $name"
        }
        if {![dict exists $scan_flops $name]} {
            fail "chain $chain reaches $name, which is no scan flop"
            break
        }
        if {[dict get $scan_flops $name] != 0} {
            fail "chain $chain reaches $name a second time"
            break
        }
        dict set scan_flops $name [expr {$chain + 1}]
        if {[llength $previous] > 0} {
            set previous_domain [lindex $previous 1]
            if {[lindex $previous_domain 0] ne [lindex $domain 0] && $latch eq ""} {
                fail "chain $chain passes from [join $previous_domain] to [join $domain] without a lockup latch, [lindex $previous 0] to $name"
            }
            if {[lindex $previous_domain 0] eq [lindex $domain 0] && $latch ne ""} {
                puts "Scan check: lockup latch $latch in chain $chain within [join $domain]"
            }
            if {[lindex $previous_domain 1] eq "rising" && [lindex $domain 1] eq "falling"} {
                fail "falling-edge flop $name follows rising-edge flop [lindex $previous 0] in chain $chain"
            }
        }
        if {$latch ne ""} {
            puts "Scan check: chain $chain lockup latch $latch, [join [lindex $previous 1]] to [join $domain]"
        }
        lappend order [list $name $domain]
        set previous [list $name $domain]
        set latch ""
        set from $name
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at $name, whose Q is open"
            break
        }
    }
    lappend chains $order
}

# Chain ends, lengths and domains
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    lappend lengths [llength $order]
    set parts {}
    foreach entry $order {
        dict incr parts [join [lindex $entry 1]]
    }
    puts "Scan check: chain $chain, [llength $order] flops, [join [lmap {domain count} $parts {format "%s %d" $domain $count}] {, }]"
    if {[llength $order] > 0 && [regexp {\.meta($|\$)} [lindex $order end 0]]} {
        fail "chain $chain ends on synchronizer first stage [lindex $order end 0]"
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > (1 + $balance) * $shortest} {
    fail "chains from $shortest to $longest flops, more than [expr {round(100 * $balance)}]% apart"
}
set unchained 0
dict for {name chain} $scan_flops {
    if {$chain == 0 && [incr unchained] <= 5} {
        fail "$name is on no chain"
    }
}
if {$unchained > 5} {
    fail "[expr {$unchained - 5}] more scan flops on no chain"
}

# Chain order against the list of the shift simulation
if {[info exists ::env(SCAN_CHAINS)]} {
    set listed [lrepeat $chain_count {}]
    set file [open $::env(SCAN_CHAINS)]
    while {[gets $file line] >= 0} {
        lassign [split $line " "] chain position name
        lset listed $chain [concat [lindex $listed $chain] [list $name]]
    }
    close $file
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set traced [lmap entry [lindex $chains $chain] {lindex $entry 0}]
        if {$traced ne [lindex $listed $chain]} {
            fail "chain $chain differs from $::env(SCAN_CHAINS) ([llength [lindex $listed $chain]] flops listed, [llength $traced] traced)"
        }
    }
}

if {$faults > 0} {
    puts "Scan check: $faults faults"
    exit 1
}
puts "Scan check passed: chains of [join $lengths {, }] flops"
