# Flow settings of onitsha_tcon, by stage

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = onitsha_tcon
export DESIGN_NICKNAME = onitsha_tcon
export PLATFORM = ihp-sg13g2
export NUM_CORES = 4
export DESIGN_BUILD_DIR ?= $(PROJECT_DIR)/build/$(DESIGN_NAME)

# Libraries and macros
# The flow repairs at both corners that bound timing.
SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Synthesis
# The netlist and its constraints come from the synthesis step of the
# Makefile. Scan flops stay free in the flow for the scan swap after the
# floorplan, while synthesis leaves them out.
export SYNTH_NETLIST_FILES = $(DESIGN_BUILD_DIR)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(DESIGN_BUILD_DIR)/synth/$(DESIGN_NAME).sdc
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Floorplan
# The outline is frozen. floorplan.tcl derives it again from the pad ring and
# the core ring space, and stops if the two differ. The core's corner sits on
# the 0.48 um sites and the 3.78 um rows.
export DIE_AREA = 0 0 3880 3880
export CORE_AREA = 360 359.1 3519.84 3519.18
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE = 70
export IO_LENGTH = 180
export CORE_RING_SPACE = 40
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MACRO_PLACE_HALO = 40 40
export BANK_CHANNEL = 250
export BANK_PAIR_GAP = 7.56
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export DONT_BUFFER_PORTS = 1

# Scan
# The flops become scan flops after the floorplan, ahead of the power grid,
# and the chains are stitched by location after the global placement.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Utilization
# Planned at 52% of the core with macros. Scan flops add up to 13% to the
# cell area after the floorplan, and the floorplan check counts them in.
export FLOORPLAN_UTILIZATION_MAX = 55
export SCAN_AREA_SHARE = 13

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pad_straps.tcl

# Input pads
# A strong buffer on the free site nearest to the inner pin of each pad whose
# net reaches set or reset pins, locked there before the first global
# placement, so that the pad's own wire stays as short as the floorplan
# allows (pad_buffers.tcl).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/pad_buffers.tcl
export PAD_BUFFER_PADS = test_mode
export PAD_BUFFER_CELL = sg13g2_buf_8
# Macros keep their placement halo free of cells.
export PAD_BUFFER_HALO = $(word 1,$(MACRO_PLACE_HALO))

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement weighs nets but keeps none of its own buffers.
# Those it kept from early iterations strung the reset net into chains of 70
# buffers, which missed the bound on the reset pads; the resizing step after
# placement buffers the settled design instead.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
# The placer does not see the routing layer adjustments, so it swells cells
# until the routes use half of the plain capacity, and pads each cell by a
# site. With these the lanes and the charge table, where Metal3 and Metal5
# overflowed, route globally without overflow.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.5
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl
export PLACE_DIR = $(DESIGN_BUILD_DIR)/place

# Clock tree
# The cells' fanout limit of 8 binds the leaves of the tree too. The trunk
# from the west pad to the far corner runs about 6 mm: with buffers every
# 160 um the tree took 4.2 ns, over the 3.5 ns that the budgets allow, and
# with 600 um and a skew bound of 0.2 ns 3.0 ns. The idle gate and its feed
# add about 0.43 ns at the root, and at 600 um the tree then took 3.69 ns;
# hops of 1000 um save two trunk stages and give 3.18 ns. Without the bound the
# builder spends skew on timing and the tree comes later. The flow's own
# repair after the tree is skipped, since clock_tree.tcl first hangs the
# north output registers on their early branch and reads the constraints
# again with propagated clocks. SDC_FILE is gone by then.
# The idle gates at the root of core_clk go beside the clock pad before the
# tree is built, so that the tree starts there.
export PRE_CTS_TCL = $(FLOW_DIR)/root_gates.tcl
export ROOT_GATE_HALO = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-distance_between_buffers 1000 -max_skew 0.2
export CTS_LATENCY_LIMIT = 3.5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CLOCK_TREE_SDC = $(SDC_FILE)
export CTS_REPORT = $(DESIGN_BUILD_DIR)/cts/clock_tree.rpt

# Timing repair
# Hold into the SRAMs needs a margin of 0.1 ns at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
# The routed chip is repaired once more on extracted wires: hold to 0.05 ns,
# and slew and load in every mode with 20% of each limit in hand.
export ECO_HOLD_MARGIN = 0.05
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 20
# Macro input pins whose nets get an antenna diode in the ECO, one
# instance and pin a line: the sign-off's antenna check found them over the
# limit where the router's own check did not (runs 021 and 022).
export ANTENNA_DIODE_PINS = $(FLOW_DIR)/antenna_diode_pins.txt
export ANTENNA_DIODE_CELL = sg13g2_antennanp

# Routing
# Signals stay on Metal2 to Metal5. TopMetal1 and TopMetal2 carry the grid.
# The layer adjustments are set just before global routing, where the
# placer does not see them.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/routing_resources.tcl
# Nets from input pads to set or reset pins get wider spacing there.
export SPACED_PAD_NETS = test_mode
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fillers.tcl
# The timing ECO follows detailed routing in the same step and routes what
# it changed again.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco_timing.tcl

# Fillers
# Decap cells break the Metal1 rule M1.b, so the rows get plain fillers.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/routed_report.tcl
export FINAL_REPORT = $(DESIGN_BUILD_DIR)/final/routed.rpt
