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

# Router sessions of the project's own scripts
PNR_RUN = $(PNR_EXE) -exit

# Layout streams: the seal ring from the kit's script, and the fill
KLAYOUT ?= klayout
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz
SEALRING_SCRIPT := $(KIT_KLAYOUT)/tech/scripts/sealring.py

# Sign-off
SIGNOFF ?= signoff

# Equivalence of a netlist with the RTL
EQUIV := tools/equiv.sh

# Equivalence of a surviving mutant with the chip, from reset
MUTANT_EQUIV := tools/mutant_equiv.sh

# One test of the window bench on a copy of the RTL with a fault written in
FAULT_BENCH := tools/fault_bench.sh

# Netlist simulation for the scan shift check
SIM_NETLIST := tools/sim_netlist.sh

# Tools that the project needs on the machine
.PHONY: check-tools
check-tools:
	@for tool in gatesyn $(PNR_EXE) poppy eqcheck $(SIGNOFF); do \
		command -v $$tool >/dev/null || { echo "FAIL: $$tool is not installed"; exit 1; }; \
	done
