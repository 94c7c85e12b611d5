EQUIV_DIR ?= build/equiv$(VARIANT)
EQUIV_NETLIST ?= $(PNR_DIR)/2_1_global.v
EQUIV_WALL_S ?= 1800

# macros compared at their pins, scan held off and its outputs left out
EQUIV_BOXES := fakeregfile_128x64
EQUIV_BOX_MODELS := $(EQUIV_BOXES:%=models/%.sv)
EQUIV_HELD := scan_en
EQUIV_REMOVED := scan_out
EQUIV_CLOCKS := $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

.PHONY: ci-equiv test-equiv

# Only exit 0 is a pass. The checker runs in the real folder with its inputs
# one level down, because it refuses a path through the build link.
ci-equiv: $(TECH)
	test -s $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	EQUIV_DIR=$(EQUIV_DIR) EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_RTL="$(RTL_FILES)" \
	    EQUIV_BOXES="$(EQUIV_BOXES)" EQUIV_BOX_MODELS="$(EQUIV_BOX_MODELS)" EQUIV_HELD="$(EQUIV_HELD)" \
	    EQUIV_REMOVED="$(EQUIV_REMOVED)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_WALL_S=$(EQUIV_WALL_S) \
	    tclsh tools/equiv_setup.tcl
	cd "$$(readlink -f $(EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h 'Verdict:' run.log | cut -c1-400; exit $$status

# two bits of the read data swapped at the ports must come out as a difference
test-equiv:
	@mkdir -p build/tests
	sed -f tests/cases/swapped_read_bits.sed $(EQUIV_NETLIST) > build/tests/swapped_read_bits.v
	! cmp -s $(EQUIV_NETLIST) build/tests/swapped_read_bits.v
	! $(MAKE) --no-print-directory ci-equiv EQUIV_NETLIST=build/tests/swapped_read_bits.v EQUIV_DIR=build/tests/equiv
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' build/tests/equiv/run.log
