# Release 1.2: the 1.2 GHz speed grade, laid out afresh from release 1.1's RTL
# by the block's own targets with GRADE set.
GRADE_NAME := 1200
GRADE_SDC := constraints/$(BLOCK)_$(GRADE_NAME)_func.sdc
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=$(GRADE_NAME)

.PHONY: test-check-floorplan-core grade-handoff grade-checks grade-compare-abstract check-grade-sdc test-check-grade-sdc ci-grade-front ci-grade-flow ci-grade-early

grade-handoff: eco-sources
	$(GRADE_MAKE) handoff layout-picture

# the block's own checks on the grade's database, the four-state run of the
# shared RTL, and the abstract against the committed 1.0 abstract
grade-checks:
	status=0; \
	$(GRADE_MAKE) check-floorplan own-checks check-abstract compare-views check-rc check-margins grade-compare-abstract || status=1; \
	$(MAKE) --no-print-directory eco-xcheck || status=1; \
	exit $$status

grade-compare-abstract: $(HANDOFF)/$(BLOCK).lef $(HANDOFF)/$(BLOCK)_func.sdc
	cmp $(HANDOFF)/$(BLOCK).lef views/$(BLOCK).lef && echo "abstract: equal to the 1.0 abstract"
	cmp $(HANDOFF)/$(BLOCK)_func.sdc $(GRADE_SDC) && echo "constraints: the grade's own"

# the grade's functional constraints differ from the block's only in the period
check-grade-sdc:
	tclsh scripts/check_grade_sdc.tcl constraints/$(BLOCK)_func.sdc $(GRADE_SDC) 1000 833

# the clk setup uncertainty lowered to 25 ps must fail the check
test-check-grade-sdc:
	@mkdir -p build/tests
	sed -f tests/cases/grade_sdc_uncertainty.sed $(GRADE_SDC) > build/tests/grade_sdc_uncertainty.sdc
	! cmp -s $(GRADE_SDC) build/tests/grade_sdc_uncertainty.sdc
	! tclsh scripts/check_grade_sdc.tcl constraints/$(BLOCK)_func.sdc build/tests/grade_sdc_uncertainty.sdc 1000 833 \
	    > build/tests/grade_sdc_uncertainty.log 2>&1
	grep '^FAIL  line 4 differs beyond the period' build/tests/grade_sdc_uncertainty.log

# continuous integration of the grade: its lock and design checks, and its flow
# through global placement with the early constraint check
ci-grade-front: eco-sources
	$(SIGNOFF) run signoff/$(BLOCK)_$(GRADE_NAME).toml --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff_grade_front

ci-grade-flow: eco-sources
	$(GRADE_MAKE) ci-flow ci-early

# the grade's floorplan check on a core one row short must fail
test-check-floorplan-core: $(PNR_DIR)/2_1_global.def
	@mkdir -p build/tests
	sed -f tests/cases/core_row_missing.sed $(PNR_DIR)/2_1_global.def > build/tests/core_row_missing.def
	! cmp -s $(PNR_DIR)/2_1_global.def build/tests/core_row_missing.def
	! CHECK_DEF=$(abspath build/tests/core_row_missing.def) CHECK_STAGE=global FLOW_SETTINGS=$(BLOCK)_$(GRADE_NAME) \
	    $(check_floorplan) > build/tests/core_row_missing.log 2>&1
	grep '^FAIL  core' build/tests/core_row_missing.log

# the grade's testbench outside the sign-off command, on release 1.1's patched
# copy at the grade's clock
grade_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("design_$(GRADE_NAME).json")); print($(1))')
GRADE_PERIOD := $(call grade_field,d["clocks"][0]["period_ns"])
GRADE_TIMESCALE := $(call grade_field,d["bench"]["timescale"])
GRADE_BENCH_DIR := build/bench_$(GRADE_NAME)
GRADE_SIM_BENCH = SIM_BENCH="$(ECO_BENCH_FILES)" SIM_CHECKS="$(patsubst tb/%,$(ECO_SRC)/tb/%,$(SIM_CHECKS))" \
    SIM_PERIOD=$(GRADE_PERIOD) SIM_TIMESCALE=$(GRADE_TIMESCALE)
GRADE_SIM = $(GRADE_SIM_BENCH) BENCH_DIR=$(GRADE_BENCH_DIR) SIM_RTL="$(ECO_RTL)"

.PHONY: grade-bench crossing-matrix grade-test-bench-faults

grade-bench: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory bench $(GRADE_SIM)

# the four runs that cross the clock domains, at clk periods around the two
# grades and at three pclk phases each: the run's own, and the two that put the
# first pclk edge 20 ps after and 20 ps before a clk edge
CROSSING_RUNS := core_reset apb_reset refused reset_sweep
CROSSING_PERIODS := 0.833 0.9 1.0 1.07
CROSSING_DIR := build/crossing
CROSSING_JOBS ?= $(THREADS)

# At 0.8334 ns and phase 0.4171 the first pclk edge falls on a clk edge and each
# later one moves 0.8 ps earlier against clk. The take of pclk edge 0 lies on the
# early side of the window, those of edges 1 to 62 on the late side, and those of
# edges 980 to 1041 on the early side again.
CROSSING_POINTS := 0.8334:0.4171
crossing_list = $(PYTHON) scripts/crossing_runs.py --design design_$(GRADE_NAME).json --runs $(CROSSING_RUNS) \
    --periods $(CROSSING_PERIODS) --points $(CROSSING_POINTS)

crossing-matrix: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $(GRADE_BENCH_DIR)/obj_dir/$(SIM_TOP) $(GRADE_SIM)
	@rm -rf $(CROSSING_DIR) && mkdir -p $(CROSSING_DIR)
	$(crossing_list) > $(CROSSING_DIR)/runs.txt
	@sed 's/^+//; s/ +/,/g' $(CROSSING_DIR)/runs.txt | paste -d ' ' - $(CROSSING_DIR)/runs.txt \
	    | xargs -P $(CROSSING_JOBS) -L 1 sh -c 'start=$$(date +%s.%N); \
	        name=$$0; $(GRADE_BENCH_DIR)/obj_dir/$(SIM_TOP) "$$@" > $(CROSSING_DIR)/$$name.log 2>&1 < /dev/null; \
	        echo "$$(date +%s.%N) - $$start" | bc > $(CROSSING_DIR)/$$name.seconds'
	@failed=0; while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log=$(CROSSING_DIR)/$$name.log; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then result=pass; \
	    else result="FAIL: $$(grep -m 1 -E 'Assertion failed|BENCH FAIL|%Error' $$log | sed 's/^.*Assertion failed in [^:]*: //')"; \
	        failed=$$((failed + 1)); fi; \
	    printf '%-60s %7.2f s  %s\n' "$$args" "$$(cat $(CROSSING_DIR)/$$name.seconds)" "$$result"; \
	done < $(CROSSING_DIR)/runs.txt > $(CROSSING_DIR)/matrix.txt; \
	cat $(CROSSING_DIR)/matrix.txt; \
	echo "$$(grep -c ' pass$$' $(CROSSING_DIR)/matrix.txt) of $$(wc -l < $(CROSSING_DIR)/matrix.txt) runs passed"; \
	test $$failed -eq 0 && test -s $(CROSSING_DIR)/matrix.txt

# Faults planted in the patched copy at the grade's clock. Each line of
# tests/cases/grade_bench_NAME.expect names a run and a line that it must print,
# and the run must fail. A line that names its own period runs at that period.
GRADE_FAULTS := $(patsubst tests/cases/grade_bench_%.expect,%,$(wildcard tests/cases/grade_bench_*.expect))
GRADE_FAULT_DIR := build/tests/grade

grade-test-bench-faults: $(GRADE_FAULTS:%=$(GRADE_FAULT_DIR)/%/result.txt)

$(GRADE_FAULTS:%=$(GRADE_FAULT_DIR)/%/result.txt): $(GRADE_FAULT_DIR)/%/result.txt: $(ECO_SRC)/applied FORCE
	rm -rf $(GRADE_FAULT_DIR)/$* && mkdir -p $(GRADE_FAULT_DIR)/$*
	cp -r $(ECO_SRC)/rtl $(GRADE_FAULT_DIR)/$*/rtl
	patch -s -d $(GRADE_FAULT_DIR)/$* -p1 --fuzz=0 < tests/cases/grade_bench_$*.patch
	$(MAKE) --no-print-directory $(GRADE_SIM_BENCH) BENCH_DIR=$(GRADE_FAULT_DIR)/$* \
	    SIM_RTL="$(addprefix $(GRADE_FAULT_DIR)/$*/,$(RTL_FILES))" $(GRADE_FAULT_DIR)/$*/obj_dir/$(SIM_TOP)
	@failed=0; while IFS= read -r entry; do \
	    args=$${entry%% :: *}; pattern=$${entry#* :: }; \
	    log=$(GRADE_FAULT_DIR)/$*/$$(echo "$$args" | sed 's/^+//; s/ +/,/g').log; \
	    period=+period_ns=$(GRADE_PERIOD); case "$$args" in *+period_ns=*) period= ;; esac; \
	    $(GRADE_FAULT_DIR)/$*/obj_dir/$(SIM_TOP) $(FAULT_RUN_ARGS) $$args $$period > $$log 2>&1 < /dev/null; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	        echo "$*: $$args passed"; failed=1; \
	    elif ! grep -qE -- "$$pattern" $$log; then \
	        echo "$*: $$args failed without the line $$pattern"; failed=1; \
	    else \
	        echo "$*: $$args caught"; grep -m 1 -E -- "$$pattern" $$log | sed 's/^.*Assertion failed in [^:]*: /    /'; \
	    fi; \
	done < tests/cases/grade_bench_$*.expect > $@; cat $@; test $$failed -eq 0

# Every planted fault of the grade on every cell of the crossing matrix, next to
# the ECO-patched RTL itself and the rule-keeping copies that see the request or
# the resets 49 ps late. A copy that acts only at some edges prints FAULT ACTED
# where it departs from the rules, so that a pass tells whether it acted. A
# fault's pass with the outputs of a rule-keeping copy is one that the rules
# allow in that cell.
MATRIX_FAULTS := $(patsubst tests/cases/grade_bench_%.patch,%,$(wildcard tests/cases/grade_bench_*.patch))
MATRIX_LEGAL := $(patsubst tests/cases/grade_%.patch,%,$(wildcard tests/cases/grade_legal_*.patch))
MATRIX_COPIES := $(MATRIX_LEGAL) $(MATRIX_FAULTS)
MATRIX_MARKED := $(patsubst tests/cases/grade_bench_%.patch,%,$(shell grep -l 'FAULT ACTED' tests/cases/grade_bench_*.patch))
MATRIX_DIR := build/tests/grade_fault_matrix
MATRIX_TIMEOUT := 600

.PHONY: grade-fault-matrix

grade-fault-matrix: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $(GRADE_BENCH_DIR)/obj_dir/$(SIM_TOP) $(GRADE_SIM)
	$(MAKE) --no-print-directory -j $(CROSSING_JOBS) $(MATRIX_COPIES:%=$(MATRIX_DIR)/%/built)
	rm -rf $(MATRIX_DIR)/none $(MATRIX_DIR)/*/*.log $(MATRIX_DIR)/*/*.status && mkdir -p $(MATRIX_DIR)/none
	$(crossing_list) > $(MATRIX_DIR)/runs.txt
	@for fault in none $(MATRIX_COPIES); do \
	    binary=$(MATRIX_DIR)/$$fault/obj_dir/$(SIM_TOP); test $$fault = none && binary=$(GRADE_BENCH_DIR)/obj_dir/$(SIM_TOP); \
	    sed "s|^|$$fault $$binary |" $(MATRIX_DIR)/runs.txt; \
	done | xargs -P $(CROSSING_JOBS) -L 1 sh -c 'fault=$$0; binary=$$1; shift; \
	    log=$(MATRIX_DIR)/$$fault/$$(echo "$$*" | sed "s/^+//; s/ +/,/g").log; \
	    timeout $(MATRIX_TIMEOUT) $$binary $(FAULT_RUN_ARGS) "$$@" +port_digest > $$log 2>&1 < /dev/null; \
	    echo $$? > $${log%.log}.status'
	$(PYTHON) scripts/crossing_runs.py table $(MATRIX_DIR) --list $(MATRIX_DIR)/runs.txt \
	    --faults $(MATRIX_FAULTS) --marked $(MATRIX_MARKED) --legal $(MATRIX_LEGAL) > $(MATRIX_DIR)/table.txt; \
	status=$$?; cat $(MATRIX_DIR)/table.txt; exit $$status

# A copy is made again when its patch or the patched sources change. The copies
# are built side by side with one thread each, because most of a build is spent
# on one large C++ file.
$(MATRIX_FAULTS:%=$(MATRIX_DIR)/%/applied): $(MATRIX_DIR)/%/applied: tests/cases/grade_bench_%.patch $(ECO_SRC)/applied
	rm -rf $(MATRIX_DIR)/$* && mkdir -p $(MATRIX_DIR)/$*
	cp -r $(ECO_SRC)/rtl $(MATRIX_DIR)/$*/rtl
	patch -s -d $(MATRIX_DIR)/$* -p1 --fuzz=0 < $<
	touch $@

$(MATRIX_LEGAL:%=$(MATRIX_DIR)/%/applied): $(MATRIX_DIR)/%/applied: tests/cases/grade_%.patch $(ECO_SRC)/applied
	rm -rf $(MATRIX_DIR)/$* && mkdir -p $(MATRIX_DIR)/$*
	cp -r $(ECO_SRC)/rtl $(MATRIX_DIR)/$*/rtl
	patch -s -d $(MATRIX_DIR)/$* -p1 --fuzz=0 < $<
	touch $@

$(MATRIX_COPIES:%=$(MATRIX_DIR)/%/built): $(MATRIX_DIR)/%/built: $(MATRIX_DIR)/%/applied
	$(MAKE) --no-print-directory $(GRADE_SIM_BENCH) SIM_THREADS=1 BENCH_DIR=$(MATRIX_DIR)/$* \
	    SIM_RTL="$(addprefix $(MATRIX_DIR)/$*/,$(RTL_FILES))" $(MATRIX_DIR)/$*/obj_dir/$(SIM_TOP)
	touch $@

# The edges that the testbench plans at clk 1.0 ns, compared with those of the
# testbench before it derived them from the clock edges (release 1.2). The
# PLAN lines are patched into the earlier testbench, for releases 1.0 and 1.1.
# A reset's accepted range may narrow to one edge only where the new run's
# WINDOW line puts the change exactly 50.0 ps from a clk edge, which release
# 1.2 still took as the window, so the comparison also reads the new log.
PLAN_BASE := ab201a3
PLAN_DIR := build/plan_compare
PLAN_BENCH_FILES = models/fakeregfile_128x64.sv $(addprefix $(PLAN_DIR)/$(1)/tb/,acq_test_codes_pkg.sv acq_model_pkg.sv e5acq_tb.sv)
plan_sim = BENCH_DIR=$(PLAN_DIR)/$(1)/bench SIM_RTL="$(addprefix $(PLAN_DIR)/$(1)/,$(RTL_FILES))" \
    SIM_BENCH="$(call PLAN_BENCH_FILES,$(1))" SIM_CHECKS="$(PLAN_DIR)/$(1)/tb/apb_hold_check.sv"

.PHONY: bench-plan-compare

bench-plan-compare: $(ECO_SRC)/applied
	rm -rf $(PLAN_DIR) && mkdir -p $(PLAN_DIR)/old10 $(PLAN_DIR)/old11
	git archive $(PLAN_BASE) rtl tb eco | tar -x -C $(PLAN_DIR)/old10
	git archive $(PLAN_BASE) rtl tb eco | tar -x -C $(PLAN_DIR)/old11
	for patch in $(ECO_PATCHES); do patch -s -d $(PLAN_DIR)/old11 -p1 --fuzz=0 < $(PLAN_DIR)/old11/$$patch || exit 1; done
	for release in old10 old11; do patch -s -d $(PLAN_DIR)/$$release -p1 --fuzz=0 < tests/cases/old_bench_plan.patch || exit 1; done
	$(MAKE) --no-print-directory $(call plan_sim,old10) $(PLAN_DIR)/old10/bench/obj_dir/$(SIM_TOP)
	$(MAKE) --no-print-directory $(call plan_sim,old11) $(PLAN_DIR)/old11/bench/obj_dir/$(SIM_TOP)
	$(MAKE) --no-print-directory $(BENCH_BIN)
	$(MAKE) --no-print-directory $(ECO_SIM) $(ECO_DIR)/bench/obj_dir/$(SIM_TOP)
	$(PYTHON) scripts/crossing_runs.py --design design.json --runs $(CROSSING_RUNS) --periods 1.0 > $(PLAN_DIR)/runs.txt
	@status=0; for release in 10 11; do \
	    new=$(BENCH_DIR); test $$release = 11 && new=$(ECO_DIR)/bench; \
	    while read -r args; do \
	        name=$$release.$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	        $(PLAN_DIR)/old$$release/bench/obj_dir/$(SIM_TOP) $$args > $(PLAN_DIR)/old.$$name.log 2>&1 < /dev/null; \
	        $$new/obj_dir/$(SIM_TOP) $$args > $(PLAN_DIR)/new.$$name.log 2>&1 < /dev/null; \
	        grep '^PLAN' $(PLAN_DIR)/old.$$name.log > $(PLAN_DIR)/old.$$name.plan; \
	        grep '^PLAN' $(PLAN_DIR)/new.$$name.log > $(PLAN_DIR)/new.$$name.plan; \
	        result=$$($(PYTHON) scripts/plan_compare.py $(PLAN_DIR)/old.$$name.plan $(PLAN_DIR)/new.$$name.plan \
	            $(PLAN_DIR)/new.$$name.log 2>&1) \
	            || result="DIFFERENT $$result"; \
	        printf '%s  %-58s %5d PLAN lines  %s  old %s, new %s\n' "$${release%?}.$${release#?}" "$$args" \
	            $$(wc -l < $(PLAN_DIR)/new.$$name.plan) "$$result" \
	            "$$(grep -v '^- ' $(PLAN_DIR)/old.$$name.log | tail -n 1)" "$$(grep -v '^- ' $(PLAN_DIR)/new.$$name.log | tail -n 1)"; \
	    done < $(PLAN_DIR)/runs.txt; \
	done | tee $(PLAN_DIR)/compare.txt; \
	echo "$$(grep -c ' equal' $(PLAN_DIR)/compare.txt) of $$(wc -l < $(PLAN_DIR)/compare.txt) plans equal"; \
	! grep -q DIFFERENT $(PLAN_DIR)/compare.txt && test -s $(PLAN_DIR)/compare.txt

# A planned edge moved, an accepted range widened, and a range narrowed at a
# reset change 40 ps from the edge or with no WINDOW line must each fail the
# comparison. The narrowing at exactly 50.0 ps must pass.
PLAN_TEST_DIR := build/tests/plan_compare

.PHONY: test-plan-compare

test-plan-compare:
	@rm -rf $(PLAN_TEST_DIR) && mkdir -p $(PLAN_TEST_DIR)
	printf '%s\n' 'PLAN rst_n rise: edge 34061, release 34063 to 34064' 'PLAN release sweep 3: take 2710' > $(PLAN_TEST_DIR)/old.plan
	sed 's/34063 to 34064/34064 to 34064/' $(PLAN_TEST_DIR)/old.plan > $(PLAN_TEST_DIR)/narrowed.plan
	printf '%s\n' 'PLAN rst_n rise: edge 34061, release 34064 to 34064' \
	    'WINDOW rst_n rise: edge 34061, 50.000 ps from clk edge 34060' 'PLAN release sweep 3: take 2710' > $(PLAN_TEST_DIR)/narrowed.log
	$(PYTHON) scripts/plan_compare.py $(PLAN_TEST_DIR)/old.plan $(PLAN_TEST_DIR)/narrowed.plan $(PLAN_TEST_DIR)/narrowed.log \
	    | tee $(PLAN_TEST_DIR)/narrowed.result
	grep -qx 'equal, 1 reset ranges narrowed at exactly 50.0 ps' $(PLAN_TEST_DIR)/narrowed.result
	for fault in edge_moved range_widened; do \
	    sed -f tests/cases/plan_$$fault.sed $(PLAN_TEST_DIR)/old.plan > $(PLAN_TEST_DIR)/$$fault.plan; \
	    ! cmp -s $(PLAN_TEST_DIR)/old.plan $(PLAN_TEST_DIR)/$$fault.plan || exit 1; \
	    ! $(PYTHON) scripts/plan_compare.py $(PLAN_TEST_DIR)/old.plan $(PLAN_TEST_DIR)/$$fault.plan $(PLAN_TEST_DIR)/narrowed.log \
	        > $(PLAN_TEST_DIR)/$$fault.result 2>&1 || exit 1; \
	    grep '^DIFFERENT' $(PLAN_TEST_DIR)/$$fault.result || exit 1; \
	done
	for fault in window_40ps window_missing; do \
	    sed -f tests/cases/plan_$$fault.sed $(PLAN_TEST_DIR)/narrowed.log > $(PLAN_TEST_DIR)/$$fault.log; \
	    ! cmp -s $(PLAN_TEST_DIR)/narrowed.log $(PLAN_TEST_DIR)/$$fault.log || exit 1; \
	    ! $(PYTHON) scripts/plan_compare.py $(PLAN_TEST_DIR)/old.plan $(PLAN_TEST_DIR)/narrowed.plan $(PLAN_TEST_DIR)/$$fault.log \
	        > $(PLAN_TEST_DIR)/$$fault.result 2>&1 || exit 1; \
	    grep -A1 '^DIFFERENT' $(PLAN_TEST_DIR)/$$fault.result || exit 1; \
	done

# Copies that keep the interface rules but see the request, or both resets,
# 49 ps late, so that a clk edge up to 49 ps after the pclk edge or the reset
# change does not count. Every crossing run and the tail run must pass on them,
# at the matrix's periods and phases and at those of tests/cases/grade_legal_runs.txt.
GRADE_LEGAL := $(patsubst tests/cases/grade_legal_%.patch,%,$(wildcard tests/cases/grade_legal_*.patch))
GRADE_LEGAL_DIR := build/tests/grade_legal

.PHONY: grade-test-bench-legal

grade-test-bench-legal: $(GRADE_LEGAL:%=$(GRADE_LEGAL_DIR)/%/result.txt)

$(GRADE_LEGAL:%=$(GRADE_LEGAL_DIR)/%/result.txt): $(GRADE_LEGAL_DIR)/%/result.txt: $(ECO_SRC)/applied FORCE
	rm -rf $(GRADE_LEGAL_DIR)/$* && mkdir -p $(GRADE_LEGAL_DIR)/$*
	cp -r $(ECO_SRC)/rtl $(GRADE_LEGAL_DIR)/$*/rtl
	patch -s -d $(GRADE_LEGAL_DIR)/$* -p1 --fuzz=0 < tests/cases/grade_legal_$*.patch
	$(MAKE) --no-print-directory $(GRADE_SIM_BENCH) BENCH_DIR=$(GRADE_LEGAL_DIR)/$* \
	    SIM_RTL="$(addprefix $(GRADE_LEGAL_DIR)/$*/,$(RTL_FILES))" $(GRADE_LEGAL_DIR)/$*/obj_dir/$(SIM_TOP)
	{ $(PYTHON) scripts/crossing_runs.py --design design_$(GRADE_NAME).json --runs $(CROSSING_RUNS) tail \
	    --periods $(CROSSING_PERIODS) 0.95; cat tests/cases/grade_legal_runs.txt; } > $(GRADE_LEGAL_DIR)/$*/runs.txt
	@sed 's/^+//; s/ +/,/g' $(GRADE_LEGAL_DIR)/$*/runs.txt | paste -d ' ' - $(GRADE_LEGAL_DIR)/$*/runs.txt \
	    | xargs -P $(CROSSING_JOBS) -L 1 sh -c 'name=$$0; \
	        $(GRADE_LEGAL_DIR)/$*/obj_dir/$(SIM_TOP) $(FAULT_RUN_ARGS) "$$@" > $(GRADE_LEGAL_DIR)/$*/$$name.log 2>&1 < /dev/null'
	@failed=0; while read -r args; do \
	    log=$(GRADE_LEGAL_DIR)/$*/$$(echo "$$args" | sed 's/^+//; s/ +/,/g').log; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	        echo "$*: $$args passed"; \
	    else \
	        echo "$*: $$args FAILED: $$(grep -m 1 -E 'Assertion failed|BENCH FAIL|%Error' $$log | sed 's/^.*Assertion failed in [^:]*: //')"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < $(GRADE_LEGAL_DIR)/$*/runs.txt > $@; grep -c ' passed$$' $@ | sed 's/$$/ runs passed/'; grep FAILED $@; test $$failed -eq 0

# A copy of the ECO-patched RTL, with a planted fault or a rule-keeping change
# or neither (none), that prints every change of the functional outputs and of
# the request and its acknowledge. The run TRACE_RUN is made on each copy of
# TRACE_COPIES, and the first output change in which each copy departs from the
# first copy is printed. Used to trace a pass whose outputs differ.
TRACE_DIR := build/tests/grade_trace
TRACE_COPIES ?= legal_request_late request_window
TRACE_RUN ?= +test=reset_sweep +seed=11 +pclk_phase=0.905 +period_ns=1.07
trace_patch = $(if $(filter legal_%,$(1)),tests/cases/grade_$(1).patch,tests/cases/grade_bench_$(1).patch)
trace_outputs = grep '^PORTS' $(1) | sed 's/ request=.*//' | awk '{time = $$2; $$2 = ""; if ($$0 != last) print time, $$0; last = $$0}'

.PHONY: grade-trace-ports

grade-trace-ports: $(TRACE_COPIES:%=$(TRACE_DIR)/%/built)
	@name=$$(echo "$(TRACE_RUN)" | sed 's/^+//; s/ +/,/g'); first=$(firstword $(TRACE_COPIES)); \
	for copy in $(TRACE_COPIES); do \
	    timeout $(MATRIX_TIMEOUT) $(TRACE_DIR)/$$copy/obj_dir/$(SIM_TOP) $(FAULT_RUN_ARGS) $(TRACE_RUN) +port_digest \
	        > $(TRACE_DIR)/$$copy/$$name.log 2>&1 < /dev/null; \
	    echo "$$copy: $$(grep -v '^- ' $(TRACE_DIR)/$$copy/$$name.log | grep -v '^PORTS' | tail -n 1), $$(grep -c 'FAULT ACTED' $(TRACE_DIR)/$$copy/$$name.log) FAULT ACTED lines, $$(grep 'PORT DIGEST' $(TRACE_DIR)/$$copy/$$name.log)"; \
	done; \
	for copy in $(TRACE_COPIES); do $(call trace_outputs,$(TRACE_DIR)/$$copy/$$name.log) > $(TRACE_DIR)/$$copy/$$name.outputs; done; \
	for copy in $(wordlist 2,99,$(TRACE_COPIES)); do \
	    echo "first output change where $$copy departs from $$first:"; \
	    diff $(TRACE_DIR)/$$first/$$name.outputs $(TRACE_DIR)/$$copy/$$name.outputs | head -n 4; \
	done

# every planted and rule-keeping patch is a prerequisite, so that a changed one
# builds its copy again
$(TRACE_COPIES:%=$(TRACE_DIR)/%/built): $(TRACE_DIR)/%/built: $(ECO_SRC)/applied tests/cases/trace_ports.patch \
    $(wildcard tests/cases/grade_bench_*.patch tests/cases/grade_legal_*.patch)
	rm -rf $(TRACE_DIR)/$* && mkdir -p $(TRACE_DIR)/$*
	cp -r $(ECO_SRC)/rtl $(TRACE_DIR)/$*/rtl
	test $* = none || patch -s -d $(TRACE_DIR)/$* -p1 --fuzz=0 < $(call trace_patch,$*)
	patch -s -d $(TRACE_DIR)/$* -p1 --fuzz=0 < tests/cases/trace_ports.patch
	$(MAKE) --no-print-directory $(GRADE_SIM_BENCH) SIM_THREADS=1 BENCH_DIR=$(TRACE_DIR)/$* \
	    SIM_RTL="$(addprefix $(TRACE_DIR)/$*/,$(RTL_FILES))" $(TRACE_DIR)/$*/obj_dir/$(SIM_TOP)
	touch $@
