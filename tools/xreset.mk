# Four-state reset check of the RTL in poppy
#   make -f tools/xreset.mk xreset             both runs on rtl/
#   make -f tools/xreset.mk xreset-selftest    the same, then a copy with out_valid's reset removed

XRESET_RTL     ?= rtl
XRESET_OUT     ?= build/xreset/check
XRESET_THREADS ?= 4
XRESET_TIMEOUT ?= 60
XRESET_SEED    ?= 1

XRESET_TB      := tests/xreset/xreset_start.sv tests/xreset/xreset_tb.sv
XRESET_MODELS  := $(wildcard models/*.v) tb/models/icg_model.sv
XRESET_FILES    = $(XRESET_RTL)/cfi_pkg.sv \
                  $(filter-out $(XRESET_RTL)/cfi_pkg.sv,$(wildcard $(XRESET_RTL)/*.sv)) \
                  $(XRESET_MODELS) $(XRESET_TB)

# A stalled consumer with the shortest resets that the pins allow, and an
# idle consumer with the core reset ending well after the ring reset
XRESET_RUNS    := stalled +out_ready=0 +core_reset_cycles=4 +ring_reset_cycles=4|\
                  idle +out_ready=1 +core_reset_cycles=300 +ring_reset_cycles=10

XRESET_COMMIT   = $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
XRESET_CHANGED  = $(shell git diff --quiet HEAD -- $(XRESET_RTL) models tb/models 2>/dev/null || echo ", with local changes")

# A run passes on a clean exit with XRESET PASS, no XRESET FAIL and no
# message of the simulator that reports an error.
define xreset_run
	@mkdir -p $(XRESET_OUT)
	@for file in $(XRESET_FILES); do \
	  test -f $$file || { echo "xreset: FAIL, missing file $$file"; exit 1; }; \
	done
	@test -f $(XRESET_RTL)/imphal_cfi.sv || { echo "xreset: FAIL, no imphal_cfi.sv in $(XRESET_RTL)"; exit 1; }
	@test -n "$(wildcard models/*.v)" || { echo "xreset: FAIL, no macro models in models/"; exit 1; }
	@echo "xreset: RTL in $(XRESET_RTL), commit $(XRESET_COMMIT)$(XRESET_CHANGED)"
	@status=0; \
	runs='$(XRESET_RUNS)'; IFS='|'; for run in $$runs; do \
	  IFS=' '; set -- $$run; name=$$1; shift; log=$(XRESET_OUT)/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout $(XRESET_TIMEOUT) poppy sim --threads $(XRESET_THREADS) --build-threads $(XRESET_THREADS) \
	    --timescale 1ns/1ps --top xreset_tb --seed $(XRESET_SEED) $(XRESET_FILES) "$$@" > $$log 2>&1; \
	  exit_code=$$?; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  grep -E '^(xreset:|XRESET)' $$log | sed "s/^/  $$name  /"; \
	  if [ $$exit_code -eq 124 ]; then \
	    echo "xreset: FAIL $$name, stopped after $(XRESET_TIMEOUT) s"; status=1; \
	  elif [ $$exit_code -eq 0 ] && grep -q '^XRESET PASS$$' $$log \
	       && ! grep -q -E '^XRESET FAIL|^(ERROR|FATAL)|error:' $$log; then \
	    echo "xreset: pass $$name, $$seconds s"; \
	  else \
	    echo "xreset: FAIL $$name (exit $$exit_code), $$seconds s, see $$log"; \
	    grep -q '^XRESET' $$log || grep -m 3 -E '^(ERROR|FATAL)|error:' $$log | sed "s/^/  $$name  /"; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "XRESET PASS on $(XRESET_RTL)"; else echo "XRESET FAIL on $(XRESET_RTL)"; fi; \
	exit $$status
endef

.PHONY: xreset xreset-selftest

xreset:
	$(call xreset_run)

# The copy drops the reset terms of out_valid in cfi_egress.sv. Both runs
# must then fail, and the stalled one on an unknown out_valid.
XRESET_BROKEN := build/xreset/broken

xreset-selftest: xreset
	@rm -rf $(XRESET_BROKEN) && mkdir -p $(XRESET_BROKEN)
	cp -r rtl $(XRESET_BROKEN)/rtl
	sed -i 's/^\(  assign \(hold\|load\)_term = \(out_valid\|load\)\) && !rst;/\1;/' $(XRESET_BROKEN)/rtl/cfi_egress.sv
	@if cmp -s rtl/cfi_egress.sv $(XRESET_BROKEN)/rtl/cfi_egress.sv; then \
	  echo "xreset-selftest: FAIL, the edit of cfi_egress.sv matched nothing"; exit 1; \
	fi
	diff rtl/cfi_egress.sv $(XRESET_BROKEN)/rtl/cfi_egress.sv || true
	@if $(MAKE) --no-print-directory -f tools/xreset.mk xreset XRESET_RTL=$(XRESET_BROKEN)/rtl \
	     XRESET_OUT=$(XRESET_BROKEN)/check > $(XRESET_BROKEN)/selftest.log 2>&1; then \
	  cat $(XRESET_BROKEN)/selftest.log; echo "xreset-selftest: FAIL, the broken copy passed"; exit 1; \
	fi; \
	cat $(XRESET_BROKEN)/selftest.log; \
	if grep -q '^xreset: FAIL stalled' $(XRESET_BROKEN)/selftest.log \
	   && grep -q '^xreset: FAIL idle' $(XRESET_BROKEN)/selftest.log \
	   && grep -q '^  stalled  xreset: .* out_valid unknown$$' $(XRESET_BROKEN)/selftest.log; then \
	  echo "xreset-selftest: PASS, both runs failed on the broken copy"; \
	else \
	  echo "xreset-selftest: FAIL, the broken copy did not fail as expected"; exit 1; \
	fi
