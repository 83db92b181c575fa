# Top-level testbench in Verilator as sign-off runs it, and in poppy
#   make -f tools/bench.mk [verilator | poppy | cases | run RUN='+test=commit']

BENCH_OUT     ?= build/bench
BENCH_THREADS ?= 4
PERIOD_NS     ?= 0.9
POPPY_SEED    ?= 1
DESIGN_JSON   ?= design.json

BENCH_TOP     = imphal_cfi_tb
BENCH_BIN     = $(BENCH_OUT)/obj/V$(BENCH_TOP)
MODELS        = $(wildcard models/*.v) tb/models/icg_model.sv

DEFAULT_FILES = rtl/cfi_pkg.sv $(filter-out rtl/cfi_pkg.sv,$(wildcard rtl/*.sv)) \
                tb/cfi_tb_pkg.sv tb/imphal_cfi_tb.sv
DEFAULT_RUNS  = +test=workload|+test=single|+test=backpressure +seed=1|+test=backpressure +seed=2|\
                +test=egress_hold|+test=malformed|+test=arithmetic|+test=commit +seed=1|\
                +test=fit_sweep|+test=core_reset|+test=core_reset_phases|+test=ring_reset

# Runs and files as design.json lists them, if it is there
ifneq ($(wildcard $(DESIGN_JSON)),)
JSON_READ     = python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); $(1)'
BENCH_FILES   = $(shell $(call JSON_READ,print(" ".join(d["files"] + d["bench"]["files"]))))
BENCH_RUNS    = $(shell $(call JSON_READ,print("|".join(d["bench"]["plusargs"]))))
else
BENCH_FILES   = $(DEFAULT_FILES)
BENCH_RUNS    = $(strip $(DEFAULT_RUNS))
endif
ALL_FILES     = $(BENCH_FILES) $(filter-out $(BENCH_FILES),$(MODELS))

# A run passes when its last line is BENCH PASS and nothing failed on the way.
# Verilator's own closing lines start with a dash and are skipped.
define judge
	last=$$(grep -v '^- ' $(1) | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|\$$error' $(1); then \
	  echo "pass  $(2)"; \
	else \
	  echo "FAIL  $(2): $$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion' $(1))"; exit 1; \
	fi
endef

.PHONY: all build run verilator poppy cases
all: verilator

$(BENCH_BIN): $(ALL_FILES)
	@mkdir -p $(BENCH_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -j $(BENCH_THREADS) --top-module $(BENCH_TOP) --Mdir $(BENCH_OUT)/obj $(ALL_FILES) > $(BENCH_OUT)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_OUT)/build.log; exit 1; }

build: $(BENCH_BIN)

# Every run from the project root, with the clock period appended last
verilator: $(BENCH_BIN)
	@mkdir -p $(BENCH_OUT)/logs; status=0; total=0; \
	runs='$(BENCH_RUNS)'; IFS='|'; for args in $$runs; do \
	  IFS=' '; name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); log=$(BENCH_OUT)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BIN) +verilator+quiet $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  printf '%6.2f s  ' $$seconds; \
	  ( $(call judge,$$log,$$name) ) || status=1; \
	  grep '^FIGURE' $$log | sed 's/^/          /'; \
	done; \
	printf '%6.2f s  total\n' $$total; exit $$status

run: $(BENCH_BIN)
	$(BENCH_BIN) $(RUN) +period_ns=$(PERIOD_NS)

poppy:
	@mkdir -p $(BENCH_OUT)/poppy; status=0; \
	runs='$(BENCH_RUNS)'; IFS='|'; for args in $$runs; do \
	  IFS=' '; name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); log=$(BENCH_OUT)/poppy/$$name.log; \
	  poppy sim --threads $(BENCH_THREADS) --timescale 1ns/1ps --top $(BENCH_TOP) --seed $(POPPY_SEED) \
	    $(ALL_FILES) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  ( $(call judge,$$log,$$name) ) || status=1; \
	done; exit $$status

cases:
	python3 model/cfi_model.py
	python3 tests/cases/gen_cases.py --check
