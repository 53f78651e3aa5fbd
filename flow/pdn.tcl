# Power grid of onitsha_tcon

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and mesh
# The static drop must stay under 1.6% at the power-virus power. With every
# net toggling in half the cycles, the placed design draws about 135 mW from
# the core supply, 90 mW of it in the macros. Fed from the six VDD pads
# alone, this grid dropped 4 to 6 mV (0.5%) at cells and macros; only the
# clock gates, which drive their registers unbuffered before the tree, read
# more. The 10 um straps every 100 um and the 14 um rings keep that margin for
# the clock tree and the scan flops.
# The ring's two lines run beside each other along the whole core. The kit
# asks for 5 um between TopMetal2 lines when one is wider than 5 um over a
# run of more than 50 um (TM2.bR), so the lines stand 5 um apart. At 14 um
# the ring keeps the 37 um depth from the core edge that the pad ring leaves
# it (4 um offset, two lines and their space), and its outer edge stays 3 um
# from the I/O cells.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 14.0 -spacings 5.0 \
    -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 10.0 -pitch 100.0 -offset 25.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 25.0 \
    -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Macros
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on upright Metal4 bars and block
# Metal1 to Metal4, so Metal5 stripes cross the bars and meet the TopMetal1
# straps above. The VDD! bars along the pin edge are only 39 um long: a 2 um
# stripe of each net every 30 um still crosses them, and leaves most of
# Metal5 over the macros to signals.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -grid_over_boundary \
    -cells {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
