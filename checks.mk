CHECK_THREADS ?= 4
CHECK_DIR := build/checks$(VARIANT)
YOSYS ?= yosys

FINAL_NETLIST := $(PNR_DIR)/$(BLOCK)_final.v
FINAL_DEF := $(PNR_DIR)/$(BLOCK)_final.def
FINAL_SPEF := $(PNR_DIR)/$(BLOCK)_final.spef
SCAN_REPORT := $(PNR_DIR)/reports/scan_chains.txt

include tools/scan_sim.mk

.PHONY: compare-views test-compare-views own-checks check-scan check-vt check-clock check-resets test-check-scan test-check-vt test-check-clock test-check-resets

# These checks judge the finished layout as it stands and never start a stage
# of the flow, so run them after make finish.
own-checks: check-scan check-vt check-clock check-resets

# scan shift simulation
SCAN_MODELS := $(CHECK_DIR)/scan_cells.v

$(SCAN_MODELS): $(TECH) scripts/scan_models.tcl
	@mkdir -p $(@D)
	SCAN_MODELS=$@ $(YOSYS) -q -c scripts/scan_models.tcl > $(CHECK_DIR)/scan_cells.log 2>&1 || { tail -20 $(CHECK_DIR)/scan_cells.log; exit 1; }

# $(1) netlist, $(2) run folder. The chains are traced and simulated both,
# and either one failing fails the check.
SCAN_MACRO_MODELS := models/fakeregfile_128x64.sv

scan_shift = rm -rf $(2) && mkdir -p $(2) && \
    { test -s $(1) || { echo "FAIL  scan: $(1) is missing"; false; }; } && \
    { SCAN_NETLIST=$(1) SCAN_REPORT=$(SCAN_REPORT) SCAN_PARAMETERS=$(2)/chains.svh \
        tclsh scripts/scan_chains.tcl > $(2)/chains.log 2>&1; traced=$$?; \
      cat $(2)/chains.log; \
      test -s $(2)/chains.svh && \
      printf '%s\n' $(abspath $(SCAN_MODELS) $(SCAN_MACRO_MODELS) $(1) scripts/scan_shift_tb.sv) > $(2)/files.f && \
      cd $(2) && { timeout 600 $(scan_sim_run) > sim.log 2>&1; simulated=$$?; \
      grep -E '^(chain|SCAN|ERROR)' sim.log || tail -20 sim.log; \
      test $$traced -eq 0 && test $$simulated -eq 0 && grep -q '^SCAN PASS' sim.log; }; }

check-scan: $(SCAN_MODELS)
	@$(call scan_shift,$(FINAL_NETLIST),$(CHECK_DIR)/scan)

# scan_in[2] and scan_in[3] exchanged at their input buffers
test-check-scan: $(SCAN_MODELS)
	@mkdir -p build/tests
	sed -f tests/cases/swapped_scan_inputs.sed $(FINAL_NETLIST) > build/tests/swapped_scan_inputs.v
	! cmp -s $(FINAL_NETLIST) build/tests/swapped_scan_inputs.v
	! ( $(call scan_shift,$(abspath build/tests/swapped_scan_inputs.v),build/tests/scan_swapped) ) > build/tests/swapped_scan_inputs.log 2>&1
	grep -E '^chain  [23] .*FAIL' build/tests/swapped_scan_inputs.log

# SLVT share
check_vt = tclsh scripts/check_vt.tcl

check-vt:
	VT_DEF=$(FINAL_DEF) $(check_vt)

# scan flops, hold buffers and the small inverters turned into SLVT
test-check-vt:
	@mkdir -p build/tests
	sed -f tests/cases/slvt_heavy.sed $(FINAL_DEF) > build/tests/slvt_heavy.def
	! cmp -s $(FINAL_DEF) build/tests/slvt_heavy.def
	! VT_DEF=$(abspath build/tests/slvt_heavy.def) $(check_vt) > build/tests/slvt_heavy.log 2>&1
	grep '^FAIL  slvt_share' build/tests/slvt_heavy.log

# clock skew and insertion delay at the setup and hold corners
CLOCK_REPORT := $(CHECK_DIR)/clock_tree.txt
check_clock = tclsh scripts/check_clock.tcl

$(CLOCK_REPORT): $(FINAL_DEF) $(FINAL_SPEF) scripts/clock_tree_report.tcl $(SDC)
	@mkdir -p $(@D)
	rm -f $@
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CLOCK_REPORT=$(abspath $@) THREADS=$(CHECK_THREADS) \
	    timeout 1200 $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/clock_tree_report.tcl \
	    > $(CHECK_DIR)/clock_tree.log 2>&1 || { tail -20 $(CHECK_DIR)/clock_tree.log; rm -f $@; exit 1; }

check-clock: $(CLOCK_REPORT)
	cat $(CLOCK_REPORT)
	CLOCK_REPORT=$(CLOCK_REPORT) $(check_clock)

# the same report with the latest clk sink at SS moved to 262 ps
test-check-clock: $(CLOCK_REPORT)
	@mkdir -p build/tests
	sed -f tests/cases/late_clock_sink.sed $(CLOCK_REPORT) > build/tests/late_clock_sink.txt
	! cmp -s $(CLOCK_REPORT) build/tests/late_clock_sink.txt
	! CLOCK_REPORT=build/tests/late_clock_sink.txt $(check_clock) > build/tests/late_clock_sink.log 2>&1
	grep -E '^FAIL  (insertion|skew) +clk SS' build/tests/late_clock_sink.log

# asynchronously asserted resets reach only clear pins and the first retiming flops
RESET_DEF ?= $(FINAL_DEF)
check_resets = $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/check_resets.tcl

check-resets:
	@mkdir -p $(CHECK_DIR)
	CHECK_DEF=$(RESET_DEF) $(check_resets) > $(CHECK_DIR)/resets.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|resets|Error)' $(CHECK_DIR)/resets.log; \
	    test $$status -eq 0 && grep -q '^resets: 0 failed' $(CHECK_DIR)/resets.log

# a clock gate's enable on the synchronizer's output, then on the first retiming flop
RESET_FAULTS := gate_enable metastable_stage

test-check-resets: $(RESET_FAULTS:%=build/tests/reset_%.log)

$(RESET_FAULTS:%=build/tests/reset_%.log): build/tests/reset_%.log: FORCE
	@mkdir -p build/tests
	FAULT=$* FAULT_DEF=$(RESET_DEF) FAULT_OUT=build/tests/reset_$*.def \
	    $(OPENROAD) -no_init -no_splash -exit -threads 1 tests/cases/reset_faults.tcl > build/tests/reset_$*.setup.log 2>&1
	! CHECK_DEF=$(abspath build/tests/reset_$*.def) $(check_resets) > $@ 2>&1
	grep -E -f build/tests/reset_$*.expect $@

# The Liberty view at SS against flat timing of the same layout: the setup
# figure of one input and the delay of one output of each interface must agree
# within VIEW_TOLERANCE ps.
VIEW_DIR := $(CHECK_DIR)/views
VIEW_LIB ?= $(HANDOFF)/$(BLOCK)_SS.lib
VIEW_TOLERANCE := 2.0

compare-views: $(VIEW_LIB) $(HANDOFF)/$(BLOCK)_SS.lib
	@mkdir -p $(VIEW_DIR)
	COMPARE_SIDE=flat COMPARE_DEF=$(PNR_DIR)/$(BLOCK)_final.def COMPARE_SPEF=$(HANDOFF)/$(BLOCK)_SS.spef \
	    $(OPENROAD) -no_init -no_splash -exit -threads 4 scripts/view_compare.tcl > $(VIEW_DIR)/flat.log 2>&1 || { tail -5 $(VIEW_DIR)/flat.log; exit 1; }
	COMPARE_SIDE=model COMPARE_LIB=$(VIEW_LIB) COMPARE_DIR=$(VIEW_DIR) \
	    $(STA) -no_init -no_splash -exit scripts/view_compare.tcl > $(VIEW_DIR)/model.log 2>&1 || { tail -5 $(VIEW_DIR)/model.log; exit 1; }
	@grep -h '^compare:' $(VIEW_DIR)/flat.log $(VIEW_DIR)/model.log | awk -v tolerance=$(VIEW_TOLERANCE) ' \
	    { figure[$$2, $$3] = $$6; kind[$$3] = $$4; if ($$2 == "flat") order[++count] = $$3 } \
	    END { failed = 0; \
	        for (item = 1; item <= count; item++) { port = order[item]; \
	            if (!((("flat", port) in figure) && (("model", port) in figure))) { print "FAIL  " port " has no figure on one side"; failed++; continue } \
	            difference = figure["model", port] - figure["flat", port]; bad = difference > tolerance || difference < -tolerance; \
	            printf "%s  %-14s %-5s flat %8.1f  view %8.1f  difference %+6.1f ps\n", bad ? "FAIL" : "PASS", port, kind[port], figure["flat", port], figure["model", port], difference; \
	            failed += bad } \
	        if (count != 6) { print "FAIL  " count " ports compared, not 6"; failed++ } \
	        print "views: " failed " failed"; exit failed > 0 }'

# the typical view in place of the slow one must fail
test-compare-views: $(HANDOFF)/$(BLOCK)_TT.lib
	@mkdir -p build/tests
	! $(MAKE) --no-print-directory compare-views VIEW_LIB=$(HANDOFF)/$(BLOCK)_TT.lib > build/tests/compare_views_tt.log 2>&1
	grep -E '^views: [1-9][0-9]* failed' build/tests/compare_views_tt.log

# pk_ready's view arcs against each register that the port reaches, in the
# flat timer and in the router's own timing, with and without the inputs of a
# gate that carry one signal switching together. Only finished databases and
# views are read, so the inputs are checked here and are no prerequisites.
PK_READY_DIR := build/pkready/$(BLOCK)$(VARIANT)
PK_READY_LIB ?= $(HANDOFF)/$(BLOCK)_SS.lib
pk_ready_inputs = TRACE_PORT=pk_ready TRACE_DEF=$(FINAL_DEF) TRACE_SPEF=$(abspath $(HANDOFF)/$(BLOCK)_SS.spef) TRACE_LIB=$(abspath $(PK_READY_LIB))

.PHONY: pk-ready-trace test-pk-ready-trace pk-ready-trial-views

pk-ready-trace:
	@mkdir -p $(PK_READY_DIR)
	@for file in $(FINAL_DEF) $(HANDOFF)/$(BLOCK)_SS.spef $(PK_READY_LIB); do \
	    test -s $$file || { echo "FAIL  $$file is missing"; exit 1; }; done
	$(pk_ready_inputs) TRACE_SIDE=flat $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/pk_ready_trace.tcl \
	    > $(PK_READY_DIR)/flat.log 2>&1 || { tail -5 $(PK_READY_DIR)/flat.log; exit 1; }
	$(pk_ready_inputs) TRACE_SIDE=router $(pnr_run) scripts/pk_ready_trace.tcl \
	    > $(PK_READY_DIR)/router.log 2>&1 || { tail -5 $(PK_READY_DIR)/router.log; exit 1; }
	$(pk_ready_inputs) TRACE_SIDE=single TRACE_HOOK=single_inputs $(pnr_run) scripts/pk_ready_trace.tcl \
	    > $(PK_READY_DIR)/single.log 2>&1 || { tail -5 $(PK_READY_DIR)/single.log; exit 1; }
	tclsh scripts/pk_ready_table.tcl $(addprefix $(PK_READY_DIR)/,flat.log router.log single.log) > $(PK_READY_DIR)/table.txt; \
	    status=$$?; sed -n '1,/^$$/p' $(PK_READY_DIR)/table.txt; sed -n '/^\(PASS\|FAIL\) /p; $$p' $(PK_READY_DIR)/table.txt; exit $$status

# the typical view in place of the slow one must fail, because no reading at SS gives its figures
test-pk-ready-trace:
	@mkdir -p build/pkready
	! $(MAKE) --no-print-directory pk-ready-trace PK_READY_LIB=$(HANDOFF)/$(BLOCK)_TT.lib PK_READY_DIR=build/pkready/tests$(VARIANT) \
	    > build/pkready/tests$(VARIANT).log 2>&1
	grep -E '^pk_ready trace: [1-9][0-9]* failed' build/pkready/tests$(VARIANT).log

# Trial SS views in the view stage's own session, on the hand-off parasitics,
# as written now and with the inputs that carry one signal timed one at a
# time, each compared arc by arc with the hand-off view.
pk-ready-trial-views:
	@mkdir -p $(PK_READY_DIR)
	@for file in $(PNR_DIR)/6_finish.odb $(HANDOFF)/$(BLOCK)_SS.spef $(VIEW_SDC) $(PK_READY_LIB); do \
	    test -s $$file || { echo "FAIL  $$file is missing"; exit 1; }; done
	SDC=$(abspath $(VIEW_SDC)) TRACE_SPEF=$(abspath $(HANDOFF)/$(BLOCK)_SS.spef) TRIAL_VIEW=$(abspath $(PK_READY_DIR)/trial_SS.lib) \
	    $(pnr_run) scripts/trial_view.tcl > $(PK_READY_DIR)/trial.log 2>&1 || { tail -5 $(PK_READY_DIR)/trial.log; exit 1; }
	SDC=$(abspath $(VIEW_SDC)) TRACE_SPEF=$(abspath $(HANDOFF)/$(BLOCK)_SS.spef) TRIAL_VIEW=$(abspath $(PK_READY_DIR)/trial_single_SS.lib) \
	    TRACE_HOOK=single_inputs $(pnr_run) scripts/trial_view.tcl > $(PK_READY_DIR)/trial_single.log 2>&1 || { tail -5 $(PK_READY_DIR)/trial_single.log; exit 1; }
	$(PYTHON) scripts/view_arcs.py $(PK_READY_LIB) $(PK_READY_DIR)/trial_SS.lib
	$(PYTHON) scripts/view_arcs.py $(PK_READY_LIB) $(PK_READY_DIR)/trial_single_SS.lib

# testbench pilot codes, regenerated and compared with the committed table
TEST_CODES := tb/acq_test_codes_pkg.sv
test_codes = $(PYTHON) scripts/test_codes.py

.PHONY: test-codes test-check-codes

test-codes:
	@mkdir -p build/test_codes
	$(test_codes) --check $(TEST_CODES)
	$(test_codes) --out build/test_codes/acq_test_codes_pkg.sv
	cmp build/test_codes/acq_test_codes_pkg.sv $(TEST_CODES)

# E5a 44 replaced by a random code, whose sidelobes reach 28
test-check-codes:
	@mkdir -p build/tests
	sed -f tests/cases/random_pilot_code.sed $(TEST_CODES) > build/tests/random_pilot_code.sv
	! cmp -s $(TEST_CODES) build/tests/random_pilot_code.sv
	! $(test_codes) --check build/tests/random_pilot_code.sv > build/tests/random_pilot_code.log 2>&1
	grep '^FAIL  E5a 44: sidelobes' build/tests/random_pilot_code.log

# the bench with its partial correlations taken one chip off must fail the readback run
CODE_PHASE_TESTS := build/tests/code_phase

.PHONY: test-code-phase

test-code-phase:
	@mkdir -p $(CODE_PHASE_TESTS)
	sed -f tests/cases/partial_one_chip_off.sed tb/e5acq_tb.sv > $(CODE_PHASE_TESTS)/e5acq_tb.sv
	! cmp -s tb/e5acq_tb.sv $(CODE_PHASE_TESTS)/e5acq_tb.sv
	$(MAKE) --no-print-directory BENCH_DIR=$(CODE_PHASE_TESTS) \
	    SIM_BENCH="$(filter-out tb/e5acq_tb.sv,$(SIM_BENCH)) $(CODE_PHASE_TESTS)/e5acq_tb.sv" $(CODE_PHASE_TESTS)/obj_dir/$(SIM_TOP)
	! $(CODE_PHASE_TESTS)/obj_dir/$(SIM_TOP) +test=readback +seed=12 +period_ns=$(SIM_PERIOD) < /dev/null \
	    > $(CODE_PHASE_TESTS)/readback.log 2>&1 || ! grep -qx 'BENCH PASS' $(CODE_PHASE_TESTS)/readback.log
	grep -E 'code phase 63 lag 0: rank 0 reported as .*, from the partial correlations' $(CODE_PHASE_TESTS)/readback.log

# Faults planted in a copy of the RTL. Each line of tests/cases/bench_NAME.expect
# names a run of the testbench and a line that the run must print, and the run
# must fail. The error limit lets a run go on after its first failed check.
BENCH_FAULTS := $(patsubst tests/cases/bench_%.patch,%,$(wildcard tests/cases/bench_*.patch))
FAULT_RUN_ARGS := +verilator+error+limit+1000000

.PHONY: test-bench-faults

test-bench-faults: $(BENCH_FAULTS:%=build/tests/bench_%/result.txt)

$(BENCH_FAULTS:%=build/tests/bench_%/result.txt): build/tests/bench_%/result.txt: FORCE
	rm -rf build/tests/bench_$* && mkdir -p build/tests/bench_$*
	cp -r rtl build/tests/bench_$*/rtl
	patch -s -d build/tests/bench_$* -p1 < tests/cases/bench_$*.patch
	$(MAKE) --no-print-directory BENCH_DIR=build/tests/bench_$* SIM_RTL="$(addprefix build/tests/bench_$*/,$(RTL_FILES))" \
	    build/tests/bench_$*/obj_dir/$(SIM_TOP)
	@failed=0; while IFS= read -r entry; do \
	    args=$${entry%% :: *}; pattern=$${entry#* :: }; \
	    log=build/tests/bench_$*/$$(echo "$$args" | sed 's/^+//; s/ +/,/g').log; \
	    build/tests/bench_$*/obj_dir/$(SIM_TOP) $(FAULT_RUN_ARGS) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	        echo "$*: $$args passed"; failed=1; \
	    elif ! grep -qE -- "$$pattern" $$log; then \
	        echo "$*: $$args failed without the line $$pattern"; failed=1; \
	    else \
	        echo "$*: $$args caught"; grep -m 1 -E -- "$$pattern" $$log | sed 's/^.*Assertion failed in [^:]*: /    /'; \
	    fi; \
	done < tests/cases/bench_$*.expect > $@; cat $@; test $$failed -eq 0

# worst setup paths by class at a stage, timed on the stage's own estimate, or
# on the extraction for the finished layout
.PHONY: path-classes-%

path-classes-%:
	@mkdir -p $(PNR_DIR)/reports
	CLASS_STAGE=$* CLASS_OUT=$(PNR_DIR)/reports/classes_$*.txt $(if $(filter 6_finish,$*),CLASS_SPEF=$(abspath $(FINAL_SPEF))) \
	    $(corr_run) scripts/path_classes.tcl > $(PNR_DIR)/logs/classes_$*.log 2>&1 || { tail -5 $(PNR_DIR)/logs/classes_$*.log; exit 1; }
	sed -n '1,/^$$/d; 1,/^$$/p' $(PNR_DIR)/reports/classes_$*.txt

# The technology setup against the kit's don't-use list: it fails while the
# setup leaves usable a cell that the kit's list bars, other than the scan
# flops, the clock gates and the kit's own fill cells, and prints those cells
# for each threshold and the cells of that class placed in each configuration.
# It reads the five finished layouts and starts no stage of the flow, so make
# signoff runs it after their sign-off runs.
KIT_BAR_LAYOUTS := e5acq=build/pnr/$(BLOCK)_final.def e5acq_eco1=build/eco1/pnr/$(BLOCK)_final.def \
    e5acq_1200=build/pnr_1200/$(BLOCK)_final.def e5acq_lp=build/pnr_lp/$(BLOCK)_final.def \
    e5acq_l3=build/pnr_l3/$(BLOCK)_final.def
check_kit_bar = python3 scripts/kit_bar_cells.py

.PHONY: check-kit-bar test-check-kit-bar

check-kit-bar: $(TECH)
	$(check_kit_bar) --setup $(TECH) $(KIT_BAR_LAYOUTS)

# the setup with the kit's bar must pass; the same less one delay cell must
# fail and name that cell; and the setup with the kit's bar must fail on the
# global placement, whose synthesized netlist holds cells that the kit bars
test-check-kit-bar: $(TECH)
	test -s $(PNR_DIR)/2_1_global.def
	@mkdir -p build/tests
	SETUP_IN=$(TECH) SETUP_OUT=build/tests/kit_bar_full.tcl tclsh tests/cases/kit_bar_setup.tcl
	SETUP_IN=$(TECH) SETUP_OUT=build/tests/kit_bar_less_one.tcl DROP=HB1xp67_ASAP7_75t_SL tclsh tests/cases/kit_bar_setup.tcl
	$(check_kit_bar) --setup build/tests/kit_bar_full.tcl > build/tests/kit_bar_full.log 2>&1 || { cat build/tests/kit_bar_full.log; false; }
	grep -E '^PASS  kit_bar' build/tests/kit_bar_full.log
	! $(check_kit_bar) --setup build/tests/kit_bar_less_one.tcl > build/tests/kit_bar_less_one.log 2>&1
	grep -E '^SLVT  1 let back in: HB1xp67$$' build/tests/kit_bar_less_one.log
	grep -E '^FAIL  kit_bar  cell types usable that the kit.s list bars: 1$$' build/tests/kit_bar_less_one.log
	! $(check_kit_bar) --setup build/tests/kit_bar_full.tcl e5acq=$(PNR_DIR)/2_1_global.def > build/tests/kit_bar_placed.log 2>&1
	grep -E '^FAIL  kit_bar  cell types usable that the kit.s list bars: 0; placed: e5acq [1-9][0-9]* ' build/tests/kit_bar_placed.log
