# Metal-only change: patched copy of the sources, its bench and reset check

METAL_DIR     := build/imphal_cfi_metal
METAL_SRC     := $(METAL_DIR)/src
METAL_JSON    := $(METAL_SRC)/design.json
METAL_PATCHES := eco/metal/rtl.patch eco/metal/bench.patch
METAL_TREES   := rtl tb model models tests/cases
METAL_INPUTS  := $(shell find $(METAL_TREES) -type f -not -path '*/__pycache__/*' -not -name '*.pyc') \
                 $(METAL_PATCHES) design.json scripts/metal_design.py
METAL_MODELS   = $(wildcard $(METAL_SRC)/models/*.v) $(METAL_SRC)/tb/models/icg_model.sv

.PHONY: metal-source metal-bench metal-bench-selftest metal-xreset

# The copy is made afresh each time. A hunk that does not apply exactly stops
# the build, because patch would otherwise leave a half-patched file.
$(METAL_JSON): $(METAL_INPUTS)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests
	cp -r rtl tb model models $(METAL_SRC)/
	cp -r tests/cases $(METAL_SRC)/tests/
	find $(METAL_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(METAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(METAL_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "metal-source: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@if [ -n "$$(find $(METAL_SRC) -name '*.rej' -o -name '*.orig')" ]; then \
	  echo "metal-source: FAIL, rejected hunks in $(METAL_SRC)"; exit 1; \
	fi
	python3 scripts/metal_design.py design.json $(METAL_SRC) > $@.new
	mv $@.new $@

metal-source: $(METAL_JSON)

# Every bench run on the patched RTL, as sign-off runs them
metal-bench: $(METAL_JSON)
	$(MAKE) --no-print-directory -f tools/bench.mk verilator DESIGN_JSON=$(METAL_JSON) \
	  BENCH_OUT=$(METAL_DIR)/bench MODELS="$(METAL_MODELS)"

# The patched bench on the frozen RTL must fail in exactly the runs that read
# the identification or carry the drop count past its stop
METAL_FROZEN_OUT   := $(METAL_DIR)/bench_frozen_rtl
METAL_FROZEN_FILES  = $(shell python3 -c 'import json; \
  frozen = json.load(open("design.json")); metal = json.load(open("$(METAL_JSON)")); \
  print(" ".join(frozen["files"] + metal["bench"]["files"]))')
METAL_FAILING      := test=single test=malformed test=ring_reset

metal-bench-selftest: $(METAL_JSON)
	@mkdir -p $(METAL_FROZEN_OUT)
	@if $(MAKE) --no-print-directory -f tools/bench.mk verilator DESIGN_JSON=$(METAL_JSON) \
	     BENCH_OUT=$(METAL_FROZEN_OUT) MODELS="$(METAL_MODELS)" BENCH_FILES="$(METAL_FROZEN_FILES)" \
	     > $(METAL_FROZEN_OUT)/selftest.log 2>&1; then \
	  cat $(METAL_FROZEN_OUT)/selftest.log; \
	  echo "metal-bench-selftest: FAIL, the patched bench passed on the frozen RTL"; exit 1; \
	fi; \
	cat $(METAL_FROZEN_OUT)/selftest.log; \
	failed=$$(sed -n 's/^.*FAIL  \([^:]*\):.*/\1/p' $(METAL_FROZEN_OUT)/selftest.log | sort | xargs); \
	if [ "$$failed" != "$$(echo $(METAL_FAILING) | tr ' ' '\n' | sort | xargs)" ]; then \
	  echo "metal-bench-selftest: FAIL, runs that failed: $$failed"; exit 1; \
	fi; \
	grep -q 'register 06 reads 00000004, expected 0000ffff' $(METAL_FROZEN_OUT)/logs/test=malformed.log \
	  || { echo "metal-bench-selftest: FAIL, malformed did not fail on the drop count"; exit 1; }; \
	grep -q '43464901' $(METAL_FROZEN_OUT)/logs/test=single.log \
	  || { echo "metal-bench-selftest: FAIL, single did not fail on the identification"; exit 1; }; \
	echo "metal-bench-selftest: PASS, $(METAL_FAILING) failed on the frozen RTL"

# Four-state reset check of the patched RTL
metal-xreset: $(METAL_JSON)
	$(MAKE) --no-print-directory -f tools/xreset.mk xreset XRESET_RTL=$(METAL_SRC)/rtl \
	  XRESET_OUT=$(METAL_DIR)/xreset XRESET_MODELS="$(METAL_MODELS)"
