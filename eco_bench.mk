# The ECO's testbench against faulty copies of the RTL. Each line of
# tests/cases/eco1_bench_NAME.expect names a run and a line that the run must
# print, and the run must fail. A case with a patch runs on the ECO copy with
# that patch applied, and a case without one on the 1.0 RTL, where STATUS bit 3
# always reads 0.
ECO_FAULTS := $(patsubst tests/cases/$(ECO)_bench_%.expect,%,$(wildcard tests/cases/$(ECO)_bench_*.expect))
ECO_FAULT_DIR := build/tests/$(ECO)

.PHONY: eco-test-bench-faults

eco-test-bench-faults: $(ECO_FAULTS:%=$(ECO_FAULT_DIR)/%/result.txt)

$(ECO_FAULTS:%=$(ECO_FAULT_DIR)/%/result.txt): $(ECO_FAULT_DIR)/%/result.txt: $(ECO_SRC)/applied FORCE
	rm -rf $(ECO_FAULT_DIR)/$* && mkdir -p $(ECO_FAULT_DIR)/$*
	if [ -f tests/cases/$(ECO)_bench_$*.patch ]; then \
	    cp -r $(ECO_SRC)/rtl $(ECO_FAULT_DIR)/$*/rtl && \
	    patch -s -d $(ECO_FAULT_DIR)/$* -p1 < tests/cases/$(ECO)_bench_$*.patch; \
	else \
	    cp -r rtl $(ECO_FAULT_DIR)/$*/rtl; \
	fi
	$(MAKE) --no-print-directory BENCH_DIR=$(ECO_FAULT_DIR)/$* \
	    SIM_RTL="$(addprefix $(ECO_FAULT_DIR)/$*/,$(RTL_FILES))" SIM_BENCH="$(ECO_BENCH_FILES)" \
	    SIM_CHECKS="$(patsubst tb/%,$(ECO_SRC)/tb/%,$(SIM_CHECKS))" $(ECO_FAULT_DIR)/$*/obj_dir/$(SIM_TOP)
	@failed=0; while IFS= read -r entry; do \
	    args=$${entry%% :: *}; pattern=$${entry#* :: }; \
	    log=$(ECO_FAULT_DIR)/$*/$$(echo "$$args" | sed 's/^+//; s/ +/,/g').log; \
	    test -s $$log || $(ECO_FAULT_DIR)/$*/obj_dir/$(SIM_TOP) $(FAULT_RUN_ARGS) $$args +period_ns=$(SIM_PERIOD) \
	        > $$log 2>&1 < /dev/null; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	        echo "$*: $$args passed"; failed=1; \
	    elif ! grep -qE -- "$$pattern" $$log; then \
	        echo "$*: $$args failed without the line $$pattern"; failed=1; \
	    else \
	        echo "$*: $$args caught"; grep -m 1 -E -- "$$pattern" $$log | sed 's/^.*Assertion failed in [^:]*: /    /'; \
	    fi; \
	done < tests/cases/$(ECO)_bench_$*.expect > $@; cat $@; test $$failed -eq 0
