# Clocks and chain links in the shift mode, read as sign-off's shift timing
# reads them, against the chains in the layout. Only the sign-off output is
# read, so a sign-off run of the configuration must come first.
SHIFT_CONFIG ?= $(BLOCK)_$(ECO)
SHIFT_CORNERS ?= SS FF
SHIFT_DIR := build/shift

# $(1) configuration, $(2) mode, $(3) corner, $(4) Liberty (signoff or kit),
# $(5) constraints, empty for sign-off's own, $(6) 1 to read the parasitics
shift_run = SHIFT_STA=build/signoff/$(1)/timing/$(2)/$(3)/sta.tcl SHIFT_ROOT=$(CURDIR) SHIFT_LIBERTY=$(4) \
    SHIFT_SDC=$(5) SHIFT_SPEF=$(6) timeout 1800 $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/shift_clocks.tcl

.PHONY: check-shift-clocks test-check-shift-clocks shift-clocks-table

$(SHIFT_CORNERS:%=$(SHIFT_DIR)/check/%.log): $(SHIFT_DIR)/check/%.log: constraints/$(BLOCK)_shift.sdc scripts/shift_clocks.tcl FORCE
	@mkdir -p $(@D)
	$(call shift_run,$(SHIFT_CONFIG),shift,$*,signoff,constraints/$(BLOCK)_shift.sdc,0) > $@.new 2>&1 \
	    || { grep -E '^(ERROR|Error|FAIL)' $@.new || tail -20 $@.new; exit 1; }
	mv $@.new $@

check-shift-clocks: $(SHIFT_CORNERS:%=$(SHIFT_DIR)/check/%.log)
	@for log in $^; do echo "$$log"; sed -n '/^timed ends/,/^  all/p;/^shift clocks/p' $$log; done

# A gate whose clock arc is disabled, hold cut at every scan input, the
# kit's own Liberty, and a missing constraints file must each fail with
# their own lines.
SHIFT_TESTS := $(SHIFT_DIR)/tests

test-check-shift-clocks: scripts/shift_clocks.tcl
	@mkdir -p $(SHIFT_TESTS)
	sed -f tests/cases/shift_gate_disabled.sed constraints/$(BLOCK)_shift.sdc > $(SHIFT_TESTS)/gate_disabled.sdc
	! cmp -s constraints/$(BLOCK)_shift.sdc $(SHIFT_TESTS)/gate_disabled.sdc
	$(call shift_run,$(SHIFT_CONFIG),shift,SS,signoff,$(SHIFT_TESTS)/gate_disabled.sdc,0) > $(SHIFT_TESTS)/gate_disabled.log 2>&1; \
	    test $$? -eq 1
	grep -E '^FAIL  chain [0-9]+: .*/CLK sees a rising transition from none$$' $(SHIFT_TESTS)/gate_disabled.log | head -1
	sed -f tests/cases/shift_hold_cut.sed constraints/$(BLOCK)_shift.sdc > $(SHIFT_TESTS)/hold_cut.sdc
	! cmp -s constraints/$(BLOCK)_shift.sdc $(SHIFT_TESTS)/hold_cut.sdc
	$(call shift_run,$(SHIFT_CONFIG),shift,SS,signoff,$(SHIFT_TESTS)/hold_cut.sdc,0) > $(SHIFT_TESTS)/hold_cut.log 2>&1; \
	    test $$? -eq 1
	grep -E '^FAIL  chain [0-9]+: hold at .*/SI is not timed$$' $(SHIFT_TESTS)/hold_cut.log | head -1
	! grep -E '/CLK sees a rising transition' $(SHIFT_TESTS)/hold_cut.log
	$(call shift_run,$(SHIFT_CONFIG),shift,SS,kit,constraints/$(BLOCK)_shift.sdc,0) > $(SHIFT_TESTS)/kit.log 2>&1; \
	    test $$? -eq 1
	grep -E '^FAIL  chain [0-9]+: .*/CLK sees a rising transition from none$$' $(SHIFT_TESTS)/kit.log | head -1
	$(call shift_run,$(SHIFT_CONFIG),shift,SS,signoff,$(SHIFT_TESTS)/missing.sdc,0) > $(SHIFT_TESTS)/missing.log 2>&1; \
	    test $$? -eq 2
	grep -x 'ERROR: cannot read $(abspath $(SHIFT_TESTS))/missing.sdc' $(SHIFT_TESTS)/missing.log
	@echo "shift clocks: 4 bad inputs failed with their own lines"

# Both releases, both modes, SS and FF, each in the sign-off reading and the
# kit's, with the parasitics, for the record of the shift clocking.
SHIFT_TABLE := $(foreach config,$(BLOCK) $(BLOCK)_$(ECO),$(foreach mode,func shift,$(foreach corner,SS FF, \
    $(foreach liberty,signoff kit,$(SHIFT_DIR)/table/$(config)/$(mode)_$(corner)_$(liberty).log))))

$(SHIFT_TABLE): $(SHIFT_DIR)/table/%.log: scripts/shift_clocks.tcl
	@mkdir -p $(@D)
	$(call shift_run,$(*D),$(word 1,$(subst _, ,$(*F))),$(word 2,$(subst _, ,$(*F))),$(word 3,$(subst _, ,$(*F))),,1) \
	    > $@.new 2>&1; status=$$?; test $$status -le 1 || { tail -20 $@.new; exit 1; }
	grep -q '^scan flops in the layout' $@.new
	mv $@.new $@

shift-clocks-table: $(SHIFT_TABLE)
	@for log in $^; do \
	    printf '%s  ' $$log; \
	    sed -n 's/^timed ends: //p' $$log | tr '\n' ' '; \
	    awk '/^  rising transition from/ {printf "%s:%s ", $$4 ($$5 == "rise" ? "^" : ""), $$NF} /^  all / {printf "chain flops %s, clocked %s, setup %s, hold %s", $$2, $$3, $$4, $$5} END {print ""}' $$log; \
	done
