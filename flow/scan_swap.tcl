# Scan flops in place of the plain flops, after the floorplan

set block [ord::get_db_block]

# scan_en behind its pad
set scan_en_net "NULL"
set port_net [$block findNet scan_en]
if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
        set core_pin [[$iterm getInst] findITerm p2c]
        if {[[$iterm getMTerm] getName] eq "pad" && $core_pin ne "NULL"} {
            set scan_en_net [$core_pin getNet]
        }
    }
}
if {$scan_en_net eq "NULL"} {
    utl::error FLW 922 "No core net behind the scan_en pad"
}

# Plain flops and their twins
# A plain flop is a sequential cell with a clock and a data pin but no scan
# data pin. Its twin has an s in front of the cell type, as sg13g2_dfrbp_1
# has sg13g2_sdfrbp_1.
set twins {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE"} {
        continue
    }
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL" || [$master findMTerm SCD] ne "NULL"} {
        continue
    }
    set name [$master getName]
    if {![dict exists $twins $name]} {
        regexp {^([^_]+_)(.*)$} $name -> prefix rest
        set twin [[ord::get_db] findMaster ${prefix}s$rest]
        if {$twin eq "NULL"} {
            utl::error FLW 923 "Flop master $name has no scan twin ${prefix}s$rest"
        }
        dict set twins $name $twin
    }
    dict lappend flops $name $inst
}

set tie_low [[ord::get_db] findMaster sg13g2_tielo]
if {$tie_low eq "NULL"} {
    utl::error FLW 921 "No tie-low cell sg13g2_tielo"
}
foreach term [$tie_low getMTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
        set tie_pin [$term getName]
    }
}

# Swap
# The twin has two more pins, so swapMaster refuses it. Each flop is built
# again beside the old one, takes over its nets and then its name.
set count 0
foreach {name instances} $flops {
    set twin [dict get $twins $name]
    foreach old $instances {
        set inst_name [$old getName]
        set new [odb::dbInst_create $block $twin scan_swap_$count]
        foreach iterm [$old getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$new findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        lassign [$old getLocation] x y
        $new setOrient [$old getOrient]
        $new setLocation $x $y
        $new setPlacementStatus [$old getPlacementStatus]
        if {[$old isDoNotTouch]} {
            $new setDoNotTouch 1
        }
        odb::dbInst_destroy $old
        $new rename $inst_name

        [$new findITerm SCE] connect $scan_en_net

        # SCD is tied low until the chains are stitched
        set tie [odb::dbInst_create $block $tie_low scan_tie_$count]
        set tie_net [odb::dbNet_create $block scan_tie_low_$count]
        [$tie findITerm $tie_pin] connect $tie_net
        [$new findITerm SCD] connect $tie_net
        incr count
    }
    puts [format "Scan swap: %5d %s to %s" [llength $instances] $name [[dict get $twins $name] getName]]
}
puts "Scan swap: $count flops in all, SCE on net [$scan_en_net getName]"
