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
export DIE_AREA = 0 0 3820 3820
export CORE_AREA = 360 359.1 3460.8 3458.7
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

# Utilization
# Planned at 52% of the core with macros. Scan flops add up to 13% to the
# cell area after the floorplan, and the floorplan check counts them in.
export FLOORPLAN_UTILIZATION_MAX = 55
export SCAN_AREA_SHARE = 13

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement weighs nets but keeps none of its own buffers.
# Those it kept from early iterations strung the reset net into chains of 70
# buffers, which missed the bound on the reset pads; the resizing step after
# placement buffers the settled design instead.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl
export PLACE_DIR = $(DESIGN_BUILD_DIR)/place

# Routing
# Signals stay on Metal2 to Metal5. TopMetal1 and TopMetal2 carry the grid.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
