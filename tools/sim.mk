SIM_PYTHON ?= python3
SIM_THREADS ?= 4
BENCH_DIR ?= build/bench
XCHECK_DIR ?= build/xcheck

design_field = $(shell $(SIM_PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')

SIM_RTL ?= $(call design_field," ".join(d["files"]))
SIM_BENCH := $(call design_field," ".join(d["bench"]["files"]))
SIM_TOP := $(call design_field,d["bench"]["top"])
SIM_TIMESCALE := $(call design_field,d["bench"]["timescale"])
SIM_PERIOD := $(call design_field,d["clocks"][0]["period_ns"])

# sign-off brings the kit's cells, these runs take the clock gate from the bench
SIM_CELLS := tb/icg_cell_model.sv

# checks that read signals inside the design, which the sign-off command's bench may not
SIM_CHECKS := tb/apb_hold_check.sv
SIM_SOURCES = $(SIM_RTL) $(SIM_CELLS) $(SIM_CHECKS) $(SIM_BENCH)

BENCH_BIN := $(BENCH_DIR)/obj_dir/$(SIM_TOP)
BENCH_ARGS ?=

.PHONY: bench xcheck

$(BENCH_BIN): design.json $(SIM_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale $(SIM_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
	    -j $(SIM_THREADS) --Mdir $(BENCH_DIR)/obj_dir --top-module $(SIM_TOP) -o $(SIM_TOP) \
	    $(SIM_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { grep -E '^%Error' $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line, apart from the simulator's own closing lines, is BENCH PASS.
bench: $(BENCH_BIN)
	@$(SIM_PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(BENCH_DIR)/runs.txt
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=$(BENCH_DIR)/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BIN) $(BENCH_ARGS) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	        result=pass; \
	    else \
	        result="FAIL: $$last"; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-26s %6.2f s  %s\n' "$$name" "$$seconds" "$$result"; \
	done < $(BENCH_DIR)/runs.txt; \
	printf 'all runs %.2f s\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	grep -h '^FIGURE' $(BENCH_DIR)/*.log; \
	test $$failed -eq 0

# four-state run from power-up: no unknown control output, register or table entry
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(abspath $(SIM_SOURCES)) > $(XCHECK_DIR)/files.f
	cd $(XCHECK_DIR) && poppy sim -f files.f --top $(SIM_TOP) --timescale $(SIM_TIMESCALE) \
	    --threads 1 --build-threads $(SIM_THREADS) +test=readback +short +period_ns=$(SIM_PERIOD) \
	    > xcheck.log 2>&1; \
	    status=$$?; tail -n 3 xcheck.log; \
	    test $$status -eq 0 && test "$$(grep -v '^- ' xcheck.log | tail -n 1)" = "BENCH PASS"
