# Power of every bench run, IR drop and the core supplies' feed points

POWER_DIR ?= $(DESIGN_BUILD_DIR)/power
POWER_BUILD ?= $(DESIGN_BUILD_DIR)
POWER_CONFIG ?= signoff/$(DESIGN_NAME).toml
POWER_DESIGN ?= design.json
POWER_JOBS ?= 3
POWER_CORES ?= 1
POWER_IR_RUNS := test=virus test=bist
BENCH_POWER = python3 power/bench_power.py --design $(POWER_DESIGN) $(addprefix --ir ,$(POWER_IR_RUNS))

.PHONY: power power-runs power-report power-report-fails feed-points feed-points-fails

CELL_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
RUN_POWER = $(BENCH_POWER) --out $(POWER_DIR) run --config $(POWER_CONFIG) --build $(POWER_BUILD) \
	--signoff "$(SIGNOFF)" --jobs $(POWER_JOBS) --cores $(POWER_CORES)
REPORT_POWER = $(BENCH_POWER) --out $(POWER_DIR) report --cell-liberty $(CELL_LIBERTY) \
	--output $(POWER_DIR)/power_report.rst

# Each run gets sign-off's power check in a folder of its own, and the IR
# runs get its ir check too. On one core a run took 7 minutes, and 10 with
# the ir check.
power:
	$(RUN_POWER)
	$(REPORT_POWER)

power-runs:
	$(RUN_POWER)

power-report:
	$(REPORT_POWER)

# Each change to a copy of the outputs must turn one check of the report:
# its line must differ from that of the partner, which is the opposite change
# or the unchanged outputs. A failed check must fail the report.
POWER_CHANGES := idle_raised:idle_lowered idle_lowered:idle_raised virus_lowered:virus_raised \
	virus_raised:virus_lowered ir_raised:unchanged missing_table:unchanged bad_voltage:unchanged
BAD_OUTPUTS = python3 -B power/bad_outputs.py --design $(POWER_DESIGN) --cell-liberty $(CELL_LIBERTY)

power-report-fails:
	@mkdir -p $(POWER_DIR)/bad
	@$(BENCH_POWER) --out $(POWER_DIR) report --cell-liberty $(CELL_LIBERTY) > $(POWER_DIR)/bad/unchanged.txt || true
	@for entry in $(POWER_CHANGES); do \
		change=$${entry%%:*}; bad=$(POWER_DIR)/bad/$$change; \
		$(BAD_OUTPUTS) --from $(POWER_DIR) --to $$bad --change $$change > $$bad.log || { cat $$bad.log; exit 1; }; \
		$(BENCH_POWER) --out $$bad report --cell-liberty $(CELL_LIBERTY) > $$bad.txt; echo $$? > $$bad.status; \
	done
	@failed=0; \
	for entry in $(POWER_CHANGES); do \
		change=$${entry%%:*}; partner=$${entry#*:}; bad=$(POWER_DIR)/bad/$$change; \
		expected=$$($(BAD_OUTPUTS) --change $$change --expected); \
		if ! grep -q "^$$expected" $$bad.txt; then \
			echo "FAIL $$change: no '$$expected' in $$bad.txt"; failed=1; \
		elif grep -q "^$$expected" $(POWER_DIR)/bad/$$partner.txt; then \
			echo "FAIL $$change: '$$expected' is printed for $$partner too"; failed=1; \
		elif [ "$${expected%% *}" = FAIL ] && [ $$(cat $$bad.status) -eq 0 ]; then \
			echo "FAIL $$change: the report passed"; failed=1; \
		else \
			echo "PASS $$change: $$(grep -m1 "^$$expected" $$bad.txt)"; \
		fi; \
	done; \
	exit $$failed

# Where each core supply pad meets its net's wires, for [power] sources
FEED_POINTS = LEF_FILES="$(LEF_FILES)" $(PNR_RUN) power/feed_points.tcl

feed-points:
	mkdir -p $(POWER_DIR)
	FEED_DEF=$(FINAL_DEF) FEED_FILE=$(POWER_DIR)/feed_points.tsv $(FEED_POINTS)
	python3 power/bench_power.py sources $(POWER_DIR)/feed_points.tsv

# A pad whose strap is taken away must stop the search. The strap is the
# vertical TopMetal2 stripe at the x of u_pad_vdd_north_0's feed point.
feed-points-fails: feed-points
	mkdir -p $(POWER_DIR)/bad
	x=$$(awk -F'\t' '$$1 == "u_pad_vdd_north_0" { printf "%d", $$4 * 1000 }' $(POWER_DIR)/feed_points.tsv); \
	test -n "$$x"; \
	awk -v x="$$x" '/^SPECIALNETS/ { special = 1 } !(special && $$0 ~ ("STRIPE \\( " x " [0-9]+ \\) \\( " x " "))' \
		$(FINAL_DEF) > $(POWER_DIR)/bad/no_strap.def; \
	test $$(wc -l < $(POWER_DIR)/bad/no_strap.def) -lt $$(wc -l < $(FINAL_DEF))
	! FEED_DEF=$(POWER_DIR)/bad/no_strap.def FEED_FILE=$(POWER_DIR)/bad/feed_points.tsv $(FEED_POINTS) \
		> $(POWER_DIR)/bad/no_strap.log 2>&1
	grep 'FLW-0981.*u_pad_vdd_north_0' $(POWER_DIR)/bad/no_strap.log

# Hot spots of the virus and BIST runs' drop, what sits under each, and a
# map of each rail
IR_RECORD_RUNS := virus bist

.PHONY: ir-record

ir-record:
	mkdir -p $(POWER_DIR)/ir_maps
	python3 -B power/ir_hotspots.py $(foreach run,$(IR_RECORD_RUNS),$(POWER_DIR)/$(run)/ir) --def $(FINAL_DEF) \
		--lef $(LEF_FILES) --maps $(POWER_DIR)/ir_maps --output $(POWER_DIR)/ir_hotspots.txt

# Standard-cell power of the idle run by unit and by clock-tree segment, and
# the registers whose clock toggles in it
IDLE_RUN ?= $(POWER_DIR)/idle

.PHONY: idle-breakdown

idle-breakdown:
	python3 -B power/idle_breakdown.py --def $(FINAL_DEF) --lef $(SC_LEF) $(IO_LEFS) $(ADDITIONAL_LEFS) \
		--run $(IDLE_RUN) --output $(POWER_DIR)/idle_breakdown.txt
