# Spectral engine unit test: make -f tools/unit_spectral.mk [poppy|verilator]
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build/spectral/unit
SEED ?= 1
STALL ?= 30
THREADS ?= 4

SOURCES := \
	$(ROOT)/rtl/cfi_clock_gate.sv \
	$(ROOT)/rtl/cfi_delay_ram.sv \
	$(ROOT)/rtl/cfi_fft_butterfly.sv \
	$(ROOT)/rtl/cfi_fft_delay.sv \
	$(ROOT)/rtl/cfi_fft_twiddle_rom.sv \
	$(ROOT)/rtl/cfi_fft_twiddle.sv \
	$(ROOT)/rtl/cfi_fft64.sv \
	$(ROOT)/rtl/cfi_window.sv \
	$(ROOT)/rtl/cfi_power.sv \
	$(ROOT)/rtl/cfi_spectral.sv \
	$(ROOT)/models/fakeregfile_32x46.v \
	$(ROOT)/tb/models/icg_model.sv \
	$(ROOT)/tests/unit/spectral/tb_spectral.sv

.PHONY: all poppy verilator vectors clean

all: poppy verilator

VECTORS := $(BUILD)/vectors-$(SEED)

vectors: $(VECTORS)/counts.hex

$(VECTORS)/counts.hex: $(ROOT)/tests/unit/spectral/make_vectors.py $(ROOT)/model/spectral.py
	python3 $(ROOT)/model/spectral.py
	python3 $< $(VECTORS) --seed $(SEED)

poppy: vectors
	mkdir -p $(BUILD)/poppy
	cd $(BUILD)/poppy && poppy sim --threads $(THREADS) --top tb_spectral --seed $(SEED) \
		$(SOURCES) +vectors=$(VECTORS) +seed=$(SEED) +stall=$(STALL)

verilator: vectors
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-WIDTHEXPAND -Wno-DECLFILENAME \
		--top-module tb_spectral --Mdir $(BUILD)/verilator $(SOURCES) -o tb_spectral
	$(BUILD)/verilator/tb_spectral +vectors=$(VECTORS) +seed=$(SEED) +stall=$(STALL)

clean:
	rm -rf $(BUILD)
