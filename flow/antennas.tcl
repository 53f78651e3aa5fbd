# Antenna repair on the global routes
# Diodes go in with a 30% margin below the allowed ratios, since the
# detailed routes come out longer than the guides.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
