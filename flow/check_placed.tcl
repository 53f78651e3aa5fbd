# Placed design: legal placement and connected supplies
read_db $::env(PLACED_ODB)

set block [ord::get_db_block]
set faults 0

# Legal placement, macros included
if {[catch {check_placement -verbose} message]} {
    puts "FAIL placement: $message"
    incr faults
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        puts "FAIL macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
        incr faults
    }
}

# Every supply pin on a supply net
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            if {$open_pins < 10} {
                puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
            incr open_pins
        }
    }
}
if {$open_pins} {
    puts "FAIL $open_pins supply pins are not on a supply net"
    incr faults
}

# Each supply net in one piece and fed
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL grid $net: $message"
        incr faults
    }
}

if {$faults} {
    puts "check_placed: $faults faults"
    exit 1
}
puts "check_placed: placement legal, macros fixed, every supply pin connected, grid whole"
exit 0
