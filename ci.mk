# Checks run on every landing, from a clean checkout

SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
CI_OUT := build/signoff

.PHONY: ci ci-function ci-placed ci-equiv ci-early

ci: ci-function ci-flow ci-placed ci-equiv ci-early

# Bench, coverage and mutants on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/ci-function

# Placed design: legal placement, fixed macros, connected supplies
ci-placed:
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb $(PNR_RUN) flow/check_placed.tcl

# The placed netlist, scan included, against the RTL
ci-equiv:
	$(EQUIV) $(DESIGN_BUILD_DIR)/equiv $(PLACE_DIR)/placed.v $(SYNTH_DIR)/stages scan

# Constraints in every mode and corner on the placed design
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/placed.def --out $(CI_OUT)/ci-early
