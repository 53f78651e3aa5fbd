# Parasitics of the routed chip, as the timing ECO and the final report read them

# Via resistances
# The platform's RC settings, made for estimates, leave every cut layer of
# the database at 2 mohm, and extraction takes its via resistances from the
# database. We put back the technology LEF's values first.
proc kit_via_resistances {} {
    set lef [open $::env(TECH_LEF)]
    set text [read $lef]
    close $lef
    set tech [ord::get_db_tech]
    foreach {match name body} [regexp -all -inline -lineanchor {^LAYER (\S+)\s*\n(.*?)^END \1} $text] {
        if {[regexp {TYPE\s+CUT} $body] && [regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            [$tech findLayer $name] setResistance $ohms
        }
    }
}

# Pad nets
# A port reaches its pad and bond pad through no wire of its own, since the
# two abut, and the pad's Liberty capacitance covers its metal. With the
# Liberty views loaded, the router's extraction still gives each such net
# 1.5 to 1.6 pF behind 3 kohm, which adds 0.9 ns to the clock pad and 0.3 ns
# to every output pad. Sign-off gives these nets no parasitics, so we read
# them again as bare nets.
proc bare_pad_nets {spef_file} {
    set block [ord::get_db_block]
    set spef [open $spef_file w]
    puts $spef "*SPEF \"IEEE 1481-1998\""
    puts $spef "*DESIGN \"[$block getName]\""
    foreach field {DATE VENDOR PROGRAM VERSION DESIGN_FLOW} {
        puts $spef "*$field \"\""
    }
    puts $spef "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
    puts $spef "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    set count 0
    foreach port [$block getBTerms] {
        if {[[$port getNet] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [[$port getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isPad] && ![$master isCover]} {
                set pins {}
                break
            }
            lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName] [expr {[$iterm isOutputSignal] ? "O" : "I"}]"
        }
        if {[llength $pins] == 0} {
            continue
        }
        set name [$port getName]
        puts $spef "*D_NET $name 0\n*CONN"
        puts $spef "*P $name [expr {[$port getIoType] eq "INPUT" ? "I" : "O"}]"
        foreach pin $pins {
            puts $spef "*I $pin"
        }
        puts $spef "*RES"
        set index 0
        foreach pin $pins {
            puts $spef "[incr index] $name [lindex $pin 0] 0.001"
        }
        puts $spef "*END\n"
        incr count
    }
    close $spef
    read_spef $spef_file
    return $count
}

# Extraction at nominal RC, the same file for every corner
proc routed_parasitics {spef_file} {
    kit_via_resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
    read_spef $spef_file
    set count [bare_pad_nets [file rootname $spef_file]_pads.spef]
    puts "Parasitics: extracted into [file tail $spef_file], $count pad nets bare"
}
