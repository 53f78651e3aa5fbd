# Checks of the routed chip that sign-off does not make

# Reports may go outside a build that is only read.
CHECKS_DIR ?= $(DESIGN_BUILD_DIR)/checks
CHECK_THREADS ?= 3
ROUTED_NETLIST = $(FLOW_RESULTS)/6_final.v

.PHONY: check-routed check-routed-fails check-scan-shift check-scan-shift-fails check-reset-x \
	check-reset-x-fails check-utilization check-utilization-fails check-insertion check-insertion-fails \
	check-wide-space check-wide-space-fails

check-routed: check-scan-shift check-reset-x check-utilization check-insertion check-wide-space

check-routed-fails: check-scan-shift-fails check-reset-x-fails check-utilization-fails check-insertion-fails \
	check-wide-space-fails

# Netlist simulations
# A run passes only with exit status 0, the bench's pass line and its
# summary line.
SIM_CHECK = SIM_THREADS=$(CHECK_THREADS) python3 flow/sim_check.py
SIM_COMMAND = $(abspath $(SIM_NETLIST))

# A check run again with its inputs in an empty folder
MISSING_RUN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECKS_DIR=$(CHECKS_DIR)/missing

# Scan shift
SCAN_BENCH = python3 flow/scan_shift_bench.py --chains $(PLACE_DIR)/scan_chains.txt --netlist $(ROUTED_NETLIST)
SCAN_RUN = $(SIM_CHECK) --name check-scan-shift --passed 'scan shift passed'

check-scan-shift:
	$(SCAN_BENCH) --out $(CHECKS_DIR)/scan_shift || { echo "FAIL $@: no bench"; exit 1; }
	$(SCAN_RUN) --dir $(CHECKS_DIR)/scan_shift -- $(SIM_COMMAND) scan_shift_tb scan_shift.f

# A cut chain, a chain expected one flop longer and a chain without its
# lockup latch must fail, and so must a run that never reaches a verdict
# and a missing chain list.
check-scan-shift-fails:
	$(SCAN_BENCH) --out $(CHECKS_DIR)/scan_shift_cut --cut 2:900
	! $(SCAN_RUN) --dir $(CHECKS_DIR)/scan_shift_cut -- $(SIM_COMMAND) scan_shift_tb scan_shift.f
	grep -q '^chain 2: .*, [1-9][0-9]* wrong' $(CHECKS_DIR)/scan_shift_cut/report.txt
	$(SCAN_BENCH) --out $(CHECKS_DIR)/scan_shift_long --length-offset 1:1
	! $(SCAN_RUN) --dir $(CHECKS_DIR)/scan_shift_long -- $(SIM_COMMAND) scan_shift_tb scan_shift.f
	grep -q '^chain 1: .*, [1-9][0-9]* wrong' $(CHECKS_DIR)/scan_shift_long/report.txt
	$(SCAN_BENCH) --out $(CHECKS_DIR)/scan_shift_bypass --bypass scan_lockup_0
	! $(SCAN_RUN) --dir $(CHECKS_DIR)/scan_shift_bypass -- $(SIM_COMMAND) scan_shift_tb scan_shift.f
	grep -q '^chain 0: .*, [1-9][0-9]* wrong' $(CHECKS_DIR)/scan_shift_bypass/report.txt
	mkdir -p $(CHECKS_DIR)/scan_shift_silent
	! $(SCAN_RUN) --dir $(CHECKS_DIR)/scan_shift_silent -- true
	! $(MISSING_RUN) check-scan-shift PLACE_DIR=$(CHECKS_DIR)/missing > $(CHECKS_DIR)/scan_shift_missing.log 2>&1
	grep -q 'scan_chains.txt is missing' $(CHECKS_DIR)/scan_shift_missing.log
	@echo "PASS $@: the check failed on every bad input"

# Reset from all-X
RESET_BENCH = python3 flow/reset_x_bench.py --netlist $(ROUTED_NETLIST)
RESET_RUN = $(SIM_CHECK) --name check-reset-x --passed 'reset check passed'

check-reset-x:
	$(RESET_BENCH) --out $(CHECKS_DIR)/reset_x || { echo "FAIL $@: no bench"; exit 1; }
	$(RESET_RUN) --dir $(CHECKS_DIR)/reset_x -- $(SIM_COMMAND) reset_x_tb reset_x.f

# gate_enable holds its value between frames, so without its reset it stays
# unknown until the first frame.
check-reset-x-fails:
	$(RESET_BENCH) --out $(CHECKS_DIR)/reset_x_unreset --drop-reset 'u_core.u_row_output.gate_enable_q$$_'
	! $(RESET_RUN) --dir $(CHECKS_DIR)/reset_x_unreset -- $(SIM_COMMAND) reset_x_tb reset_x.f
	grep -q '^gate_enable: [1-9][0-9]* samples unknown' $(CHECKS_DIR)/reset_x_unreset/report.txt
	! $(MISSING_RUN) check-reset-x FLOW_RESULTS=$(CHECKS_DIR)/missing > $(CHECKS_DIR)/reset_x_missing.log 2>&1
	grep -q '6_final.v is missing' $(CHECKS_DIR)/reset_x_missing.log
	@echo "PASS $@: the check failed on every bad input"

# Utilization
# The plan puts 52% of the core under cells and macros. The macros alone
# take 45.6%, so the cells make 6.4 points of it. The band reaches up to the
# limit of the placed design, 3 points above the plan, and as far below,
# where the cells would have lost half their planned area.
UTILIZATION_PLAN := 52
UTILIZATION_LOW := 49
CHECK_UTILIZATION = python3 flow/check_utilization.py --lef $(LEF_FILES) --plan $(UTILIZATION_PLAN) \
	--low $(UTILIZATION_LOW) --high $(FLOORPLAN_UTILIZATION_MAX) --core $(CORE_AREA)

check-utilization:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_UTILIZATION) $(FINAL_DEF) --report $(CHECKS_DIR)/utilization.txt > $(CHECKS_DIR)/utilization.log; \
	status=$$?; tail -1 $(CHECKS_DIR)/utilization.log; exit $$status

# Waveform tables four times as deep push the chip over the band, state
# banks a quarter as deep pull it under, and a cut DEF can't be read.
check-utilization-fails:
	mkdir -p $(CHECKS_DIR)
	sed 's/ RM_IHPSG13_1P_512x64_c2_bm_bist / RM_IHPSG13_1P_2048x64_c2_bm_bist /' $(FINAL_DEF) \
		> $(CHECKS_DIR)/deep_tables.def
	! $(CHECK_UTILIZATION) $(CHECKS_DIR)/deep_tables.def --report $(CHECKS_DIR)/utilization_deep_tables.txt
	sed 's/ RM_IHPSG13_1P_2048x64_c2_bm_bist / RM_IHPSG13_1P_512x64_c2_bm_bist /' $(FINAL_DEF) \
		> $(CHECKS_DIR)/small_banks.def
	! $(CHECK_UTILIZATION) $(CHECKS_DIR)/small_banks.def --report $(CHECKS_DIR)/utilization_small_banks.txt
	grep -q '^FAIL check-utilization' $(CHECKS_DIR)/utilization_deep_tables.txt
	grep -q '^FAIL check-utilization' $(CHECKS_DIR)/utilization_small_banks.txt
	sed '0,/^ROW /s/^\(ROW \S\+ \S\+ \S\+\) \S\+/\1 100000/' $(FINAL_DEF) > $(CHECKS_DIR)/row_outside.def
	! $(CHECK_UTILIZATION) $(CHECKS_DIR)/row_outside.def --report $(CHECKS_DIR)/utilization_row_outside.txt \
		> $(CHECKS_DIR)/utilization_row_outside.log 2>&1
	grep -q '^FAIL check-utilization: 1 rows lie outside the core' $(CHECKS_DIR)/utilization_row_outside.log
	head -c 2000000 $(FINAL_DEF) > $(CHECKS_DIR)/truncated.def
	! $(CHECK_UTILIZATION) $(CHECKS_DIR)/truncated.def --report $(CHECKS_DIR)/utilization_truncated.txt \
		> $(CHECKS_DIR)/utilization_truncated.log 2>&1
	grep -q '^FAIL check-utilization: no rows or no COMPONENTS' $(CHECKS_DIR)/utilization_truncated.log
	rm -f $(CHECKS_DIR)/deep_tables.def $(CHECKS_DIR)/small_banks.def $(CHECKS_DIR)/truncated.def
	! $(MISSING_RUN) check-utilization FINAL_DEF=$(CHECKS_DIR)/missing/routed.def \
		> $(CHECKS_DIR)/utilization_missing.log 2>&1
	grep -q 'routed.def is missing' $(CHECKS_DIR)/utilization_missing.log
	@echo "PASS $@: the check failed on every bad input"

# Insertion delay
# The parasitics are those of the routed report, extracted again with the
# kit's via resistances and with bare pad nets, as sign-off reads them.
INSERTION_RUN = INSERTION_LIBS="$(CORNER_LIBS_slow_1p08V_125C)" INSERTION_SDC=constraints/func.sdc \
	INSERTION_SPEF="$(FLOW_RESULTS)/6_final_report.spef $(FLOW_RESULTS)/6_final_report_pads.spef" $(PNR_RUN) -threads $(CHECK_THREADS)

check-insertion:
	mkdir -p $(CHECKS_DIR)
	INSERTION_DB=$(FLOW_RESULTS)/6_final.odb INSERTION_REPORT=$(CHECKS_DIR)/insertion.txt \
	$(INSERTION_RUN) flow/check_insertion.tcl > $(CHECKS_DIR)/insertion.log 2>&1; status=$$?; \
	grep '^\(PASS\|FAIL\) check-insertion' $(CHECKS_DIR)/insertion.log || echo "FAIL $@: no verdict"; \
	test $$status -eq 0 && grep -q '^PASS check-insertion' $(CHECKS_DIR)/insertion.log

# Twelve buffers between the pad and the tree push every register late.
check-insertion-fails:
	mkdir -p $(CHECKS_DIR)
	INSERTION_DB=$(FLOW_RESULTS)/6_final.odb BUFFERED_DB=$(CHECKS_DIR)/root_buffers.odb \
	$(INSERTION_RUN) flow/clock_root_buffers.tcl > $(CHECKS_DIR)/root_buffers.log 2>&1
	! INSERTION_DB=$(CHECKS_DIR)/root_buffers.odb INSERTION_REPORT=$(CHECKS_DIR)/insertion_root_buffers.txt \
	$(INSERTION_RUN) flow/check_insertion.tcl > $(CHECKS_DIR)/insertion_root_buffers.log 2>&1
	grep -q '^FAIL [0-9]* register clock pins over' $(CHECKS_DIR)/insertion_root_buffers.txt
	rm -f $(CHECKS_DIR)/root_buffers.odb
	! $(MISSING_RUN) check-insertion FLOW_RESULTS=$(CHECKS_DIR)/missing > $(CHECKS_DIR)/insertion_missing.log 2>&1
	grep -q '^FAIL check-insertion: .*6_final.odb is missing' $(CHECKS_DIR)/insertion_missing.log
	@echo "PASS $@: the check failed on every bad input"

# A surviving mutant of the sign-off's draw against the chip at its pins,
# from reset (MUTANT = its number, or none for the unmutated RTL)
MUTANT ?= none
.PHONY: mutant-equiv
mutant-equiv:
	$(MUTANT_EQUIV) $(DESIGN_BUILD_DIR)/mutant_equiv/$(MUTANT) $(MUTANT)

# Space beside wide TopMetal2 lines in the sealed, filled GDS: the kit's
# TM2.bR, 5.0 um beside a line wider than 5.0 um over a run of more than
# 50.0 um (flow/check_wide_space.py)
CHECK_WIDE_SPACE = python3 flow/check_wide_space.py --layer 134/0 --width 5.0 --space 5.0 --run 50.0 --name TM2.bR

check-wide-space:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_WIDE_SPACE) --gds $(FINAL_GDS) --report $(CHECKS_DIR)/wide_space.txt

# Two wide lines 3 um apart over 200 um fail, and so do a GDS without the
# layer and a missing GDS; 5 um apart, a 40 um run and 4 um lines pass.
check-wide-space-fails:
	python3 flow/wide_space_cases.py $(CHECKS_DIR)/wide_space_cases
	! $(CHECK_WIDE_SPACE) --gds $(CHECKS_DIR)/wide_space_cases/close.gds > $(CHECKS_DIR)/wide_space_close.log
	grep -q '^FAIL check-wide-space: 1 places of TM2.bR' $(CHECKS_DIR)/wide_space_close.log
	! $(CHECK_WIDE_SPACE) --gds $(CHECKS_DIR)/wide_space_cases/no_tm2.gds > $(CHECKS_DIR)/wide_space_no_tm2.log
	grep -q '^FAIL check-wide-space: .* has no layer 134/0' $(CHECKS_DIR)/wide_space_no_tm2.log
	! $(CHECK_WIDE_SPACE) --gds $(CHECKS_DIR)/wide_space_cases/missing.gds > $(CHECKS_DIR)/wide_space_missing.log
	grep -q '^FAIL check-wide-space: cannot read' $(CHECKS_DIR)/wide_space_missing.log
	for case in apart short narrow; do \
		$(CHECK_WIDE_SPACE) --gds $(CHECKS_DIR)/wide_space_cases/$$case.gds | grep -q '^PASS check-wide-space' \
		|| { echo "FAIL $@: case $$case should pass"; exit 1; }; \
	done
	@echo "PASS $@: 3 bad inputs fail, 3 good ones pass"

# A window bench test on a copy of the RTL with a one-line fault written in
# (FAULT = a name or number that tb/mutants/apply_mutant.py takes, or none;
# TEST = a test of tb/window_tb.sv). It passes when the test catches the
# fault, or, with none, when the test passes.
FAULT ?= none
TEST ?= flush_refill
.PHONY: fault-bench
fault-bench:
	$(FAULT_BENCH) $(DESIGN_BUILD_DIR)/fault_bench/$(FAULT)_$(TEST) $(FAULT) $(TEST)

# Clock arrivals by gate group after the clock tree step (a report, for
# comparing two trees; CTS_DB names another build's database)
CTS_DB ?= $(FLOW_RESULTS)/4_cts.odb
clock-gate-arrivals:
	mkdir -p $(CHECKS_DIR)
	ARRIVALS_DB=$(CTS_DB) ARRIVALS_SDC=$(dir $(CTS_DB))4_cts.sdc ARRIVALS_LIBS="$(CORNER_LIBS_slow_1p08V_125C)" \
	ARRIVALS_PAD=u_pad_core_clk ARRIVALS_REPORT=$(CHECKS_DIR)/clock_gate_arrivals.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_RUN) -threads $(CHECK_THREADS) flow/clock_gate_arrivals.tcl > $(CHECKS_DIR)/clock_gate_arrivals.log 2>&1; \
	status=$$?; grep '^\(PASS\|FAIL\) clock-gate-arrivals' $(CHECKS_DIR)/clock_gate_arrivals.log || echo "FAIL $@: no verdict"; \
	test $$status -eq 0 && cat $(CHECKS_DIR)/clock_gate_arrivals.txt
