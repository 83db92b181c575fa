# Clutter-fit lane unit testbench, run with the simulator (poppy) and with Verilator
#   make -f tools/unit_lane.mk              both simulators
#   make -f tools/unit_lane.mk verilator    Verilator only

LANE_OUT     ?= build/lane/unit
LANE_CASES   ?= 300
SEED         ?= 1
UNIT_THREADS ?= 4

LANE_VECTORS = $(LANE_OUT)/lane_vectors_$(LANE_CASES)_$(SEED).hex
LANE_FILES   = tb/models/icg_model.sv models/fakeram7_64x28.v rtl/cfi_clock_gate.sv \
               rtl/cfi_spectrum_ram.sv rtl/cfi_lane_log.sv rtl/cfi_lane_exp.sv \
               rtl/cfi_lane_cosine.sv rtl/cfi_lane_fit_table.sv rtl/cfi_lane_multiplier.sv \
               rtl/cfi_lane_sweep.sv rtl/cfi_lane_fit.sv rtl/cfi_lane_converge.sv \
               rtl/cfi_lane.sv tests/unit/lane/tb_lane.sv

.PHONY: all poppy verilator vectors
all: poppy verilator

vectors: $(LANE_VECTORS)
$(LANE_VECTORS): model/lane.py
	mkdir -p $(LANE_OUT)
	python3 model/lane.py selftest
	python3 model/lane.py vectors --count $(LANE_CASES) --seed $(SEED) --output $@

poppy: $(LANE_VECTORS)
	poppy sim --threads $(UNIT_THREADS) --top tb_lane --seed $(SEED) $(LANE_FILES) \
	  +vectors=$(LANE_VECTORS) +cases=$(LANE_CASES)

verilator: $(LANE_VECTORS)
	verilator --binary --timing --assert -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  --top-module tb_lane --Mdir $(LANE_OUT)/obj $(LANE_FILES)
	$(LANE_OUT)/obj/Vtb_lane +vectors=$(LANE_VECTORS) +cases=$(LANE_CASES) \
	  +verilator+seed+$(SEED) +verilator+rand+reset+2
