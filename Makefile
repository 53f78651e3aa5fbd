# onitsha_tcon: synthesis, layout, hand-off views and sign-off

SHELL := /bin/bash
comma := ,

include tools/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk

SYNTH_DIR := $(DESIGN_BUILD_DIR)/synth
FLOW_WORK := $(DESIGN_BUILD_DIR)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
FLOW_LOGS := $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/base

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
NETLIST_SDC := $(SYNTH_DIR)/$(DESIGN_NAME).sdc

STD_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
CORNER_LIBS_slow_1p08V_125C := $(STD_LIB_SLOW) $(IO_LIB_SLOW) $(ADDITIONAL_SLOW_LIBS)
CORNER_LIBS_typ_1p20V_25C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(ADDITIONAL_TYP_LIBS)
CORNER_LIBS_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(ADDITIONAL_FAST_LIBS)
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
IO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
LEF_FILES := $(TECH_LEF) $(SC_LEF) $(IO_LEFS) $(ADDITIONAL_LEFS)

# The stock flow takes the netlist as its synthesis result and never
# synthesizes again.
FLOW_ARGS = DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route final gds handoff hop-timing signoff signoff-only own-checks check-scan \
	check-floorplan check-floorplan-fails ci-flow clean-flow

# Synthesis
synth: $(NETLIST) $(NETLIST_SDC)

$(NETLIST): $(RTL_FILES) constraints/func.sdc $(SYNTHESIS_SCRIPT) tools/tools.mk flow/config.mk
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_SDC=constraints/func.sdc SYNTH_LIBS="$(STD_LIB_SLOW) $(IO_LIB_SLOW) $(ADDITIONAL_SLOW_LIBS)" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SYNTH_LEFS="$(IO_LEFS) $(ADDITIONAL_LEFS)" \
	SYNTH_DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
	python3 tools/cell_count.py $(SYNTH_DIR)/cell_usage.txt | tee $(SYNTH_DIR)/cell_count.txt

$(NETLIST_SDC): constraints/func.sdc
	mkdir -p $(SYNTH_DIR)
	cp $< $@

# Floorplan and placement
$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(NETLIST_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) $(FLOW_ARGS) floorplan

place: floorplan
	mkdir -p $(PLACE_DIR)
	$(FLOW_MAKE) $(FLOW_ARGS) place
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_LOGS)/3_*.log $(PLACE_DIR)/
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(PLACE_DIR)/placed.def IMAGE_FILE=$(PLACE_DIR)/placed.png \
	$(PICTURE_RUN) flow/picture.tcl

# Clock tree and routing
# Detailed routing may take more threads than the other steps.
ROUTE_CORES ?= 6

cts: place
	$(FLOW_MAKE) $(FLOW_ARGS) cts
	cp $(FLOW_LOGS)/4_1_cts.log $(dir $(CTS_REPORT))

route: cts
	$(FLOW_MAKE) $(FLOW_ARGS) NUM_CORES=$(ROUTE_CORES) route

# Final layout
# The flow writes the routed database, its DEF and netlist and a GDS merged
# with the cells, SRAMs and pads. The seal ring and the density fill are
# added to that GDS here.
FINAL_DIR := $(DESIGN_BUILD_DIR)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN_NAME).gds

final: route
	mkdir -p $(FINAL_DIR)
	$(FLOW_MAKE) $(FLOW_ARGS) finish
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)

gds: final
	$(KLAYOUT_RUN) -r $(SEALRING_SCRIPT) -rd width=$(word 3,$(DIE_AREA)) -rd height=$(word 4,$(DIE_AREA)) \
		-rd output=$(FINAL_DIR)/sealring.gds
	$(KLAYOUT_RUN) -r flow/chip_fill.py -rd input_gds=$(FLOW_RESULTS)/6_final.gds \
		-rd seal_gds=$(FINAL_DIR)/sealring.gds -rd output_gds=$(FINAL_GDS) | tee $(FINAL_DIR)/chip_fill.log; \
	test $${PIPESTATUS[0]} -eq 0
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(FINAL_DIR)/layout.png \
	$(PICTURE_RUN) flow/layout_picture.tcl

# Hand-off views
# Each corner's timing view and parasitics come from a session of their own,
# with constraints that leave the board's driving cells out of the view.
HANDOFF_DIR := $(DESIGN_BUILD_DIR)/handoff
VIEW_SDC := $(HANDOFF_DIR)/$(DESIGN_NAME).view.sdc

handoff: gds
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/$(DESIGN_NAME).v
	cp $(PLACE_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(DESIGN_NAME).scan_chains.txt
	for mode in func shift bist; do cp constraints/$$mode.sdc $(HANDOFF_DIR)/$(DESIGN_NAME).$$mode.sdc; done
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEW_SDC)
	VIEW_DB=$(FLOW_RESULTS)/6_final.odb VIEW_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	$(PNR_RUN) flow/abstract.tcl > $(HANDOFF_DIR)/abstract.log
	$(foreach corner,$(VIEW_CORNERS),VIEW_LIBS="$(CORNER_LIBS_$(corner))" VIEW_DB=$(FLOW_RESULTS)/6_final.odb \
		VIEW_SDC=$(VIEW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules TECH_LEF=$(TECH_LEF) \
		VIEW_NAME=$(DESIGN_NAME)_$(corner) VIEW_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef \
		VIEW_LIB=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib \
		$(PNR_RUN) flow/timing_view.tcl > $(HANDOFF_DIR)/view_$(corner).log &&) true
	ls -l $(HANDOFF_DIR)

# Scan chain 0's clock change in shift mode, one corner a session
HOP_DIR := $(FINAL_DIR)/hop

hop-timing:
	mkdir -p $(HOP_DIR)
	$(foreach corner,$(VIEW_CORNERS),VIEW_LIBS="$(CORNER_LIBS_$(corner))" VIEW_DB=$(FLOW_RESULTS)/6_final.odb \
		HOP_SDC=constraints/shift.sdc HOP_CORNER=$(corner) HOP_SPEF=$(HOP_DIR)/$(corner).spef \
		PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules TECH_LEF=$(TECH_LEF) \
		$(PNR_RUN) flow/hop_timing.tcl > $(HOP_DIR)/$(corner).log &&) true
	grep -h '^HOP' $(HOP_DIR)/*.log | tee $(HOP_DIR)/hop_timing.txt

# Sign-off
# The whole chip is built anew from the sources, then judged. Partial runs
# get an output folder of their own, named after their checks.
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
SIGNOFF_ONLY ?= slack,electrical
# A fixed core count, so that runs repeat; the whole run records its figures
# in runs/signoff.csv.
SIGNOFF_CORES ?= 8

signoff:
	$(MAKE) clean-flow
	$(MAKE) gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(DESIGN_BUILD_DIR) -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# The project's own checks of the routed chip, each with its bad inputs
own-checks: check-scan check-routed check-routed-fails power power-report-fails feed-points-fails

signoff-only:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_ONLY) \
		--out $(DESIGN_BUILD_DIR)/../signoff/$(DESIGN_NAME)-$(subst $(comma),-,$(SIGNOFF_ONLY))

# Scan chains of the routed chip
check-scan:
	SCAN_DESIGN=$(FLOW_RESULTS)/6_final.odb SCAN_CHAINS=$(PLACE_DIR)/scan_chains.txt \
	$(PNR_RUN) flow/check_scan.tcl | tee $(FINAL_DIR)/scan_check.txt; test $${PIPESTATUS[0]} -eq 0

# Floorplan targets on the placed design
CHECK_FLOORPLAN = python3 flow/check_floorplan.py --lef $(LEF_FILES) --interface doc/interface.rst \
	--limits signoff/$(DESIGN_NAME).limits.toml

check-floorplan:
	$(CHECK_FLOORPLAN) $(PLACE_DIR)/placed.def | tee $(PLACE_DIR)/floorplan_check.txt; \
	test $${PIPESTATUS[0]} -eq 0

# The check must fail once a waveform table is turned upside down.
check-floorplan-fails:
	sed -e '/^ *- [^ ]*u_wave_1.u_macro /s/ N ;$$/ FS ;/' $(PLACE_DIR)/placed.def > $(PLACE_DIR)/flipped.def
	! $(CHECK_FLOORPLAN) $(PLACE_DIR)/flipped.def > $(PLACE_DIR)/flipped_check.txt
	grep 'FAIL macro orientation' -A1 $(PLACE_DIR)/flipped_check.txt | grep -q 'u_wave_1.u_macro'

# Scan chains of the placed chip, and a cut chain that the check must catch
check-scan-placed:
	SCAN_DESIGN=$(FLOW_RESULTS)/3_place.odb SCAN_CHAINS=$(PLACE_DIR)/scan_chains.txt \
	$(PNR_RUN) flow/check_scan.tcl | tee $(PLACE_DIR)/scan_check.txt; test $${PIPESTATUS[0]} -eq 0

check-scan-fails:
	sed 's/ ( scan_lockup_0 D )//' $(PLACE_DIR)/placed.def > $(PLACE_DIR)/cut_chain.def
	! SCAN_DESIGN=$(PLACE_DIR)/cut_chain.def SCAN_CHAINS=$(PLACE_DIR)/scan_chains.txt LEF_FILES="$(LEF_FILES)" \
	$(PNR_RUN) flow/check_scan.tcl > $(PLACE_DIR)/cut_chain_check.txt
	grep -q 'FAIL chain' $(PLACE_DIR)/cut_chain_check.txt

ci-flow:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
	$(MAKE) check-scan-placed
	$(MAKE) check-scan-fails

clean-flow:
	rm -rf $(FLOW_WORK) $(PLACE_DIR) $(dir $(CTS_REPORT)) $(FINAL_DIR) $(HANDOFF_DIR)

include ci.mk
include checks.mk
include power.mk
