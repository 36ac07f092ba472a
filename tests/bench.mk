PYTHON ?= python3
VERILATOR ?= verilator
BENCH_DESIGN ?= design.json
BENCH_DIR ?= build/bench
BENCH_JOBS ?= 6
BENCH_TIMEOUT ?= 300

bench_query = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); $(1)')

BENCH_TOP = $(call bench_query,print(d["bench"]["top"]))
BENCH_SOURCES = $(call bench_query,print(" ".join(d["files"] + d["bench"]["files"])))
BENCH_INCLUDES = $(call bench_query,print(" ".join("-I" + path for path in d["inc"] + d["bench"]["inc"])))
BENCH_TIMESCALE = $(call bench_query,print(d["bench"].get("timescale") or "1ns/1ps"))
BENCH_PERIOD = $(call bench_query,print(d["clocks"][0]["period_ns"]))
BENCH_MODELS = $(wildcard tests/models/*.v)
BENCH_BINARY = $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build

bench-build:
	@test -f $(BENCH_DESIGN) || { echo "bench: $(BENCH_DESIGN) is missing"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) \
	  -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) -Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) \
	  $(BENCH_INCLUDES) $(BENCH_SOURCES) $(BENCH_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# every run of the design's bench list, judged as sign-off judges it: the last line of the
# run's own output must be BENCH PASS (the simulator's closing lines start with "- ")
bench: bench-build
	@$(PYTHON) -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print("\n".join(d["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while IFS= read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $(BENCH_BINARY) $$arguments +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-24s PASS %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-24s FAIL %6.1f s  %s\n' "$$name" "$$seconds" "$$last"; \
	    failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed
