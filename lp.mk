# Release 1.3: the low-power configuration at 1.0 GHz, laid out afresh from
# release 1.1's RTL with one patch of its own, by the block's own targets with
# GRADE=lp.
LP_NAME := lp
LP_DIR := build/$(LP_NAME)
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(ECO_PATCHES) eco/lp_rtl.patch
LP_RTL := $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_MAKE = $(MAKE) --no-print-directory GRADE=$(LP_NAME)

# The outline and pin scripts come from the 1.2 GHz grade's folder. The
# macros are clocked early on purpose (flow/e5acq_lp/clock.tcl), and the clock
# check bounds how early: their read data leaves 196 ps after their clock at
# the earliest, so 100 ps keeps over 60 ps for the hold of the registers that
# take it.
ifeq ($(GRADE),$(LP_NAME))
FLOW_FILES += flow/$(BLOCK)_$(GRADE_NAME)/floorplan.tcl flow/$(BLOCK)_$(GRADE_NAME)/pins.tcl
export CLOCK_MACRO_EARLY := 100
endif

.PHONY: lp-sources lp-bench lp-xcheck lp-handoff lp-checks lp-compare-abstract ci-lp-front ci-lp-flow test-check-clock-macros

build/stamps/$(LP_NAME)_src.sha: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(LP_PATCHES),)

$(LP_SRC)/applied: build/stamps/$(LP_NAME)_src.sha
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -s -d $(LP_SRC) -p1 --fuzz=0 < $$patch || exit 1; done
	cp $< $@

$(LP_RTL): $(LP_SRC)/applied ;

lp-sources: $(LP_SRC)/applied

# the testbench and the four-state run on the patched copy, with the check of
# the current bank gate, which only this RTL has
LP_CHECKS := $(SIM_CHECKS) tb/cur_gate_check.sv
LP_BENCH_FILES := $(patsubst $(ECO_SRC)/%,$(LP_SRC)/%,$(ECO_BENCH_FILES))
LP_SIM = BENCH_DIR=$(LP_DIR)/bench XCHECK_DIR=$(LP_DIR)/xcheck SIM_RTL="$(LP_RTL)" \
    SIM_BENCH="$(LP_BENCH_FILES)" SIM_CHECKS="$(patsubst tb/%,$(LP_SRC)/tb/%,$(LP_CHECKS))"

lp-bench: $(LP_SRC)/applied
	$(MAKE) --no-print-directory bench $(LP_SIM)

lp-xcheck: $(LP_SRC)/applied
	$(MAKE) --no-print-directory xcheck $(LP_SIM)

# The gate check must fail on the patched copy with lane 2's read enable held
# high, which the testbench cannot see, and with every lane's gate enable
# missing the read enable. Each line of tests/cases/CASE.expect names a run and
# a line that the run must print.
CUR_GATE_CASES := cur_read_stuck cur_gate_no_read
CUR_GATE_SRC ?= $(LP_SRC)
CUR_GATE_DIR ?= build/tests/cur_gate

.PHONY: test-cur-gate-check

test-cur-gate-check: $(CUR_GATE_CASES:%=$(CUR_GATE_DIR)/%/result.txt)

$(CUR_GATE_CASES:%=$(CUR_GATE_DIR)/%/result.txt): $(CUR_GATE_DIR)/%/result.txt: $(CUR_GATE_SRC)/applied tests/cases/%.patch tests/cases/%.expect FORCE
	rm -rf $(CUR_GATE_DIR)/$* && mkdir -p $(CUR_GATE_DIR)/$*
	cp -r $(CUR_GATE_SRC) $(CUR_GATE_DIR)/$*/src
	patch -s -d $(CUR_GATE_DIR)/$*/src -p1 --fuzz=0 < tests/cases/$*.patch
	$(MAKE) --no-print-directory BENCH_DIR=$(CUR_GATE_DIR)/$*/bench \
	    SIM_RTL="$(addprefix $(CUR_GATE_DIR)/$*/src/,$(RTL_FILES))" \
	    SIM_BENCH="$(patsubst $(LP_SRC)/%,$(CUR_GATE_DIR)/$*/src/%,$(LP_BENCH_FILES))" \
	    SIM_CHECKS="$(patsubst tb/%,$(CUR_GATE_DIR)/$*/src/tb/%,$(LP_CHECKS))" $(CUR_GATE_DIR)/$*/bench/obj_dir/$(SIM_TOP)
	@failed=0; while IFS= read -r entry; do \
	    args=$${entry%% :: *}; pattern=$${entry#* :: }; \
	    log=$(CUR_GATE_DIR)/$*/$$(echo "$$args" | sed 's/^+//; s/ +/,/g').log; \
	    test -s $$log || $(CUR_GATE_DIR)/$*/bench/obj_dir/$(SIM_TOP) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	        echo "$*: $$args passed"; failed=1; \
	    elif ! grep -qE -- "$$pattern" $$log; then \
	        echo "$*: $$args failed without the line $$pattern"; failed=1; \
	    else \
	        echo "$*: $$args caught"; grep -m 1 -E -- "$$pattern" $$log | sed 's/^/    /'; \
	    fi; \
	done < tests/cases/$*.expect > $@; cat $@; test $$failed -eq 0

lp-handoff: lp-sources
	$(LP_MAKE) handoff layout-picture

# the block's own checks on this database, the sign-off run's hold between
# registers against the 6 ps kept for a flat top, the four-state run of its
# RTL, and the abstract against the committed 1.0 abstract
lp-checks:
	status=0; \
	$(LP_MAKE) check-floorplan own-checks check-abstract compare-views check-rc check-margins check-register-hold lp-compare-abstract || status=1; \
	$(MAKE) --no-print-directory lp-xcheck || status=1; \
	exit $$status

lp-compare-abstract: $(HANDOFF)/$(BLOCK).lef
	cmp $(HANDOFF)/$(BLOCK).lef views/$(BLOCK).lef && echo "abstract: equal to the 1.0 abstract"

# continuous integration: the front checks of the patched RTL, and the flow
# through global placement with the early constraint check
ci-lp-front: lp-sources
	$(SIGNOFF) run signoff/$(BLOCK)_$(LP_NAME).toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff_lp_front

ci-lp-flow: lp-sources
	$(LP_MAKE) ci-flow ci-early

# a macro clocked after the latest register at FF, and one clocked at 10 ps,
# more than the bound before the register mean, must each fail the clock check
test-check-clock-macros: $(CLOCK_REPORT)
	@mkdir -p build/tests
	for case in late_macro_clock early_macro_clock; do \
	    sed -f tests/cases/$$case.sed $(CLOCK_REPORT) > build/tests/$$case.txt || exit 1; \
	    ! cmp -s $(CLOCK_REPORT) build/tests/$$case.txt || exit 1; \
	    ! CLOCK_REPORT=build/tests/$$case.txt $(check_clock) > build/tests/$$case.log 2>&1 || exit 1; \
	    grep -E '^FAIL  macro_early +clk FF' build/tests/$$case.log || exit 1; \
	done

# Hold at FF of the finished layout as the flow reads it, against the sign-off
# run's, on the 1,000 worst hold ends of sign-off. The ECO stage's final hold
# margin must cover the largest amount by which the flow reads more.
HOLD_CORRELATION_DIR := build/hold_correlation$(VARIANT)
HOLD_CORRELATION_RUN ?= build/signoff/$(SIGNOFF_CONFIG)
HOLD_CORRELATION_SIGNOFF ?= $(HOLD_CORRELATION_RUN)/timing/func/FF/sta.tsv
hold_correlation = $(PYTHON) scripts/hold_correlation.py --flow $(1) --signoff $(2) --ends 1000

.PHONY: hold-correlation test-hold-correlation

$(HOLD_CORRELATION_DIR)/flow.tsv: $(PNR_DIR)/6_finish.odb scripts/hold_slacks.tcl
	@mkdir -p $(@D)
	HOLD_SLACKS=$(abspath $@).new $(pnr_run) scripts/hold_slacks.tcl > $(HOLD_CORRELATION_DIR)/flow.log 2>&1 \
	    || { tail -20 $(HOLD_CORRELATION_DIR)/flow.log; exit 1; }
	mv $@.new $@

# the sign-off run must have timed the finished layout as it stands
hold-correlation: $(HOLD_CORRELATION_DIR)/flow.tsv
	$(PYTHON) scripts/register_hold.py --run $(HOLD_CORRELATION_RUN) --layout $(REGISTER_HOLD_LAYOUT) --layout-only
	$(call hold_correlation,$<,$(HOLD_CORRELATION_SIGNOFF)) | tee $(HOLD_CORRELATION_DIR)/correlation.txt

# a cut flow file and a sign-off report without hold lines must stop the script
test-hold-correlation: $(HOLD_CORRELATION_DIR)/flow.tsv
	@mkdir -p $(HOLD_CORRELATION_DIR)/tests
	sed -f tests/cases/hold_correlation_cut.sed $< > $(HOLD_CORRELATION_DIR)/tests/cut.tsv
	! $(call hold_correlation,$(HOLD_CORRELATION_DIR)/tests/cut.tsv,$(HOLD_CORRELATION_SIGNOFF)) > $(HOLD_CORRELATION_DIR)/tests/cut.log
	grep -E '^ERROR: .*cut.tsv line 10: 1 fields, expected 2$$' $(HOLD_CORRELATION_DIR)/tests/cut.log
	grep -v -P '^slack\tmin\t(output )?hold' $(HOLD_CORRELATION_SIGNOFF) > $(HOLD_CORRELATION_DIR)/tests/no_hold.tsv
	! $(call hold_correlation,$<,$(HOLD_CORRELATION_DIR)/tests/no_hold.tsv) > $(HOLD_CORRELATION_DIR)/tests/no_hold.log
	grep -E '^ERROR: .*no_hold.tsv holds no hold ends$$' $(HOLD_CORRELATION_DIR)/tests/no_hold.log
	@echo "hold correlation: 2 bad inputs stopped with their own lines"

# Liberty arcs of this configuration's views against release 1.1's committed
# views. A difference is reported, not failed; a view that cannot be read
# stops the target.
LP_LIB_COMPARE := $(LP_DIR)/lib_compare

.PHONY: lp-lib-compare

lp-lib-compare:
	@mkdir -p $(LP_LIB_COMPARE)
	@for corner in $(VIEW_CORNERS); do \
	    $(lib_compare) views/$(ECO)/$(BLOCK)_$$corner.lib views/$(BLOCK)_$(LP_NAME)/$(BLOCK)_$$corner.lib > $(LP_LIB_COMPARE)/$$corner.txt; \
	    test $$? -le 1 || exit 1; \
	    echo "$$corner  $$(grep '^arcs:' $(LP_LIB_COMPARE)/$$corner.txt)"; \
	    $(PYTHON) scripts/view_arc_summary.py $(LP_LIB_COMPARE)/$$corner.txt > $(LP_LIB_COMPARE)/$$corner.summary.txt || exit 1; \
	done
