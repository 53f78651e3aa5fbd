# North output registers and the cells of the clock tree above them

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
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

# A buffer or an inverter: one signal input, no state
proc is_repeater {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![$master isSequential] && [llength [signal_inputs $inst]] == 1}]
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc pad_pin {port pin} {
    set net [[ord::get_db_block] findNet $port]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [[$iterm getInst] findITerm $pin]
        }
    }
    utl::error FLW 951 "No pad on port $port"
}

# Clock inversions between a register's clock pin and the tree above it
proc clock_inverted {iterm} {
    set inverted 0
    set source [driver [$iterm getNet]]
    while {$source ne "NULL" && [is_repeater [$source getInst]]} {
        if {[regexp {inv} [[[$source getInst] getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set source [driver [[lindex [signal_inputs [$source getInst]] 0] getNet]]
    }
    return $inverted
}

# Registers that drive an output pad on the north side, through buffers at
# most, as {instance port edge} from west to east
proc north_registers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set registers {}
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "OUTPUT"} {
            continue
        }
        set c2p [pad_pin [$port getName] c2p]
        if {[[[$c2p getInst] getBBox] yMin] < [$core yMax]} {
            continue
        }
        set source [driver [$c2p getNet]]
        while {$source ne "NULL" && [is_repeater [$source getInst]]} {
            set source [driver [[lindex [signal_inputs [$source getInst]] 0] getNet]]
        }
        if {$source eq "NULL" || [[$source getInst] findITerm CLK] eq "NULL"} {
            utl::error FLW 952 "No register drives the pad of [$port getName]"
        }
        set inst [$source getInst]
        set edge [expr {[clock_inverted [$inst findITerm CLK]] ? "falling" : "rising"}]
        lappend registers [list $inst [$port getName] $edge [lindex [center $c2p] 0]]
    }
    return [lmap entry [lsort -integer -index 3 $registers] {lrange $entry 0 2}]
}
