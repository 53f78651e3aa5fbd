# onitsha_tcon: synthesis, floorplan and placement

SHELL := /bin/bash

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
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
IO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
LEF_FILES := $(TECH_LEF) $(SC_LEF) $(IO_LEFS) $(ADDITIONAL_LEFS)

# The stock flow takes the netlist as its synthesis result and never
# synthesizes again.
FLOW_ARGS = DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place check-floorplan check-floorplan-fails ci-flow clean-flow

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

ci-flow:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails

clean-flow:
	rm -rf $(FLOW_WORK) $(PLACE_DIR)
