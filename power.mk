# Power and cell area of a signed-off configuration, by class, from the
# sign-off run's instance report. CONFIG is set in hold.mk.
POWER_HOLD_DIR := build/hold/$(CONFIG)

# hold.mk has no branch for 1.0, so its hold report is made here, under
# build/power. The rule stays out of the inner make, whose hold.mk rule makes
# the same file and would otherwise be overridden by this one.
ifeq ($(CONFIG),$(BLOCK))
POWER_HOLD_DIR := build/power/hold/$(BLOCK)
ifneq ($(HOLD_DIR),$(POWER_HOLD_DIR))
POWER_HOLD_REPORT := $(POWER_HOLD_DIR)/hold_report.txt

$(POWER_HOLD_REPORT): FORCE
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory hold-report CONFIG=$(BLOCK) HOLD_THREADS=3 HOLD_DIR=$(POWER_HOLD_DIR) \
	    HOLD_DEF=build/pnr/$(BLOCK)_final.def HOLD_SPEF_DIR=build/handoff \
	    HOLD_STAGES="place=build/pnr/2_place.def cts=build/pnr/3_cts.def route=build/pnr/4_route.def eco=build/pnr/5_eco.def" \
	    > $(POWER_HOLD_DIR).log 2>&1 || { tail -20 $(POWER_HOLD_DIR).log; exit 1; }
endif
endif

.PHONY: power-breakdown test-power-breakdown

# the sign-off power run's own inputs, read again with the flops' other pins still
POWER_INPUTS := power/power.tcl power/ports.sdc activity/activity.tcl layout/final.odb parasitics/TT.spef

build/power/%/inputs.sha: FORCE
	$(call stamp,$(addprefix build/signoff/$*/,$(POWER_INPUTS)) scripts/power_clock_pins.tcl,)

build/power/%/registers_clock.tsv: build/power/%/inputs.sha
	rm -f $@
	POWER_RUN_DIR=build/signoff/$*/power POWER_OUT=$(@D) \
	    timeout 1200 $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/power_clock_pins.tcl > $(@D)/clock_pins.log 2>&1 \
	    || { grep -E '^(ERROR|Error)' $(@D)/clock_pins.log || tail -20 $(@D)/clock_pins.log; rm -f $@; exit 1; }
	grep '^registers' $(@D)/clock_pins.log

.PRECIOUS: build/power/%/inputs.sha build/power/%/registers_clock.tsv

# $(1) configuration, $(2) instance report, $(3) hold report folder, $(4) output
power_breakdown = $(PYTHON) scripts/power_breakdown.py --config $(1) --run build/signoff/$(1) --instances $(2) \
    --session build/power/$(1) --hold $(3) --settings signoff/$(1).toml --lef $(view_lefs) --out $(4)

power-breakdown: build/power/$(CONFIG)/registers_clock.tsv $(POWER_HOLD_REPORT)
	$(call power_breakdown,$(CONFIG),build/signoff/$(CONFIG)/power/instances.tsv,$(POWER_HOLD_DIR),build/power/$(CONFIG)/breakdown.txt)

# Each bad input, made from release 1.1's instance report, must stop the
# script with its own line, after the report as it stands has passed.
POWER_TESTS := build/power/tests
POWER_TEST_CONFIG := $(BLOCK)_$(ECO)
POWER_TEST_REPORT := build/signoff/$(POWER_TEST_CONFIG)/power/instances.tsv
POWER_FAULTS := column_missing total_changed unknown_class
power_test = $(call power_breakdown,$(POWER_TEST_CONFIG),$(1),$(2),$(POWER_TESTS)/$(3).txt) > $(POWER_TESTS)/$(3).log

test-power-breakdown: build/power/$(POWER_TEST_CONFIG)/registers_clock.tsv
	@mkdir -p $(POWER_TESTS)/no_hold
	$(call power_test,$(POWER_TEST_REPORT),build/hold/$(POWER_TEST_CONFIG),good)
	for fault in $(POWER_FAULTS); do \
	    sed -f tests/cases/power_$$fault.sed $(POWER_TEST_REPORT) > $(POWER_TESTS)/$$fault.tsv || exit 1; \
	    ! cmp -s $(POWER_TEST_REPORT) $(POWER_TESTS)/$$fault.tsv || exit 1; \
	    ! $(call power_test,$(POWER_TESTS)/$$fault.tsv,build/hold/$(POWER_TEST_CONFIG),$$fault) || exit 1; \
	done
	grep -x 'ERROR: $(POWER_TESTS)/column_missing.tsv: column switching_w missing' $(POWER_TESTS)/column_missing.log
	grep -E '^ERROR: total_w with 30 mW stated for the macros adds up to [0-9.]+ mW, report.json power_mw is 91.7583 mW$$' \
	    $(POWER_TESTS)/total_changed.log
	grep -x 'ERROR: instance split37927 (INVxp67_ASAP7_75t_L) is of no known class' $(POWER_TESTS)/unknown_class.log
	! $(call power_test,$(POWER_TEST_REPORT),$(POWER_TESTS)/no_hold,no_hold)
	grep -x 'ERROR: $(POWER_TESTS)/no_hold/hold_report.txt is missing' $(POWER_TESTS)/no_hold.log
	@echo "power breakdown: 4 bad inputs stopped with their own lines"
