include tools/tools.mk

BLOCK := e5acq
THREADS ?= 8
SDC ?= constraints/$(BLOCK)_func.sdc
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_FILES := flow/common.tcl $(wildcard flow/$(BLOCK)/*.tcl)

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

TECH := build/tech/asap7.tcl
NETLIST := $(SYN_DIR)/$(BLOCK).v
STAMPS := build/stamps$(VARIANT)

export TECH_SETUP := $(abspath $(TECH))
export FLOW_DIR := $(abspath flow)
export BLOCK THREADS
export SDC := $(abspath $(SDC))
export NETLIST := $(abspath $(NETLIST))
export PNR_DIR := $(abspath $(PNR_DIR))

.PHONY: all tech synth counts floorplan place cts route finish ci-flow ci-early check-floorplan test-check-floorplan picture early clean FORCE
all: place check-floorplan picture

# A stamp holds the hash of its inputs and is rewritten only when that
# changes, so a stage is redone on a change of content, never of dates.
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# technology setup
$(STAMPS)/tech.sha: FORCE
	$(call stamp,flow/tech.tcl,$(FLOW_HOME))

$(TECH): $(STAMPS)/tech.sha
	tclsh flow/tech.tcl build/tech

tech: $(TECH)

# synthesis
$(SYN_DIR)/acq_pkg.sv: rtl/acq_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int LANES = )[0-9]+;/\1$(LANES);/' $< > $@
	grep -q 'LANES = $(LANES);' $@

$(STAMPS)/synth.sha: $(TECH) FORCE
	$(call stamp,$(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk $(TECH),$(LANES) $(THREADS))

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
	$(call stamp,$(NETLIST) $(SDC) $(TECH) $(FLOW_FILES) flow/stages/floorplan.tcl tools/tools.mk $(wildcard tools/hooks/floorplan.tcl),$(THREADS))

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

cts: $(PNR_DIR)/3_cts.odb

$(STAMPS)/route.sha: $(PNR_DIR)/3_cts.odb FORCE
	$(call stamp,$(PNR_DIR)/3_cts.odb $(FLOW_FILES) flow/stages/route.tcl $(wildcard tools/hooks/route.tcl),$(THREADS))

$(PNR_DIR)/4_route.odb: $(STAMPS)/route.sha $(PNR_DIR)/3_cts.odb
	$(pnr_run) flow/stages/route.tcl > $(PNR_DIR)/logs/4_route.log 2>&1 || { tail -30 $(PNR_DIR)/logs/4_route.log; exit 1; }

route: $(PNR_DIR)/4_route.odb

$(STAMPS)/finish.sha: $(PNR_DIR)/4_route.odb FORCE
	$(call stamp,$(PNR_DIR)/4_route.odb $(FLOW_FILES) flow/stages/finish.tcl $(wildcard tools/hooks/finish.tcl),$(THREADS))

$(PNR_DIR)/5_finish.odb: $(STAMPS)/finish.sha $(PNR_DIR)/4_route.odb
	$(pnr_run) flow/stages/finish.tcl > $(PNR_DIR)/logs/5_finish.log 2>&1 || { tail -30 $(PNR_DIR)/logs/5_finish.log; exit 1; }

finish: $(PNR_DIR)/5_finish.odb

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

ci-flow: $(PNR_DIR)/1_floorplan.odb
	STOP_AFTER=global $(pnr_run) flow/stages/place.tcl > $(PNR_DIR)/logs/2_1_global.log 2>&1 || { tail -30 $(PNR_DIR)/logs/2_1_global.log; exit 1; }
	CHECK_DEF=$(PNR_DIR)/2_1_global.def CHECK_STAGE=global $(check_floorplan)

early: $(PNR_DIR)/2_place.odb
	$(SIGNOFF) run signoff/$(BLOCK).toml --early $(PNR_DIR)/2_place.def

ci-early:
	$(SIGNOFF) run signoff/$(BLOCK).toml --early $(PNR_DIR)/2_1_global.def

picture: $(PNR_DIR)/$(BLOCK).png

$(PNR_DIR)/$(BLOCK).png: $(PNR_DIR)/2_place.odb flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/2_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1

clean:
	rm -rf build/tech build/syn* build/pnr* build/stamps*
