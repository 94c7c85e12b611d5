# Hold between registers at FF, in every mode, from the sign-off run's own
# figures. Port paths are printed but not judged.
REGISTER_HOLD_RUN ?= build/signoff/$(SIGNOFF_CONFIG)
REGISTER_HOLD_MODES := func shift
# the 6 ps of hold left for a chip top that times the block flat
REGISTER_HOLD_MIN_PS := 6.0
REGISTER_HOLD_TESTS := build/tests/register_hold

register_hold = $(PYTHON) scripts/register_hold.py --run $(1) --modes $(REGISTER_HOLD_MODES) --corner FF --min-ps $(REGISTER_HOLD_MIN_PS)

.PHONY: check-register-hold test-check-register-hold

check-register-hold:
	$(call register_hold,$(REGISTER_HOLD_RUN))

# $(1) case, $(2) mode that takes the fault
register_hold_plant = rm -rf $(REGISTER_HOLD_TESTS)/$(1) && \
    for mode in $(REGISTER_HOLD_MODES); do \
        mkdir -p $(REGISTER_HOLD_TESTS)/$(1)/timing/$$mode/FF && \
        cp $(REGISTER_HOLD_RUN)/timing/$$mode/FF/sta.tsv $(REGISTER_HOLD_TESTS)/$(1)/timing/$$mode/FF/ || exit 1; \
    done && \
    sed -f tests/cases/register_hold_$(1).sed $(REGISTER_HOLD_RUN)/timing/$(2)/FF/sta.tsv > $(REGISTER_HOLD_TESTS)/$(1)/timing/$(2)/FF/sta.tsv && \
    ! cmp -s $(REGISTER_HOLD_RUN)/timing/$(2)/FF/sta.tsv $(REGISTER_HOLD_TESTS)/$(1)/timing/$(2)/FF/sta.tsv

# one end at 4 ps in shift must fail that mode alone; a mode without hold
# lines and a cut line must each stop the check with its own line
test-check-register-hold:
	$(call register_hold_plant,low,shift)
	$(call register_hold,$(REGISTER_HOLD_TESTS)/low) > $(REGISTER_HOLD_TESTS)/low.log; test $$? -eq 1
	grep -x 'FAIL register hold shift +4.0 ps below $(REGISTER_HOLD_MIN_PS) ps' $(REGISTER_HOLD_TESTS)/low.log
	! grep '^FAIL register hold func' $(REGISTER_HOLD_TESTS)/low.log
	$(call register_hold_plant,none,func)
	$(call register_hold,$(REGISTER_HOLD_TESTS)/none) > $(REGISTER_HOLD_TESTS)/none.log; test $$? -eq 2
	grep -F -x 'ERROR: $(REGISTER_HOLD_TESTS)/none/timing/func/FF/sta.tsv holds no hold ends between registers' $(REGISTER_HOLD_TESTS)/none.log
	$(call register_hold_plant,cut,shift)
	$(call register_hold,$(REGISTER_HOLD_TESTS)/cut) > $(REGISTER_HOLD_TESTS)/cut.log; test $$? -eq 2
	line=$$(grep -n -m1 -P '^slack\tmin\thold\t' $(REGISTER_HOLD_RUN)/timing/shift/FF/sta.tsv | cut -d: -f1); \
	    grep -F -x "ERROR: $(REGISTER_HOLD_TESTS)/cut/timing/shift/FF/sta.tsv line $$line: 6 fields, expected 7" $(REGISTER_HOLD_TESTS)/cut.log
	@echo "register hold: a low end failed its mode, 2 bad inputs stopped with their own lines"
