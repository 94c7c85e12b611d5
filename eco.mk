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

.PHONY: eco-sources eco-bench eco-xcheck eco-synth eco-cone eco-stage eco-finish eco-views eco-handoff eco-update-views eco-checks

# patched copy of the RTL and the testbench, which the speed grades share
build/stamps/$(ECO)_src.sha: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES),)

$(ECO_SRC)/applied: build/stamps/$(ECO)_src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	cp $< $@

$(ECO_RTL): $(ECO_SRC)/applied ;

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

# fan-in cones of the changed registers, proved against the 1.0 netlist
ECO_CONE := $(ECO_DIR)/cone/cone.tcl
view_libs = $$(echo 'source $(TECH); foreach vt $$tech(vt_used) {puts $$tech(lib,$$vt,$$tech(corner,setup))}' | tclsh)

$(STAMPS)/$(ECO)_cone.sha: $(ECO_NETLIST) $(NETLIST) FORCE
	$(call stamp,$(ECO_NETLIST) $(NETLIST) eco/cone.py $(STAMPS)/tech.sha,)

$(ECO_CONE): $(STAMPS)/$(ECO)_cone.sha $(ECO_NETLIST) $(NETLIST)
	@mkdir -p $(@D)
	$(PYTHON) eco/cone.py --old $(NETLIST) --new $(ECO_NETLIST) --lef $(view_lefs) --lib $(view_libs) \
	    --tcl $@ --report $(@D)/cone.txt | cut -c1-300

eco-cone: $(ECO_CONE)

# the ECO stage on the 1.0 final database, then the 1.0 finish stage
ECO_PNR := $(ECO_DIR)/pnr
ECO_FILES := eco/eco1.tcl $(ECO_CONE) $(FLOW_FILES) $(wildcard tools/hooks/*.tcl)
eco_env = PNR_DIR=$(abspath $(ECO_PNR))

$(STAMPS)/$(ECO)_stage.sha: $(PNR_DIR)/6_finish.odb $(ECO_CONE) FORCE
	$(call stamp,$(PNR_DIR)/6_finish.odb $(PNR_DIR)/reports/scan_chains.txt $(ECO_FILES),$(THREADS))

$(ECO_PNR)/5_eco.odb: $(STAMPS)/$(ECO)_stage.sha $(PNR_DIR)/6_finish.odb $(ECO_CONE)
	@mkdir -p $(ECO_PNR)/logs
	$(eco_env) ECO_START=$(PNR_DIR)/6_finish.odb ECO_START_REPORTS=$(PNR_DIR)/reports ECO_CONE=$(abspath $(ECO_CONE)) \
	    $(pnr_run) eco/eco1.tcl > $(ECO_PNR)/logs/5_eco.log 2>&1 || { tail -30 $(ECO_PNR)/logs/5_eco.log; exit 1; }
	grep '^eco1:' $(ECO_PNR)/logs/5_eco.log

$(STAMPS)/$(ECO)_finish.sha: $(ECO_PNR)/5_eco.odb FORCE
	$(call stamp,$(ECO_PNR)/5_eco.odb $(FLOW_FILES) flow/stages/finish.tcl,$(THREADS))

$(ECO_PNR)/6_finish.odb: $(STAMPS)/$(ECO)_finish.sha $(ECO_PNR)/5_eco.odb
	$(eco_env) $(pnr_run) flow/stages/finish.tcl > $(ECO_PNR)/logs/6_finish.log 2>&1 || { tail -30 $(ECO_PNR)/logs/6_finish.log; exit 1; }
	grep '^finish:' $(ECO_PNR)/logs/6_finish.log
	cat $(ECO_PNR)/reports/finish.summary.txt $(ECO_PNR)/reports/finish.clocks.txt

eco-stage: $(ECO_PNR)/5_eco.odb

eco-finish: $(ECO_PNR)/6_finish.odb

# gds and hand-off views of the ECO, by the 1.0 scripts
ECO_GDS := $(ECO_PNR)/$(BLOCK).gds
ECO_HANDOFF := $(ECO_DIR)/handoff

$(STAMPS)/$(ECO)_gds.sha: $(ECO_PNR)/6_finish.odb FORCE
	$(call stamp,$(ECO_PNR)/6_finish.odb flow/stages/gds.py $(STAMPS)/tech.sha,)

$(ECO_GDS): $(STAMPS)/$(ECO)_gds.sha $(ECO_PNR)/6_finish.odb
	GDS_DEF=$(ECO_PNR)/$(BLOCK)_final.def GDS_OUT=$@ GDS_LEFS="$(view_lefs)" \
	    $(KLAYOUT) -zz -r flow/stages/gds.py > $(ECO_PNR)/logs/gds.log 2>&1 || { tail -20 $(ECO_PNR)/logs/gds.log; exit 1; }
	grep '^gds:' $(ECO_PNR)/logs/gds.log

$(STAMPS)/$(ECO)_abstract.sha: $(ECO_PNR)/6_finish.odb FORCE
	$(call stamp,$(ECO_PNR)/6_finish.odb $(FLOW_FILES) flow/stages/abstract.tcl,$(THREADS))

$(ECO_HANDOFF)/$(BLOCK).lef: $(STAMPS)/$(ECO)_abstract.sha $(ECO_PNR)/6_finish.odb
	@mkdir -p $(@D)
	$(eco_env) HANDOFF_DIR=$(abspath $(ECO_HANDOFF)) $(pnr_run) flow/stages/abstract.tcl > $(ECO_PNR)/logs/abstract.log 2>&1 || { tail -20 $(ECO_PNR)/logs/abstract.log; exit 1; }

$(STAMPS)/$(ECO)_view_%.sha: $(ECO_PNR)/6_finish.odb $(VIEW_SDC) FORCE
	$(call stamp,$(ECO_PNR)/6_finish.odb $(VIEW_SDC) $(FLOW_FILES) flow/stages/timing_view.tcl,$(THREADS))

.PRECIOUS: $(STAMPS)/$(ECO)_view_%.sha

$(ECO_HANDOFF)/$(BLOCK)_%.lib: $(STAMPS)/$(ECO)_view_%.sha $(ECO_PNR)/6_finish.odb
	@mkdir -p $(@D)
	$(eco_env) SDC=$(abspath $(VIEW_SDC)) VIEW_CORNER=$* HANDOFF_DIR=$(abspath $(ECO_HANDOFF)) \
	    $(pnr_run) flow/stages/timing_view.tcl > $(ECO_PNR)/logs/view_$*.log 2>&1 || { tail -20 $(ECO_PNR)/logs/view_$*.log; exit 1; }

$(ECO_HANDOFF)/$(BLOCK).gds: $(ECO_GDS)
	cp $< $@

$(ECO_HANDOFF)/$(BLOCK)_%.sdc: constraints/$(BLOCK)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

ECO_VIEWS := $(ECO_HANDOFF)/$(BLOCK).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/$(BLOCK)_$(corner).lib)

eco-views: $(ECO_VIEWS) $(ECO_HANDOFF)/$(BLOCK)_func.sdc $(ECO_HANDOFF)/$(BLOCK)_shift.sdc

eco-handoff: eco-views $(ECO_HANDOFF)/$(BLOCK).gds

eco-update-views: eco-views
	@mkdir -p views/$(ECO)
	cp $(ECO_VIEWS) views/$(ECO)/
	git status --short views/$(ECO)

# Liberty arcs of the ECO's views against the committed 1.0 views. A difference
# is reported, not failed, and only a view that cannot be read stops the target.
ECO_LIB_COMPARE := $(ECO_DIR)/lib_compare
lib_compare = $(PYTHON) eco/lib_compare.py

.PHONY: eco-lib-compare test-lib-compare

eco-lib-compare: $(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/$(BLOCK)_$(corner).lib)
	@mkdir -p $(ECO_LIB_COMPARE)
	@for corner in $(VIEW_CORNERS); do \
	    $(lib_compare) views/$(BLOCK)_$$corner.lib $(ECO_HANDOFF)/$(BLOCK)_$$corner.lib > $(ECO_LIB_COMPARE)/$$corner.txt; \
	    test $$? -le 1 || exit 1; \
	    echo "$$corner  $$(grep '^arcs:' $(ECO_LIB_COMPARE)/$$corner.txt)"; \
	done

# one clock-to-output value of apb_pready raised by 10 ps, the SS view against
# itself, and the SS view cut short
test-lib-compare:
	@mkdir -p build/tests
	sed -f tests/cases/lib_arc_shifted.sed views/$(BLOCK)_SS.lib > build/tests/lib_arc_shifted.lib
	! cmp -s views/$(BLOCK)_SS.lib build/tests/lib_arc_shifted.lib
	$(lib_compare) views/$(BLOCK)_SS.lib build/tests/lib_arc_shifted.lib > build/tests/lib_arc_shifted.txt; test $$? -eq 1
	grep '^arc apb_pready <- pclk rising_edge cell_rise: +10.00 ps' build/tests/lib_arc_shifted.txt
	grep -x 'arcs: [0-9]* compared, 1 differ, 0 only in one file' build/tests/lib_arc_shifted.txt
	$(lib_compare) views/$(BLOCK)_SS.lib views/$(BLOCK)_SS.lib > build/tests/lib_same.txt
	grep -x 'arcs: [0-9]* compared, 0 differ, 0 only in one file' build/tests/lib_same.txt
	head -n 4000 views/$(BLOCK)_SS.lib > build/tests/lib_cut.lib
	$(lib_compare) views/$(BLOCK)_SS.lib build/tests/lib_cut.lib > build/tests/lib_cut.txt 2>&1; test $$? -eq 2
	grep '^ERROR .*: file ends early' build/tests/lib_cut.txt

# the project's own checks on the ECO database, by the 1.0 scripts
ECO_CHECKS := $(ECO_DIR)/checks
ECO_DEF := $(ECO_PNR)/$(BLOCK)_final.def
ECO_FINAL_NETLIST := $(ECO_PNR)/$(BLOCK)_final.v
ECO_CLOCK_REPORT := $(ECO_CHECKS)/clock_tree.txt

.PHONY: eco-checks eco-check-floorplan eco-check-resets eco-check-abstract eco-check-clock eco-check-vt eco-check-scan

eco-checks: eco-check-floorplan eco-check-resets eco-check-abstract eco-check-clock eco-check-vt eco-check-scan eco-xcheck

eco-check-floorplan: $(ECO_PNR)/6_finish.odb
	CHECK_DEF=$(abspath $(ECO_DEF)) CHECK_STAGE=place $(check_floorplan)

eco-check-resets: $(ECO_PNR)/6_finish.odb
	@mkdir -p $(ECO_CHECKS)
	CHECK_DEF=$(ECO_DEF) $(check_resets) > $(ECO_CHECKS)/resets.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|resets|Error)' $(ECO_CHECKS)/resets.log; \
	    test $$status -eq 0 && grep -q '^resets: 0 failed' $(ECO_CHECKS)/resets.log

eco-check-abstract: $(ECO_HANDOFF)/$(BLOCK).lef $(ECO_GDS)
	ABSTRACT_LEF=$(ECO_HANDOFF)/$(BLOCK).lef ABSTRACT_DEF=$(ECO_DEF) ABSTRACT_GDS=$(ECO_GDS) \
	    $(KLAYOUT) -zz -r scripts/check_abstract.py

$(ECO_CLOCK_REPORT): $(ECO_PNR)/6_finish.odb scripts/clock_tree_report.tcl $(SDC)
	@mkdir -p $(@D)
	rm -f $@
	CHECK_DEF=$(ECO_DEF) CHECK_SPEF=$(ECO_PNR)/$(BLOCK)_final.spef CLOCK_REPORT=$(abspath $@) THREADS=$(CHECK_THREADS) \
	    timeout 1200 $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/clock_tree_report.tcl \
	    > $(ECO_CHECKS)/clock_tree.log 2>&1 || { tail -20 $(ECO_CHECKS)/clock_tree.log; rm -f $@; exit 1; }

eco-check-clock: $(ECO_CLOCK_REPORT)
	cat $(ECO_CLOCK_REPORT)
	CLOCK_REPORT=$(ECO_CLOCK_REPORT) $(check_clock)

eco-check-vt: $(ECO_PNR)/6_finish.odb
	VT_DEF=$(ECO_DEF) $(check_vt)

eco-check-scan: SCAN_REPORT := $(ECO_PNR)/reports/scan_chains.txt
eco-check-scan: $(SCAN_MODELS) $(ECO_PNR)/6_finish.odb
	@$(call scan_shift,$(abspath $(ECO_FINAL_NETLIST)),$(ECO_CHECKS)/scan)

# continuous integration of the patched copy
.PHONY: ci-eco-front

ci-eco-front: $(ECO_SRC)/applied
	$(SIGNOFF) run signoff/$(BLOCK)_$(ECO).toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff_eco_front

include eco_bench.mk
