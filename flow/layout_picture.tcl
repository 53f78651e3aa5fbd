# Picture of the routed chip with its wires
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 2.0 $::env(IMAGE_FILE)
