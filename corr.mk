CORR_DIR := build/corr$(VARIANT)
CORR_THREADS ?= 4
RC_TABLE_OUT := flow/$(if $(GRADE),$(FLOW_SETTINGS)/)asap7_rc.tcl
RC_TABLE ?= $(firstword $(wildcard flow/$(FLOW_SETTINGS)/asap7_rc.tcl) flow/asap7_rc.tcl)
MARGINS ?= flow/$(FLOW_SETTINGS)/margins.tcl
CORR_TESTS := $(CORR_DIR)/tests

# every stage estimates with the table, so a new one redoes them
FLOW_FILES += flow/asap7_rc.tcl

# These targets read the finished layout as it stands and never start a stage
# of the flow, so run them after make finish.
.PHONY: rc-table check-rc test-check-rc check-margins test-check-margins

corr_run = THREADS=$(CORR_THREADS) $(PNR_TOOL) -no_init -no_splash -exit -threads $(CORR_THREADS)

# wiring and extraction of the routed block, into folder $(1)
rc_extract = mkdir -p $(1) && CORR_OUT=$(abspath $(1)) $(corr_run) scripts/rc_extract.tcl > $(1)/extract.log 2>&1 \
    || { tail -20 $(1)/extract.log; exit 1; }

# path delays with table $(1) and with the extraction in folder $(2)
rc_delay = RC_TABLE=$(abspath $(1)) CORR_SPEF=$(abspath $(2))/extracted.spef CORR_OUT=$(abspath $(2)) \
    $(corr_run) scripts/rc_delay.tcl > $(2)/delay.log 2>&1 || { tail -20 $(2)/delay.log; exit 1; }

# table $(1) against the extraction in folder $(2), record $(3)
rc_correlation = $(PYTHON) scripts/rc_correlation.py --def $(2)/routed.def --spef $(2)/extracted.spef \
    --table $(1) --paths $(2) --record $(3)

rcx_rules = $$(echo 'source $(TECH); puts $$tech(rcx_rules)' | tclsh)

# the committed table is rewritten only on request
rc-table:
	$(call rc_extract,$(CORR_DIR)/rc_table)
	$(PYTHON) scripts/rc_calibrate.py --def $(CORR_DIR)/rc_table/routed.def --spef $(CORR_DIR)/rc_table/extracted.spef \
	    --layer-report $(CORR_DIR)/rc_table/extraction_rc.txt --rules $(rcx_rules) --out $(RC_TABLE_OUT)

check-rc:
	$(call rc_extract,$(CORR_DIR)/rc)
	$(call rc_delay,$(RC_TABLE),$(CORR_DIR)/rc)
	$(call rc_correlation,$(RC_TABLE),$(CORR_DIR)/rc,$(CORR_DIR)/rc_correlation.txt)

# one layer of the table 30% off must fail the check on that layer
test-check-rc:
	$(call rc_extract,$(CORR_TESTS)/rc_m5_high)
	sed -f tests/cases/rc_table_m5_high.sed $(RC_TABLE) > $(CORR_TESTS)/rc_m5_high/table.tcl
	! cmp -s $(RC_TABLE) $(CORR_TESTS)/rc_m5_high/table.tcl
	$(call rc_delay,$(CORR_TESTS)/rc_m5_high/table.tcl,$(CORR_TESTS)/rc_m5_high)
	! $(call rc_correlation,$(CORR_TESTS)/rc_m5_high/table.tcl,$(CORR_TESTS)/rc_m5_high,$(CORR_TESTS)/rc_m5_high/record.txt) \
	    > $(CORR_TESTS)/rc_m5_high/check.log 2>&1
	grep '^FAIL  M5 capacitance' $(CORR_TESTS)/rc_m5_high/check.log

# endpoint slacks of each stage, timed as the stage timed them
MARGIN_STAGES := place tree cts global_start global extracted
MARGIN_DIR := $(CORR_DIR)/margins

stage_slacks = mkdir -p $(MARGIN_DIR) && for stage in $(MARGIN_STAGES); do \
    MARGIN_STAGE=$$stage MARGIN_OUT=$(abspath $(MARGIN_DIR))/$$stage.txt $(corr_run) scripts/stage_slack.tcl \
        > $(MARGIN_DIR)/$$stage.log 2>&1 || { tail -20 $(MARGIN_DIR)/$$stage.log; exit 1; }; \
    done

stage_margins = MARGIN_DIR=$(MARGIN_DIR) MARGINS=$(1) MARGIN_RECORD=$(2) tclsh scripts/stage_margins.tcl

check-margins:
	$(stage_slacks)
	$(call stage_margins,$(MARGINS),$(CORR_DIR)/stage_margins.txt)

# a clock tree margin below the measured loss must fail the check
test-check-margins:
	$(stage_slacks)
	@mkdir -p $(CORR_TESTS)
	! $(call stage_margins,tests/cases/margins_too_small.tcl,$(CORR_TESTS)/margins_too_small.txt) \
	    > $(CORR_TESTS)/margins_too_small.log 2>&1
	grep '^FAIL  cts .*largest loss' $(CORR_TESTS)/margins_too_small.log
