# Global routing resources
# Metal2 takes the cells' pin access and Metal3 the short hops between
# rows, so we reserve more of them than of the layers above. Set here, the
# adjustments reach the router but not the placer, which would inflate the
# cells by them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15


# Spacing for the nets from input pads to set or reset pins
# The repair's noise estimate had switching neighbours move the test_mode
# pad's net (805 um, from the pad beside bank 4 to the first row above it) by
# 0.69 of the supply (run 018). test_mode selects the reset pads over the
# synchronized resets, so a glitch in a reset's release could free part of
# the core a cycle early. The bank covers the core beside the pad, so no
# buffer can sit near it; three times the layers' own spacing keeps the
# neighbours off the wire instead. SPACED_PAD_NETS names the pads by their
# ports.
source [file join [file dirname [info script]] north_outputs.tcl]
create_ndr -name pad_spacing -spacing {*3}
foreach port $::env(SPACED_PAD_NETS) {
    set net [[pad_pin $port p2c] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 981 "The $port pad's inner pin has no net"
    }
    assign_ndr -ndr pad_spacing -net [$net getName]
    puts "Spacing rule pad_spacing on [$net getName], the $port pad's net"
}
