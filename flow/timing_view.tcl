# Parasitics and timing view of the routed chip at one corner
# Each corner runs in a session of its own, since with several corners
# loaded a view takes the slow corner's clock-to-output delays.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
source $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics as the routed report and sign-off read them
source [file join [file dirname [info script]] eco_parasitics.tcl]
routed_parasitics $::env(VIEW_SPEF)

write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
report_checks -path_delay min_max -format end -group_path_count 5
