# Control unit testbenches (wrappers, ring and commit, sequencer), run with
# the simulator (poppy, four states) and with Verilator
#   make -f tools/unit_control.mk              both simulators
#   make -f tools/unit_control.mk verilator    Verilator only
#   make -f tools/unit_control.mk selftest     broken copies of the RTL must fail

CONTROL_OUT  ?= build/control/unit
SEED         ?= 1
UNIT_THREADS ?= 4

WRAPPER_FILES   = tb/models/icg_model.sv rtl/cfi_clock_gate.sv rtl/cfi_sync.sv \
                  rtl/cfi_reset_sync.sv tests/unit/control/wrappers_tb.sv
CONTROL_RTL     = tb/models/icg_model.sv rtl/cfi_clock_gate.sv rtl/cfi_pkg.sv rtl/cfi_sync.sv rtl/cfi_reset_sync.sv rtl/cfi_ring.sv \
                  rtl/cfi_config_sync.sv rtl/cfi_sequencer.sv
CONTROL_TESTS   = defaults frames commit ring_reset core_reset status first_cycle reload_write status_reset all
SEQUENCER_TESTS = fast lanes entries

VERILATOR = verilator --binary --timing --assert -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
            --x-assign unique --x-initial unique
VERILATOR_RUN = +verilator+seed+$(SEED) +verilator+rand+reset+2
POPPY = poppy sim --threads $(UNIT_THREADS) --seed $(SEED)

# A run passes when its log has TEST PASS and no failure
JUDGE = judge() { if grep -q '^TEST PASS' "$$1" && ! grep -q -E 'TEST FAIL|%Error|ERROR' "$$1"; then \
          echo "pass  $$2"; else echo "FAIL  $$2 (see $$1)"; status=1; fi; }; status=0

.PHONY: all poppy verilator selftest
all: poppy verilator

poppy:
	mkdir -p $(CONTROL_OUT)/poppy
	@$(JUDGE); log=$(CONTROL_OUT)/poppy; \
	$(POPPY) --top wrappers_tb $(WRAPPER_FILES) > $$log/wrappers.log 2>&1; \
	judge $$log/wrappers.log "poppy wrappers"; \
	for test in $(CONTROL_TESTS); do \
	  $(POPPY) --top control_tb $(CONTROL_RTL) tests/unit/control/control_tb.sv +test=$$test \
	    > $$log/control_$$test.log 2>&1; \
	  judge $$log/control_$$test.log "poppy control $$test"; \
	done; \
	for test in $(SEQUENCER_TESTS); do \
	  $(POPPY) --top sequencer_tb rtl/cfi_pkg.sv rtl/cfi_sequencer.sv tests/unit/control/sequencer_tb.sv \
	    +test=$$test > $$log/sequencer_$$test.log 2>&1; \
	  judge $$log/sequencer_$$test.log "poppy sequencer $$test"; \
	done; \
	exit $$status

verilator:
	mkdir -p $(CONTROL_OUT)/verilator
	$(VERILATOR) --top-module wrappers_tb --Mdir $(CONTROL_OUT)/verilator/wrappers $(WRAPPER_FILES) -o wrappers_tb
	$(VERILATOR) --top-module control_tb --Mdir $(CONTROL_OUT)/verilator/control \
	  $(CONTROL_RTL) tests/unit/control/control_tb.sv -o control_tb
	$(VERILATOR) --top-module sequencer_tb --Mdir $(CONTROL_OUT)/verilator/sequencer \
	  rtl/cfi_pkg.sv rtl/cfi_sequencer.sv tests/unit/control/sequencer_tb.sv -o sequencer_tb
	@$(JUDGE); log=$(CONTROL_OUT)/verilator; \
	$$log/wrappers/wrappers_tb $(VERILATOR_RUN) > $$log/wrappers.log 2>&1; \
	judge $$log/wrappers.log "verilator wrappers"; \
	for test in $(CONTROL_TESTS); do \
	  $$log/control/control_tb +test=$$test $(VERILATOR_RUN) > $$log/control_$$test.log 2>&1; \
	  judge $$log/control_$$test.log "verilator control $$test"; \
	done; \
	for test in $(SEQUENCER_TESTS); do \
	  $$log/sequencer/sequencer_tb +test=$$test $(VERILATOR_RUN) > $$log/sequencer_$$test.log 2>&1; \
	  judge $$log/sequencer_$$test.log "verilator sequencer $$test"; \
	done; \
	exit $$status

# Each broken copy must make its testbench fail
BROKEN_RING      = s/acting \&\& op_write \&\& !commit_pending/acting \&\& op_write/
BROKEN_SEQUENCER = s/assign no_entry = (next_sub == 2.d0) \&\& !entry_free;/assign no_entry = !entry_free;/

selftest:
	rm -rf $(CONTROL_OUT)/selftest
	mkdir -p $(CONTROL_OUT)/selftest/rtl
	cp $(CONTROL_RTL) $(CONTROL_OUT)/selftest/rtl/
	sed -i '$(BROKEN_RING)' $(CONTROL_OUT)/selftest/rtl/cfi_ring.sv
	sed -i '$(BROKEN_SEQUENCER)' $(CONTROL_OUT)/selftest/rtl/cfi_sequencer.sv
	! cmp -s rtl/cfi_ring.sv $(CONTROL_OUT)/selftest/rtl/cfi_ring.sv
	! cmp -s rtl/cfi_sequencer.sv $(CONTROL_OUT)/selftest/rtl/cfi_sequencer.sv
	cd $(CONTROL_OUT)/selftest && $(POPPY) --top control_tb $(addprefix rtl/,$(notdir $(CONTROL_RTL))) \
	  $(CURDIR)/tests/unit/control/control_tb.sv +test=commit > control.log 2>&1 || true
	cd $(CONTROL_OUT)/selftest && $(POPPY) --top sequencer_tb rtl/cfi_pkg.sv rtl/cfi_sequencer.sv \
	  $(CURDIR)/tests/unit/control/sequencer_tb.sv +test=entries > sequencer.log 2>&1 || true
	@if grep -q '^TEST FAIL' $(CONTROL_OUT)/selftest/control.log && grep -q '^TEST FAIL' $(CONTROL_OUT)/selftest/sequencer.log; then \
	  echo "pass  selftest: both broken copies fail"; \
	else \
	  echo "FAIL  selftest: a broken copy passed"; exit 1; \
	fi
