# Tool commands, included by the Makefile

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# Synthesis
SYNTHESIS ?= gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTH_DONT_USE_CELLS := sg13g2_sdf* sg13g2_IOPad*

# Place and route: the stock flow run by the router
PNR_EXE ?= /usr/local/bin/laypnr
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE)

# Pictures
OPENROAD ?= openroad
PICTURE_RUN := QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit
