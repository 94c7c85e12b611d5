# Hold at FF, in every mode, from the sign-off run's own figures, between
# registers and on the port paths, on the run that timed the layout as it
# stands.
REGISTER_HOLD_RUN ?= build/signoff/$(SIGNOFF_CONFIG)
REGISTER_HOLD_LAYOUT ?= build/pnr$(VARIANT)/$(BLOCK)_final.def
REGISTER_HOLD_MODES := func shift
# the 6 ps of hold left for a chip top that times the block flat
REGISTER_HOLD_MIN_PS := 6.0
REGISTER_HOLD_TESTS := build/tests/register_hold

register_hold = $(PYTHON) scripts/register_hold.py --run $(1) --modes $(REGISTER_HOLD_MODES) --corner FF --min-ps $(REGISTER_HOLD_MIN_PS) \
    --layout $(REGISTER_HOLD_LAYOUT)

.PHONY: check-register-hold test-check-register-hold

check-register-hold:
	$(call register_hold,$(REGISTER_HOLD_RUN))

# $(1) case, $(2) mode that takes the fault
register_hold_plant = rm -rf $(REGISTER_HOLD_TESTS)/$(1) && mkdir -p $(REGISTER_HOLD_TESTS)/$(1) && \
    cp $(REGISTER_HOLD_RUN)/report.json $(REGISTER_HOLD_TESTS)/$(1)/ && \
    for mode in $(REGISTER_HOLD_MODES); do \
        mkdir -p $(REGISTER_HOLD_TESTS)/$(1)/timing/$$mode/FF && \
        cp $(REGISTER_HOLD_RUN)/timing/$$mode/FF/sta.tsv $(REGISTER_HOLD_TESTS)/$(1)/timing/$$mode/FF/ || exit 1; \
    done && \
    sed -f tests/cases/register_hold_$(1).sed $(REGISTER_HOLD_RUN)/timing/$(2)/FF/sta.tsv > $(REGISTER_HOLD_TESTS)/$(1)/timing/$(2)/FF/sta.tsv && \
    ! cmp -s $(REGISTER_HOLD_RUN)/timing/$(2)/FF/sta.tsv $(REGISTER_HOLD_TESTS)/$(1)/timing/$(2)/FF/sta.tsv

# one end at 4 ps in shift must fail that mode alone, an output at 3 ps in
# func the port paths of that mode, and a run of another layout the whole
# check; a mode without hold lines and a cut line must each stop the check
# with its own line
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
	$(call register_hold_plant,port_low,func)
	$(call register_hold,$(REGISTER_HOLD_TESTS)/port_low) > $(REGISTER_HOLD_TESTS)/port_low.log; test $$? -eq 1
	grep -x 'FAIL port hold func +3.0 ps below $(REGISTER_HOLD_MIN_PS) ps' $(REGISTER_HOLD_TESTS)/port_low.log
	! grep '^FAIL register hold' $(REGISTER_HOLD_TESTS)/port_low.log
	rm -rf $(REGISTER_HOLD_TESTS)/stale && cp -r $(REGISTER_HOLD_TESTS)/low $(REGISTER_HOLD_TESTS)/stale
	digest=$$(sha256sum $(REGISTER_HOLD_LAYOUT) | cut -c1-64); \
	    sed "s/$$digest/$$(echo $$digest | tr 0-9a-f f0-9a-e)/" $(REGISTER_HOLD_RUN)/report.json > $(REGISTER_HOLD_TESTS)/stale/report.json
	! cmp -s $(REGISTER_HOLD_RUN)/report.json $(REGISTER_HOLD_TESTS)/stale/report.json
	$(call register_hold,$(REGISTER_HOLD_TESTS)/stale) > $(REGISTER_HOLD_TESTS)/stale.log; test $$? -eq 1
	grep -x 'FAIL layout $(REGISTER_HOLD_LAYOUT) is not the one that $(REGISTER_HOLD_TESTS)/stale/report.json timed' $(REGISTER_HOLD_TESTS)/stale.log
	@echo "register hold: a low end and a low port failed their modes, a run of another layout failed, 2 bad inputs stopped with their own lines"
