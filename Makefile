include tools/tools.mk

BLOCK := e5acq
THREADS ?= 8
SDC ?= constraints/$(BLOCK)_func.sdc
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
SIGNOFF ?= signoff
KLAYOUT ?= klayout
LAYOUT_CHECKS ?= slack,electrical,clocks

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A LANES value builds a variant from a copy of the package under build/.
ifdef LANES
VARIANT := _lanes$(LANES)
endif
SYN_DIR := build/syn$(VARIANT)
PNR_DIR := build/pnr$(VARIANT)
ifdef LANES
SYN_RTL := $(patsubst rtl/acq_pkg.sv,$(SYN_DIR)/acq_pkg.sv,$(RTL_FILES))
else
SYN_RTL := $(RTL_FILES)
endif

# A GRADE value builds a speed grade of the block: release 1.1's patched copy
# of the RTL (made by eco.mk), its own functional constraints and its own
# settings folder, which falls back to the block's files. GRADE=lp is the
# low-power configuration at 1.0 GHz, with a patch of its own on that copy
# (lp.mk). GRADE=l3 is the three-lane derivative, which patches the
# low-power copy once more (l3.mk).
FLOW_SETTINGS := $(BLOCK)
ifdef GRADE
VARIANT := _$(GRADE)
# a configuration at the block's own clock keeps the block's functional constraints
SDC := $(firstword $(wildcard constraints/$(BLOCK)_$(GRADE)_func.sdc) constraints/$(BLOCK)_func.sdc)
FLOW_SETTINGS := $(BLOCK)_$(GRADE)
SYN_DIR := build/syn$(VARIANT)
PNR_DIR := build/pnr$(VARIANT)
GRADE_SRC := $(if $(filter lp l3,$(GRADE)),build/$(GRADE)/src,build/eco1/src)
SYN_RTL := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
FLOORPLAN_INPUTS := views/$(BLOCK).lef
endif
SIGNOFF_CONFIG := $(BLOCK)$(VARIANT)
FLOW_FILES := flow/common.tcl $(wildcard flow/$(BLOCK)/*.tcl flow/$(FLOW_SETTINGS)/*.tcl)

TECH := build/tech/asap7.tcl
NETLIST := $(SYN_DIR)/$(BLOCK).v
STAMPS := build/stamps$(VARIANT)

export TECH_SETUP := $(abspath $(TECH))
export FLOW_DIR := $(abspath flow)
export BLOCK THREADS FLOW_SETTINGS
export SDC := $(abspath $(SDC))
export NETLIST := $(abspath $(NETLIST))
export PNR_DIR := $(abspath $(PNR_DIR))

.PHONY: signoff layout-picture all tech synth counts floorplan place cts route global-route eco finish gds views handoff update-views layout-signoff ci-front ci-flow ci-early check-floorplan check-abstract test-check-abstract check-docs test-check-floorplan test-check-floorplan-wires test-flow-checks picture early clean FORCE
all: place check-floorplan picture

# A stamp holds the hash of its inputs and is rewritten only when that
# changes, so a stage is redone on a change of content, never of dates.
# The new digest goes to a file of this shell's own, so that two makes side by
# side (as in CI) can check the same stamp; the rename is atomic.
define stamp
@mkdir -p $(dir $@)
@new=$@.new.$$$$; { sha256sum $(sort $(1)); echo '$(2)'; } > $$new && \
    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# technology setup, redone when the kit's files change as well
KIT := $(FLOW_HOME)/platforms/asap7
KIT_FILES := $(wildcard $(KIT)/lib/NLDM/*.lib* $(KIT)/lef/*.lef $(KIT)/gds/*.gds $(KIT)/rcx_patterns.rules \
    $(KIT)/openRoad/make_tracks.tcl $(KIT)/setRC.tcl $(KIT)/KLayout/asap7.lyt)

$(STAMPS)/tech.sha: FORCE
	$(call stamp,flow/tech.tcl $(KIT_FILES),$(FLOW_HOME))

$(TECH): $(STAMPS)/tech.sha
	tclsh flow/tech.tcl build/tech

tech: $(TECH)

# synthesis
$(SYN_DIR)/acq_pkg.sv: rtl/acq_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int LANES = )[0-9]+;/\1$(LANES);/' $< > $@
	grep -q 'LANES = $(LANES);' $@

$(STAMPS)/synth.sha: $(TECH) FORCE
	$(call stamp,$(RTL_FILES) $(SYN_RTL) $(SDC) tools/synth.tcl tools/tools.mk $(TECH) $(STAMPS)/tech.sha,$(LANES) $(THREADS))

$(NETLIST): $(STAMPS)/synth.sha $(TECH) $(filter build/%,$(SYN_RTL))
	@mkdir -p $(SYN_DIR)
	SYNTH_TOP=$(BLOCK) SYNTH_OUT=$(SYN_DIR) SYNTH_SDC=$(SDC) SYNTH_FILES="$(SYN_RTL)" \
	    $(synth_run) > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(SYN_DIR)/results.txt

synth: $(NETLIST)

counts:
	$(MAKE) synth LANES=3
	$(MAKE) synth LANES=4
	@for lanes in 3 4; do printf 'LANES=%s  ' $$lanes; grep -E '^cells' build/syn_lanes$$lanes/results.txt; done

# layout
$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC) $(TECH) $(STAMPS)/tech.sha $(FLOW_FILES) $(FLOORPLAN_INPUTS) flow/stages/floorplan.tcl tools/tools.mk $(wildcard tools/hooks/floorplan.tcl),$(THREADS))

$(PNR_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha $(NETLIST)
	@mkdir -p $(PNR_DIR)/logs
	$(pnr_run) flow/stages/floorplan.tcl > $(PNR_DIR)/logs/1_floorplan.log 2>&1 || { tail -30 $(PNR_DIR)/logs/1_floorplan.log; exit 1; }
	grep -E '^(outline|m7 reservation|scan swap):' $(PNR_DIR)/logs/1_floorplan.log

floorplan: $(PNR_DIR)/1_floorplan.odb

$(STAMPS)/place.sha: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(PNR_DIR)/1_floorplan.odb $(FLOW_FILES) flow/stages/place.tcl $(wildcard tools/hooks/place.tcl),$(THREADS))

$(PNR_DIR)/2_place.odb: $(STAMPS)/place.sha $(PNR_DIR)/1_floorplan.odb
	$(pnr_run) flow/stages/place.tcl > $(PNR_DIR)/logs/2_place.log 2>&1 || { tail -30 $(PNR_DIR)/logs/2_place.log; exit 1; }
	cat $(PNR_DIR)/reports/place.summary.txt

place: $(PNR_DIR)/2_place.odb

$(STAMPS)/cts.sha: $(PNR_DIR)/2_place.odb FORCE
	$(call stamp,$(PNR_DIR)/2_place.odb $(FLOW_FILES) flow/stages/cts.tcl $(wildcard tools/hooks/cts.tcl),$(THREADS))

$(PNR_DIR)/3_cts.odb: $(STAMPS)/cts.sha $(PNR_DIR)/2_place.odb
	$(pnr_run) flow/stages/cts.tcl > $(PNR_DIR)/logs/3_cts.log 2>&1 || { tail -30 $(PNR_DIR)/logs/3_cts.log; exit 1; }
	cat $(PNR_DIR)/reports/cts.summary.txt $(PNR_DIR)/reports/cts.clocks.txt

cts: $(PNR_DIR)/3_cts.odb

$(STAMPS)/route.sha: $(PNR_DIR)/3_cts.odb FORCE
	$(call stamp,$(PNR_DIR)/3_cts.odb $(FLOW_FILES) flow/stages/route.tcl $(wildcard tools/hooks/route.tcl),$(THREADS))

$(PNR_DIR)/4_route.odb: $(STAMPS)/route.sha $(PNR_DIR)/3_cts.odb
	$(pnr_run) flow/stages/route.tcl > $(PNR_DIR)/logs/4_route.log 2>&1 || { tail -30 $(PNR_DIR)/logs/4_route.log; exit 1; }
	cat $(PNR_DIR)/reports/global.summary.txt
	grep -c '^violation type' $(PNR_DIR)/reports/route.drc.rpt || true

route: $(PNR_DIR)/4_route.odb

# global route alone, to judge congestion and timing before the detailed route
global-route: $(PNR_DIR)/3_cts.odb
	STOP_AFTER=global $(pnr_run) flow/stages/route.tcl > $(PNR_DIR)/logs/4_1_global.log 2>&1 || { tail -30 $(PNR_DIR)/logs/4_1_global.log; exit 1; }
	grep GRT-9010 $(PNR_DIR)/logs/4_1_global.log || true
	cat $(PNR_DIR)/reports/global.summary.txt

$(STAMPS)/eco.sha: $(PNR_DIR)/4_route.odb FORCE
	$(call stamp,$(PNR_DIR)/4_route.odb $(FLOW_FILES) flow/stages/eco.tcl $(wildcard tools/hooks/eco.tcl),$(THREADS))

$(PNR_DIR)/5_eco.odb: $(STAMPS)/eco.sha $(PNR_DIR)/4_route.odb
	$(pnr_run) flow/stages/eco.tcl > $(PNR_DIR)/logs/5_eco.log 2>&1 || { tail -30 $(PNR_DIR)/logs/5_eco.log; exit 1; }
	grep '^eco:' $(PNR_DIR)/logs/5_eco.log

eco: $(PNR_DIR)/5_eco.odb

$(STAMPS)/finish.sha: $(PNR_DIR)/5_eco.odb FORCE
	$(call stamp,$(PNR_DIR)/5_eco.odb $(FLOW_FILES) flow/stages/finish.tcl $(wildcard tools/hooks/finish.tcl),$(THREADS))

$(PNR_DIR)/6_finish.odb: $(STAMPS)/finish.sha $(PNR_DIR)/5_eco.odb
	$(pnr_run) flow/stages/finish.tcl > $(PNR_DIR)/logs/6_finish.log 2>&1 || { tail -30 $(PNR_DIR)/logs/6_finish.log; exit 1; }
	grep '^finish:' $(PNR_DIR)/logs/6_finish.log
	cat $(PNR_DIR)/reports/finish.summary.txt $(PNR_DIR)/reports/finish.clocks.txt

finish: $(PNR_DIR)/6_finish.odb

# gds, merged with the kit's cell layouts
GDS := $(PNR_DIR)/$(BLOCK).gds
view_lefs = $$(echo 'source $(TECH); puts [concat $$tech(tech_lef) $$tech(cell_lefs) $$tech(macro_lefs)]' | tclsh)

$(STAMPS)/gds.sha: $(PNR_DIR)/6_finish.odb FORCE
	$(call stamp,$(PNR_DIR)/6_finish.odb flow/stages/gds.py $(STAMPS)/tech.sha,)

$(GDS): $(STAMPS)/gds.sha $(PNR_DIR)/6_finish.odb
	GDS_DEF=$(PNR_DIR)/$(BLOCK)_final.def GDS_OUT=$@ GDS_LEFS="$(view_lefs)" \
	    $(KLAYOUT) -zz -r flow/stages/gds.py > $(PNR_DIR)/logs/gds.log 2>&1 || { tail -20 $(PNR_DIR)/logs/gds.log; exit 1; }
	grep '^gds:' $(PNR_DIR)/logs/gds.log

gds: $(GDS)

# hand-off views; each corner's Liberty and SPEF come from a session of their own
HANDOFF := build/handoff$(VARIANT)
VIEW_CORNERS := SS TT FF
VIEW_SDC := $(HANDOFF)/$(BLOCK)_views.sdc

# the driving cell is left out, because the model would count it into every arc
$(VIEW_SDC): $(SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(STAMPS)/abstract.sha: $(PNR_DIR)/6_finish.odb FORCE
	$(call stamp,$(PNR_DIR)/6_finish.odb $(FLOW_FILES) flow/stages/abstract.tcl $(wildcard tools/hooks/abstract.tcl),$(THREADS))

$(HANDOFF)/$(BLOCK).lef: $(STAMPS)/abstract.sha $(PNR_DIR)/6_finish.odb
	@mkdir -p $(@D)
	HANDOFF_DIR=$(abspath $(HANDOFF)) $(pnr_run) flow/stages/abstract.tcl > $(PNR_DIR)/logs/abstract.log 2>&1 || { tail -20 $(PNR_DIR)/logs/abstract.log; exit 1; }

$(STAMPS)/view_%.sha: $(PNR_DIR)/6_finish.odb $(VIEW_SDC) FORCE
	$(call stamp,$(PNR_DIR)/6_finish.odb $(VIEW_SDC) $(FLOW_FILES) flow/stages/timing_view.tcl $(wildcard tools/hooks/timing_view.tcl),$(THREADS))

.PRECIOUS: $(STAMPS)/view_%.sha

$(HANDOFF)/$(BLOCK)_%.lib: $(STAMPS)/view_%.sha $(PNR_DIR)/6_finish.odb
	SDC=$(abspath $(VIEW_SDC)) VIEW_CORNER=$* HANDOFF_DIR=$(abspath $(HANDOFF)) \
	    $(pnr_run) flow/stages/timing_view.tcl > $(PNR_DIR)/logs/view_$*.log 2>&1 || { tail -20 $(PNR_DIR)/logs/view_$*.log; exit 1; }

$(HANDOFF)/$(BLOCK).gds: $(GDS)
	cp $< $@

$(HANDOFF)/$(BLOCK)_%.sdc: constraints/$(BLOCK)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# a grade hands off its own functional constraints
$(HANDOFF)/$(BLOCK)_func.sdc: $(SDC)
	@mkdir -p $(@D)
	cp $< $@

views: $(HANDOFF)/$(BLOCK).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(BLOCK)_$(corner).lib) \
    $(HANDOFF)/$(BLOCK)_func.sdc $(HANDOFF)/$(BLOCK)_shift.sdc

handoff: views $(HANDOFF)/$(BLOCK).gds
	ls -l $(HANDOFF)

# The abstract and the Liberty views are committed under views/, and the
# sign-off run compares them with the ones that it has just rebuilt.
COMMITTED_VIEWS := $(BLOCK).lef $(foreach corner,$(VIEW_CORNERS),$(BLOCK)_$(corner).lib)
COMMITTED_VIEW_DIR := views$(if $(GRADE),/$(BLOCK)_$(GRADE))

update-views: views
	@mkdir -p $(COMMITTED_VIEW_DIR)
	cp $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)) $(COMMITTED_VIEW_DIR)/
	git status --short $(COMMITTED_VIEW_DIR)

# layout checks of the sign-off command
layout-signoff: $(GDS)
	$(SIGNOFF) run signoff/$(BLOCK).toml --only $(LAYOUT_CHECKS) -j $(THREADS) --out build/signoff_layout

# abstract: M7 obstructed only between the reserved bands, every other used
# metal in full
check_abstract = ABSTRACT_DEF=$(PNR_DIR)/$(BLOCK)_final.def ABSTRACT_GDS=$(GDS) $(KLAYOUT) -zz -r scripts/check_abstract.py

check-abstract: $(HANDOFF)/$(BLOCK).lef $(GDS)
	ABSTRACT_LEF=$(HANDOFF)/$(BLOCK).lef $(check_abstract)

ABSTRACT_FAULTS := m7_over_band m7_strip_missing m7_wide_rule m2_open

test-check-abstract: $(ABSTRACT_FAULTS:%=build/tests/abstract_%.log)

build/tests/abstract_m7_over_band.log: ABSTRACT_FAILS := m7_bands_clear
build/tests/abstract_m7_strip_missing.log: ABSTRACT_FAILS := m7_covered
build/tests/abstract_m7_wide_rule.log: ABSTRACT_FAILS := m7_rule_width
build/tests/abstract_m2_open.log: ABSTRACT_FAILS := other_layers

$(ABSTRACT_FAULTS:%=build/tests/abstract_%.log): build/tests/abstract_%.log: $(HANDOFF)/$(BLOCK).lef $(GDS) FORCE
	@mkdir -p build/tests
	sed -f tests/cases/abstract_$*.sed $(HANDOFF)/$(BLOCK).lef > build/tests/abstract_$*.lef
	! cmp -s $(HANDOFF)/$(BLOCK).lef build/tests/abstract_$*.lef
	! ABSTRACT_LEF=build/tests/abstract_$*.lef $(check_abstract) > $@ 2>&1
	grep '^FAIL  $(ABSTRACT_FAILS) ' $@

# checks
check_floorplan = $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

check-floorplan: $(PNR_DIR)/2_place.odb
	CHECK_DEF=$(PNR_DIR)/2_1_global.def CHECK_STAGE=global $(check_floorplan)
	CHECK_DEF=$(PNR_DIR)/2_place.def CHECK_STAGE=place $(check_floorplan)

# the check must fail on a placed design with one macro turned by 90 degrees
test-check-floorplan: $(PNR_DIR)/2_place.odb
	@mkdir -p build/tests
	sed -f tests/cases/rotated_macro.sed $(PNR_DIR)/2_place.def > build/tests/rotated_macro.def
	! cmp -s $(PNR_DIR)/2_place.def build/tests/rotated_macro.def
	! CHECK_DEF=$(abspath build/tests/rotated_macro.def) CHECK_STAGE=place $(check_floorplan) > build/tests/rotated_macro.log 2>&1
	grep '^FAIL  orientation' build/tests/rotated_macro.log

# the check on a routed layout must fail with one signal wire moved to M8
test-check-floorplan-wires: $(PNR_DIR)/6_finish.odb
	@mkdir -p build/tests
	sed -f tests/cases/signal_wire_m8.sed $(FINAL_DEF) > build/tests/signal_wire_m8.def
	! cmp -s $(FINAL_DEF) build/tests/signal_wire_m8.def
	! CHECK_DEF=$(abspath build/tests/signal_wire_m8.def) CHECK_STAGE=place $(check_floorplan) > build/tests/signal_wire_m8.log 2>&1
	grep -E '^FAIL  signal_wires   [1-9][0-9]* signal wire segments above M7' build/tests/signal_wire_m8.log

# each fault planted in the global placement must fail the check with its own line
LAYOUT_FAULTS := macro_overlap macro_off_grid macro_outside_core open_supply

test-flow-checks: $(LAYOUT_FAULTS:%=build/tests/%.log)

$(LAYOUT_FAULTS:%=build/tests/%.log): build/tests/%.log: FORCE
	@mkdir -p build/tests
	FAULT=$* FAULT_DEF=$(PNR_DIR)/2_1_global.def FAULT_OUT=build/tests/$*.def \
	    $(OPENROAD) -no_init -no_splash -exit -threads 1 tests/cases/layout_faults.tcl > build/tests/$*.setup.log 2>&1
	! CHECK_DEF=$(abspath build/tests/$*.def) CHECK_STAGE=global $(check_floorplan) > $@ 2>&1
	grep -E -f build/tests/$*.expect $@

# global placement, its checks and its netlist for the equivalence check
ci-flow: $(PNR_DIR)/1_floorplan.odb
	STOP_AFTER=global $(pnr_run) flow/stages/place.tcl > $(PNR_DIR)/logs/2_1_global.log 2>&1 || { tail -30 $(PNR_DIR)/logs/2_1_global.log; exit 1; }
	NETLIST_STAGE=2_1_global $(pnr_run) flow/netlist.tcl > $(PNR_DIR)/logs/2_1_netlist.log 2>&1 || { tail -30 $(PNR_DIR)/logs/2_1_netlist.log; exit 1; }
	CHECK_DEF=$(PNR_DIR)/2_1_global.def CHECK_STAGE=global $(check_floorplan)

early: $(PNR_DIR)/2_place.odb
	$(SIGNOFF) run signoff/$(SIGNOFF_CONFIG).toml --early $(PNR_DIR)/2_place.def

SIGNOFF_JOBS := 8

ci-early:
	$(SIGNOFF) run signoff/$(SIGNOFF_CONFIG).toml --early $(PNR_DIR)/2_1_global.def -j $(SIGNOFF_JOBS)

# front end, with mutants from the first landing whose testbench passes and
# coverage from the RTL freeze on
ci-front:
	$(SIGNOFF) run signoff/$(BLOCK).toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff_front

include tools/equiv.mk
include tools/sim.mk

# documents, with the first Python that has docutils
DOC_FILES ?= $(wildcard README.rst doc/*.rst runs/*.rst tools/README.rst)
DOCS_PYTHON := $(firstword $(foreach python,$(PYTHON) /usr/bin/python3,$(if $(shell $(python) -c 'import docutils' 2>/dev/null && echo found),$(python))) $(PYTHON))

check-docs:
	@failed=0; \
	for file in $(DOC_FILES); do \
	    $(DOCS_PYTHON) -m docutils --halt=warning --report=warning $$file /dev/null || failed=1; \
	done; \
	test $$failed -eq 0 && echo "$(words $(DOC_FILES)) documents parse without warnings"

picture: $(PNR_DIR)/$(BLOCK).png

$(PNR_DIR)/$(BLOCK).png: $(PNR_DIR)/2_place.odb flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/2_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1

# the README's picture of the finished layout, reduced to a small palette and
# written without a date, so that a rebuild leaves the committed file as it is
LAYOUT_PICTURE := runs/$(BLOCK)$(VARIANT)_layout.png
CONVERT ?= /usr/bin/convert

$(LAYOUT_PICTURE): $(PNR_DIR)/6_finish.odb flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/$(BLOCK)_final.def PICTURE=$(PNR_DIR)/$(BLOCK)_final.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/final_picture.log 2>&1
	$(CONVERT) $(PNR_DIR)/$(BLOCK)_final.png -resize 560x -colors 48 -define png:exclude-chunks=date,time $@

layout-picture: $(LAYOUT_PICTURE)

# sign-off: the flow to GDS and the views, the sign-off command, then the
# project's own checks, which run even when the command fails; then the same
# for the ECO on the 1.0 database, the 1.2 GHz grade, the low-power
# configuration and the three-lane derivative; last, the technology setup
# against the kit's don't-use list, with the five layouts' counts
sign_off_checks := check-floorplan own-checks check-abstract compare-views check-rc check-margins xcheck

# the ECO's and the grade's runs take the same arguments unless told
# otherwise, so that their figures can be recorded while 1.0 is held to its
# record
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
GRADE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
LP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
L3_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

signoff: handoff $(LAYOUT_PICTURE) eco-handoff grade-handoff lp-handoff l3-handoff
	status=0; \
	$(SIGNOFF) run signoff/$(BLOCK).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory $(sign_off_checks) || status=1; \
	$(SIGNOFF) run signoff/$(BLOCK)_$(ECO).toml -j $(THREADS) $(ECO_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(SIGNOFF) run signoff/$(BLOCK)_$(GRADE_NAME).toml -j $(THREADS) $(GRADE_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(SIGNOFF) run signoff/$(BLOCK)_$(LP_NAME).toml -j $(THREADS) $(LP_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	$(SIGNOFF) run signoff/$(BLOCK)_$(L3_NAME).toml -j $(THREADS) $(L3_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory l3-checks || status=1; \
	$(MAKE) --no-print-directory check-kit-bar || status=1; \
	exit $$status

clean:
	rm -rf build/tech build/syn* build/pnr* build/stamps*
include checks.mk
include eco.mk
include corr.mk
include grade.mk
include hold.mk
include shift.mk
include power.mk
include lp.mk
include l3.mk
include register_hold.mk
