# Datapath unit testbenches, run with the simulator (poppy) and with Verilator
#   make -f tools/unit_datapath.mk            every bench in both simulators
#   make -f tools/unit_datapath.mk whiten     one bench in both
#   make -f tools/unit_datapath.mk ingress UNIT_ARGS=+test=core_reset
#                                             one test of a bench in both

UNIT_OUT     ?= build/datapath/unit
VECTORS      ?= $(UNIT_OUT)/vectors
SEED         ?= 1
UNIT_THREADS ?= 4
UNIT_ARGS    ?=

BENCH_DIR    = tests/unit/datapath
BENCHES      = whiten corner_turn ingress integrator
MODELS       = tb/models/icg_model.sv models/fakeram7_256x32.v
COMMON       = rtl/cfi_pkg.sv rtl/cfi_clock_gate.sv rtl/cfi_bank_ram.sv $(MODELS)

RTL_whiten      = rtl/cfi_whiten.sv
RTL_corner_turn = rtl/cfi_corner_turn.sv
RTL_ingress     = rtl/cfi_sync.sv rtl/cfi_reset_sync.sv rtl/cfi_ingress.sv
RTL_integrator  = rtl/cfi_integrator.sv rtl/cfi_egress.sv

.PHONY: all vectors $(BENCHES)
all: $(BENCHES)

vectors: $(VECTORS)/whiten.hex
$(VECTORS)/whiten.hex: $(BENCH_DIR)/make_vectors.py model/datapath.py
	python3 $(BENCH_DIR)/make_vectors.py $(VECTORS) $(SEED)

# Each bench: the simulator first, then Verilator as the sign-off bench runs
define unit_bench
$(1): vectors
	poppy sim --threads $(UNIT_THREADS) --top tb_$(1) --seed $(SEED) $(COMMON) $(RTL_$(1)) \
	  $(BENCH_DIR)/tb_$(1).sv +vectors=$(VECTORS) $(UNIT_ARGS)
	verilator --binary --timing -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_$(1) --Mdir $(UNIT_OUT)/obj_$(1) $(COMMON) $(RTL_$(1)) $(BENCH_DIR)/tb_$(1).sv
	$(UNIT_OUT)/obj_$(1)/Vtb_$(1) +vectors=$(VECTORS) +verilator+seed+$(SEED) $(UNIT_ARGS)
endef

$(foreach bench,$(BENCHES),$(eval $(call unit_bench,$(bench))))
