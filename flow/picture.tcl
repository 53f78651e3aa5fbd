# Picture of the placed design: pads, macros, rows and cells, without wires
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
save_image -resolution 2.0 {*}$options $::env(IMAGE_FILE)
