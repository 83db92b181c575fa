# The smaller-outline derivative: patched copy of the sources, its bench and
# reset check. The patches are the fixed list in eco/dense/.

DENSE_DIR     := build/imphal_cfi_dense
DENSE_SRC     := $(DENSE_DIR)/src
DENSE_JSON    := $(DENSE_SRC)/design.json
DENSE_PATCHES := eco/dense/rtl.patch eco/dense/bench.patch
DENSE_TREES   := rtl tb model models tests/cases
DENSE_INPUTS  := $(shell find $(DENSE_TREES) -type f -not -path '*/__pycache__/*' -not -name '*.pyc') \
                 $(DENSE_PATCHES) design.json scripts/metal_design.py
DENSE_MODELS   = $(wildcard $(DENSE_SRC)/models/*.v) $(DENSE_SRC)/tb/models/icg_model.sv

.PHONY: dense-source dense-bench dense-xreset

# The copy is made afresh each time; a hunk that does not apply exactly stops
# the build
$(DENSE_JSON): $(DENSE_INPUTS)
	rm -rf $(DENSE_SRC)
	mkdir -p $(DENSE_SRC)/tests
	cp -r rtl tb model models $(DENSE_SRC)/
	cp -r tests/cases $(DENSE_SRC)/tests/
	find $(DENSE_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(DENSE_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(DENSE_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "dense-source: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@if [ -n "$$(find $(DENSE_SRC) -name '*.rej' -o -name '*.orig')" ]; then \
	  echo "dense-source: FAIL, rejected hunks in $(DENSE_SRC)"; exit 1; \
	fi
	python3 scripts/metal_design.py design.json $(DENSE_SRC) > $@.new
	mv $@.new $@

dense-source: $(DENSE_JSON)

# The derivative's RTL files are made by the copy
$(patsubst rtl/%,$(DENSE_SRC)/rtl/%,$(wildcard rtl/*.sv)): $(DENSE_JSON)

# Every bench run on the patched RTL, as sign-off runs them
dense-bench: $(DENSE_JSON)
	$(MAKE) --no-print-directory -f tools/bench.mk verilator DESIGN_JSON=$(DENSE_JSON) \
	  BENCH_OUT=$(DENSE_DIR)/bench MODELS="$(DENSE_MODELS)"

# Four-state reset check of the patched RTL
dense-xreset: $(DENSE_JSON)
	$(MAKE) --no-print-directory -f tools/xreset.mk xreset XRESET_RTL=$(DENSE_SRC)/rtl \
	  XRESET_OUT=$(DENSE_DIR)/xreset XRESET_MODELS="$(DENSE_MODELS)"
