# Hold buffers of a finished configuration, by the paths they serve. These
# targets read the routed layout and its hand-off parasitics as they stand and
# never start a stage of the flow.
CONFIG ?= $(BLOCK)_$(ECO)
HOLD_THREADS ?= 3
HOLD_MODES := func shift

ifeq ($(CONFIG),$(BLOCK)_$(ECO))
HOLD_DEF ?= $(ECO_PNR)/$(BLOCK)_final.def
HOLD_SPEF_DIR ?= $(ECO_HANDOFF)
HOLD_SETTINGS := $(BLOCK)
HOLD_FUNC_SDC := constraints/$(BLOCK)_func.sdc
HOLD_STAGES := place=build/pnr/2_place.def cts=build/pnr/3_cts.def route=build/pnr/4_route.def eco=build/pnr/5_eco.def \
    eco1=$(ECO_PNR)/5_eco.def
else ifeq ($(CONFIG),$(BLOCK)_$(GRADE_NAME))
HOLD_DEF ?= build/pnr_$(GRADE_NAME)/$(BLOCK)_final.def
HOLD_SPEF_DIR ?= build/handoff_$(GRADE_NAME)
HOLD_SETTINGS := $(BLOCK)_$(GRADE_NAME)
HOLD_FUNC_SDC := $(GRADE_SDC)
HOLD_STAGES := $(foreach stage,2_place 3_cts 4_route 5_eco,$(word 2,$(subst _, ,$(stage)))=build/pnr_$(GRADE_NAME)/$(stage).def)
else ifeq ($(CONFIG),$(BLOCK)_lp)
HOLD_DEF ?= build/pnr_lp/$(BLOCK)_final.def
HOLD_SPEF_DIR ?= build/handoff_lp
HOLD_SETTINGS := $(BLOCK)_lp
HOLD_FUNC_SDC := constraints/$(BLOCK)_func.sdc
HOLD_STAGES := $(foreach stage,2_place 3_cts 4_route 5_eco,$(word 2,$(subst _, ,$(stage)))=build/pnr_lp/$(stage).def)
else ifeq ($(CONFIG),$(BLOCK)_l3)
HOLD_DEF ?= build/pnr_l3/$(BLOCK)_final.def
HOLD_SPEF_DIR ?= build/handoff_l3
HOLD_SETTINGS := $(BLOCK)_l3
HOLD_FUNC_SDC := constraints/$(BLOCK)_func.sdc
HOLD_STAGES := $(foreach stage,2_place 3_cts 4_route 5_eco,$(word 2,$(subst _, ,$(stage)))=build/pnr_l3/$(stage).def)
else
HOLD_DEF = $(error CONFIG is $(BLOCK)_$(ECO), $(BLOCK)_$(GRADE_NAME), $(BLOCK)_lp or $(BLOCK)_l3, not $(CONFIG))
HOLD_SETTINGS := $(BLOCK)
HOLD_FUNC_SDC := constraints/$(BLOCK)_func.sdc
endif

HOLD_DIR := build/hold/$(CONFIG)
HOLD_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HOLD_SPEF_DIR)/$(BLOCK)_$(corner).spef)
hold_sdc = $(if $(filter func,$(1)),$(HOLD_FUNC_SDC),constraints/$(BLOCK)_$(1).sdc)
hold_margin = $$(echo 'set ::env(FLOW_DIR) flow; set ::env(BLOCK) $(BLOCK); \
    source flow/$(HOLD_SETTINGS)/setup.tcl; puts $$block(eco_hold_margin)' | tclsh)
power_libs = $$(echo 'source $(TECH); foreach key [lsort [array names tech lib,*,$$tech(corner,typical)]] {puts $$tech($$key)}' | tclsh)

# $(1) mode, $(2) layout, $(3) parasitics folder, $(4) output folder, $(5) technology setup
hold_run = FLOW_DIR=$(abspath flow) FLOW_SETTINGS=$(HOLD_SETTINGS) THREADS=$(HOLD_THREADS) TECH_SETUP=$(abspath $(5)) \
    SDC=$(abspath $(call hold_sdc,$(1))) HOLD_MODE=$(1) HOLD_DEF=$(2) HOLD_SPEF_DIR=$(3) HOLD_OUT=$(4) \
    timeout 2400 $(OPENROAD) -no_init -no_splash -exit -threads $(HOLD_THREADS) scripts/hold_report.tcl

.PHONY: hold-report test-hold-report

$(HOLD_DIR)/inputs.sha: FORCE
	$(call stamp,$(HOLD_DEF) $(HOLD_SPEFS) $(HOLD_FUNC_SDC) constraints/$(BLOCK)_shift.sdc scripts/hold_report.tcl $(TECH),$(HOLD_THREADS))

$(HOLD_MODES:%=$(HOLD_DIR)/%/ends.tsv): $(HOLD_DIR)/%/ends.tsv: $(HOLD_DIR)/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call hold_run,$*,$(HOLD_DEF),$(HOLD_SPEF_DIR),$(@D),$(TECH)) > $(HOLD_DIR)/$*.log 2>&1 \
	    || { grep -E '^(ERROR|Error)' $(HOLD_DIR)/$*.log || tail -20 $(HOLD_DIR)/$*.log; rm -f $@; exit 1; }
	grep -E '^(hold buffers|bypassed|extracted|estimate)' $(HOLD_DIR)/$*.log

$(HOLD_DIR)/hold_report.txt: $(HOLD_MODES:%=$(HOLD_DIR)/%/ends.tsv) scripts/hold_report.py
	$(PYTHON) scripts/hold_report.py --config $(CONFIG) --data $(HOLD_DIR) --modes $(HOLD_MODES) \
	    --liberty $(power_libs) --stages $(HOLD_STAGES) --margin $(hold_margin) \
	    --chains $(HOLD_DIR)/func/chains.tsv --layout $(HOLD_DEF) --parasitics $(HOLD_SPEF_DIR) --out $@.new
	mv $@.new $@

hold-report: $(HOLD_DIR)/hold_report.txt
	cat $<

# a layout from before the first hold buffer, and a corner without its
# parasitics or its Liberty, must each stop the report with its own line
HOLD_TESTS := build/hold/tests
HOLD_BARE_DEF := build/pnr/2_1_global.def

test-hold-report:
	@mkdir -p $(HOLD_TESTS)/spef_no_FF
	! $(call hold_run,func,$(HOLD_BARE_DEF),$(ECO_HANDOFF),$(HOLD_TESTS)/bare,$(TECH)) > $(HOLD_TESTS)/bare.log 2>&1
	grep -x 'ERROR: no hold buffers in $(HOLD_BARE_DEF)' $(HOLD_TESTS)/bare.log
	ln -sf $(abspath $(ECO_HANDOFF))/$(BLOCK)_SS.spef $(abspath $(ECO_HANDOFF))/$(BLOCK)_TT.spef $(HOLD_TESTS)/spef_no_FF/
	rm -f $(HOLD_TESTS)/spef_no_FF/$(BLOCK)_FF.spef
	! $(call hold_run,func,$(ECO_DEF),$(HOLD_TESTS)/spef_no_FF,$(HOLD_TESTS)/spef,$(TECH)) > $(HOLD_TESTS)/spef.log 2>&1
	grep -x 'ERROR: corner FF: no SPEF at $(HOLD_TESTS)/spef_no_FF/$(BLOCK)_FF.spef' $(HOLD_TESTS)/spef.log
	sed 's#_SEQ_LVT_FF_#_SEQ_LVT_FF_missing_#' $(TECH) > $(HOLD_TESTS)/tech_no_FF.tcl
	! cmp -s $(TECH) $(HOLD_TESTS)/tech_no_FF.tcl
	! $(call hold_run,func,$(ECO_DEF),$(ECO_HANDOFF),$(HOLD_TESTS)/liberty,$(HOLD_TESTS)/tech_no_FF.tcl) > $(HOLD_TESTS)/liberty.log 2>&1
	grep -E '^ERROR: corner FF: no Liberty at .*_SEQ_LVT_FF_missing_' $(HOLD_TESTS)/liberty.log
	@echo "hold report: 3 bad inputs stopped with their own lines"
