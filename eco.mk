# Release 1.1, ECO 1: STATUS.done on the routed 1.0 database. The 1.0 sources
# and scripts stay as they are. The patches in eco/ are applied to a copy in
# the build folder, and the ECO stage edits a copy of the 1.0 final database.
ECO := eco1
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_DESIGN := eco/$(BLOCK)_$(ECO).json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')

.PHONY: eco-sources eco-bench eco-xcheck eco-synth

# patched copy of the RTL and the testbench
$(STAMPS)/$(ECO)_src.sha: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(STAMPS)/$(ECO)_src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	cp $< $@

eco-sources: $(ECO_SRC)/applied

# the testbench and the four-state run on the patched copy
ECO_SIM = BENCH_DIR=$(ECO_DIR)/bench XCHECK_DIR=$(ECO_DIR)/xcheck SIM_RTL="$(ECO_RTL)" \
    SIM_BENCH="$(ECO_BENCH_FILES)" SIM_CHECKS="$(patsubst tb/%,$(ECO_SRC)/tb/%,$(SIM_CHECKS))"

eco-bench: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory bench $(ECO_SIM)

eco-xcheck: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory xcheck $(ECO_SIM)

# synthesis of the patched copy with the 1.0 settings
ECO_SYN := $(ECO_DIR)/syn
ECO_NETLIST := $(ECO_SYN)/$(BLOCK).v

$(STAMPS)/$(ECO)_synth.sha: $(ECO_SRC)/applied $(TECH) FORCE
	$(call stamp,$(ECO_RTL) $(SDC) tools/synth.tcl tools/tools.mk $(TECH) $(STAMPS)/tech.sha,$(THREADS))

$(ECO_NETLIST): $(STAMPS)/$(ECO)_synth.sha
	@mkdir -p $(ECO_SYN)
	SYNTH_TOP=$(BLOCK) SYNTH_OUT=$(ECO_SYN) SYNTH_SDC=$(SDC) SYNTH_FILES="$(ECO_RTL)" \
	    $(synth_run) > $(ECO_SYN)/synth.log 2>&1 || { tail -20 $(ECO_SYN)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(ECO_SYN)/results.txt

eco-synth: $(ECO_NETLIST)
include eco_bench.mk
