# Release 1.4: the three-lane derivative at 1.0 GHz, in an outline of its own.
# Its RTL is the low-power configuration's with LANES set to 3, and it is laid
# out by the block's own targets with GRADE=l3.
ifndef LP_NAME
$(error l3.mk builds on lp.mk, which the Makefile must include first)
endif
L3_NAME := l3
L3_DIR := build/$(L3_NAME)
L3_SRC := $(L3_DIR)/src
L3_PATCHES := $(LP_PATCHES) eco/l3_rtl.patch
L3_RTL := $(addprefix $(L3_SRC)/,$(RTL_FILES))
L3_MAKE = $(MAKE) --no-print-directory GRADE=$(L3_NAME)

# The clock and ECO scripts are the low-power configuration's. The views are
# written with the inputs of a gate that carry one signal timed one at a time
# (record "Speed grade at 1.2 GHz", the pk_ready view difference).
ifeq ($(GRADE),$(L3_NAME))
FLOW_FILES += flow/$(BLOCK)_$(LP_NAME)/clock.tcl flow/$(BLOCK)_$(LP_NAME)/eco.tcl tools/hooks/l3/timing_view.tcl
pnr_run = FLOW_HOOKS=tools/hooks/l3 $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)
export CLOCK_MACRO_EARLY := 100
endif

.PHONY: test-l3-refused-probe test-l3-cur-gate-check l3-sources l3-bench l3-xcheck l3-handoff l3-checks ci-l3-front ci-l3-flow

build/stamps/$(L3_NAME)_src.sha: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(L3_PATCHES),)

$(L3_SRC)/applied: build/stamps/$(L3_NAME)_src.sha
	rm -rf $(L3_SRC) && mkdir -p $(L3_SRC)
	cp -r rtl tb $(L3_SRC)/
	for patch in $(L3_PATCHES); do patch -s -d $(L3_SRC) -p1 --fuzz=0 < $$patch || exit 1; done
	grep -q 'LANES = 3;' $(L3_SRC)/rtl/acq_pkg.sv
	cp $< $@

$(L3_RTL): $(L3_SRC)/applied ;

l3-sources: $(L3_SRC)/applied

# the testbench and the four-state run on the patched copy
L3_SIM = BENCH_DIR=$(L3_DIR)/bench XCHECK_DIR=$(L3_DIR)/xcheck SIM_RTL="$(L3_RTL)" \
    SIM_BENCH="$(patsubst $(ECO_SRC)/%,$(L3_SRC)/%,$(ECO_BENCH_FILES))" SIM_CHECKS="$(patsubst tb/%,$(L3_SRC)/tb/%,$(LP_CHECKS))"

l3-bench: $(L3_SRC)/applied
	$(MAKE) --no-print-directory bench $(L3_SIM)

l3-xcheck: $(L3_SRC)/applied
	$(MAKE) --no-print-directory xcheck $(L3_SIM)

# the current bank gate's check on the three-lane copy, with the same faults
test-l3-cur-gate-check: l3-sources
	$(MAKE) --no-print-directory test-cur-gate-check CUR_GATE_SRC=$(L3_SRC) CUR_GATE_DIR=build/tests/cur_gate_l3

# The refused run fails at three lanes because its weak passes put a signal
# on one of its own strong bins. With the weak bins two beats on, in a copy of
# the testbench, the run must pass on the same RTL.
L3_PROBE := build/tests/l3_weak_bins

test-l3-refused-probe: l3-sources
	rm -rf $(L3_PROBE) && mkdir -p $(L3_PROBE)
	sed -f tests/cases/l3_weak_bins.sed $(L3_SRC)/tb/e5acq_tb.sv > $(L3_PROBE)/e5acq_tb.sv
	! cmp -s $(L3_SRC)/tb/e5acq_tb.sv $(L3_PROBE)/e5acq_tb.sv
	$(MAKE) --no-print-directory BENCH_DIR=$(L3_PROBE)/bench SIM_RTL="$(L3_RTL)" \
	    SIM_BENCH="$(patsubst $(L3_SRC)/tb/e5acq_tb.sv,$(L3_PROBE)/e5acq_tb.sv,$(patsubst $(ECO_SRC)/%,$(L3_SRC)/%,$(ECO_BENCH_FILES)))" \
	    SIM_CHECKS="$(patsubst tb/%,$(L3_SRC)/tb/%,$(LP_CHECKS))" $(L3_PROBE)/bench/obj_dir/$(SIM_TOP)
	$(L3_PROBE)/bench/obj_dir/$(SIM_TOP) +test=refused +seed=5 +pclk_phase=1.29 +period_ns=$(SIM_PERIOD) > $(L3_PROBE)/refused.log 2>&1 < /dev/null || true
	test "$$(grep -v '^- ' $(L3_PROBE)/refused.log | tail -n 1)" = "BENCH PASS"
	! grep -qE 'BENCH FAIL|%Error' $(L3_PROBE)/refused.log
	@echo "refused passes at three lanes with the weak bins off the strong ones"

l3-handoff: l3-sources
	$(L3_MAKE) handoff layout-picture

l3-checks:
	status=0; \
	$(L3_MAKE) check-floorplan own-checks check-abstract compare-views check-rc check-margins check-register-hold || status=1; \
	$(MAKE) --no-print-directory l3-xcheck || status=1; \
	exit $$status

# continuous integration: the front checks of the patched RTL, and the flow
# through global placement with the early constraint check
ci-l3-front: l3-sources
	$(SIGNOFF) run signoff/$(BLOCK)_$(L3_NAME).toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff_l3_front

ci-l3-flow: l3-sources
	$(L3_MAKE) ci-flow ci-early
