# Scan shift simulation of the routed netlist in poppy, with the kit's cell models
#   make -f tools/scan.mk scan-shift             every chain of the routed netlist
#   make -f tools/scan.mk scan-shift-selftest    the same, then a copy with one chain broken

SCAN_BUILD    ?= $(if $(BUILD),$(BUILD),build/imphal_cfi)
SCAN_NETLIST  ?= $(SCAN_BUILD)/final.v
SCAN_CHAINS   ?= $(SCAN_BUILD)/scan_chains.tsv
SCAN_OUT      ?= build/scan
SCAN_LOG      ?= $(SCAN_OUT)/scan_shift.log
SCAN_THREADS  ?= 4
SCAN_TIMEOUT  ?= 600
SCAN_KIT      ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SCAN_TB       := tests/scan/scan_shift_tb.sv
SCAN_MACROS   := $(wildcard models/fakeram*.v models/fakeregfile*.v)

# The kit models only RVT cells. The LVT and SLVT copies differ in the module
# names alone and leave out the primitives, which the RVT files already define.
SCAN_RVT      := $(wildcard $(SCAN_KIT)/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_COPIES   := $(SCAN_OUT)/cells/asap7sc7p5t_L.v $(SCAN_OUT)/cells/asap7sc7p5t_SL.v

$(SCAN_OUT)/cells/asap7sc7p5t_%.v: $(SCAN_RVT)
	@test -n "$(SCAN_RVT)" || { echo "scan-shift: FAIL, no cell models in $(SCAN_KIT)"; exit 1; }
	@mkdir -p $(@D)
	for file in $(SCAN_RVT); do awk '/^primitive/,/^endprimitive/ {next} {print}' $$file; done \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# One run on a netlist: $(1) netlist, $(2) log. It passes only on a clean exit
# with the closing PASS line and a pass for all 16 chains.
define scan_run
	@test -f $(1) || { echo "scan-shift: FAIL, no netlist $(1) (make final)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-shift: FAIL, no chain list $(SCAN_CHAINS) (make final)"; exit 1; }
	@test -n "$(SCAN_RVT)" || { echo "scan-shift: FAIL, no cell models in $(SCAN_KIT)"; exit 1; }
	@mkdir -p $(dir $(2))
	@start=$$(date +%s.%N); \
	timeout $(SCAN_TIMEOUT) poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -nospecify \
	  --top scan_shift_tb $(SCAN_RVT) $(SCAN_COPIES) $(SCAN_MACROS) $(1) $(SCAN_TB) \
	  +chains=$(SCAN_CHAINS) > $(2) 2>&1; \
	status=$$?; \
	seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	cat $(2); \
	passed=$$(grep -c -E ' pass$$' $(2)); \
	if [ $$status -eq 0 ] && [ $$passed -eq 16 ] && grep -q '^SCAN SHIFT PASS:' $(2) \
	   && ! grep -q -i -E 'error|fatal|SCAN SHIFT FAIL' $(2); then \
	  printf 'scan-shift: PASS on %s with %s, %s s\n' $(1) $(SCAN_CHAINS) $$seconds; \
	else \
	  printf 'scan-shift: FAIL on %s with %s (exit %s, %s of 16 chains passed), %s s\n' $(1) $(SCAN_CHAINS) $$status $$passed $$seconds; \
	  exit 1; \
	fi
endef

.PHONY: scan-shift scan-shift-selftest

scan-shift: $(SCAN_COPIES)
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_LOG))

# Chain 3 with the scan inputs of positions 100 and 400 swapped skips 300
# flops. The check must fail that chain alone and pass the other 15.
SCAN_BROKEN := $(SCAN_OUT)/broken/final.v

scan-shift-selftest: scan-shift
	@mkdir -p $(dir $(SCAN_BROKEN))
	python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --chain 3 --positions 100 400 --out $(SCAN_BROKEN)
	@if $(MAKE) --no-print-directory -f tools/scan.mk scan-shift SCAN_NETLIST=$(SCAN_BROKEN) SCAN_CHAINS=$(SCAN_CHAINS) \
	     SCAN_LOG=$(dir $(SCAN_BROKEN))scan_shift.log > $(SCAN_OUT)/selftest.log 2>&1; then \
	  cat $(SCAN_OUT)/selftest.log; echo "scan-shift-selftest: FAIL, the broken chain passed"; exit 1; \
	fi; \
	cat $(SCAN_OUT)/selftest.log; \
	if grep -q -E '^ +3 +clk .* FAIL$$' $(SCAN_OUT)/selftest.log \
	   && [ $$(grep -c -E ' pass$$' $(SCAN_OUT)/selftest.log) -eq 15 ] \
	   && grep -q '^SCAN SHIFT FAIL: 1 of 16 chains' $(SCAN_OUT)/selftest.log; then \
	  echo "scan-shift-selftest: PASS, chain 3 failed on the broken copy"; \
	else \
	  echo "scan-shift-selftest: FAIL, the broken copy did not fail chain 3 alone"; exit 1; \
	fi
