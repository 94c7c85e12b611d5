# Release 1.2: the 1.2 GHz speed grade, laid out afresh from release 1.1's RTL
# by the block's own targets with GRADE set.
GRADE_NAME := 1200
GRADE_SDC := constraints/$(BLOCK)_$(GRADE_NAME)_func.sdc
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=$(GRADE_NAME)

.PHONY: test-check-floorplan-core grade-handoff grade-checks grade-compare-abstract check-grade-sdc test-check-grade-sdc ci-grade-front ci-grade-flow ci-grade-early

grade-handoff: eco-sources
	$(GRADE_MAKE) handoff layout-picture

# the block's own checks on the grade's database, the four-state run of the
# shared RTL, and the abstract against the committed 1.0 abstract
grade-checks:
	status=0; \
	$(GRADE_MAKE) check-floorplan own-checks check-abstract compare-views check-rc check-margins grade-compare-abstract || status=1; \
	$(MAKE) --no-print-directory eco-xcheck || status=1; \
	exit $$status

grade-compare-abstract: $(HANDOFF)/$(BLOCK).lef $(HANDOFF)/$(BLOCK)_func.sdc
	cmp $(HANDOFF)/$(BLOCK).lef views/$(BLOCK).lef && echo "abstract: equal to the 1.0 abstract"
	cmp $(HANDOFF)/$(BLOCK)_func.sdc $(GRADE_SDC) && echo "constraints: the grade's own"

# the grade's functional constraints differ from the block's only in the period
check-grade-sdc:
	tclsh scripts/check_grade_sdc.tcl constraints/$(BLOCK)_func.sdc $(GRADE_SDC) 1000 833

# the clk setup uncertainty lowered to 25 ps must fail the check
test-check-grade-sdc:
	@mkdir -p build/tests
	sed -f tests/cases/grade_sdc_uncertainty.sed $(GRADE_SDC) > build/tests/grade_sdc_uncertainty.sdc
	! cmp -s $(GRADE_SDC) build/tests/grade_sdc_uncertainty.sdc
	! tclsh scripts/check_grade_sdc.tcl constraints/$(BLOCK)_func.sdc build/tests/grade_sdc_uncertainty.sdc 1000 833 \
	    > build/tests/grade_sdc_uncertainty.log 2>&1
	grep '^FAIL  line 4 differs beyond the period' build/tests/grade_sdc_uncertainty.log

# continuous integration of the grade: its lock and design checks, and its flow
# through global placement with the early constraint check
ci-grade-front: eco-sources
	$(SIGNOFF) run signoff/$(BLOCK)_$(GRADE_NAME).toml --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff_grade_front

ci-grade-flow: eco-sources
	$(GRADE_MAKE) ci-flow ci-early

# the grade's floorplan check on a core one row short must fail
test-check-floorplan-core: $(PNR_DIR)/2_1_global.def
	@mkdir -p build/tests
	sed -f tests/cases/core_row_missing.sed $(PNR_DIR)/2_1_global.def > build/tests/core_row_missing.def
	! cmp -s $(PNR_DIR)/2_1_global.def build/tests/core_row_missing.def
	! CHECK_DEF=$(abspath build/tests/core_row_missing.def) CHECK_STAGE=global FLOW_SETTINGS=$(BLOCK)_$(GRADE_NAME) \
	    $(check_floorplan) > build/tests/core_row_missing.log 2>&1
	grep '^FAIL  core' build/tests/core_row_missing.log
