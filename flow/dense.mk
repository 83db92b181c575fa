# The smaller-outline derivative: the metal-only change's function (the
# patched copy that scripts/dense_source.mk makes), spare cells as in the
# spare-cell revision, and a die of 231.12 x 115.56 um. flow/config.mk reads
# this file when DENSE=1. Its die, placement density and egress place are in
# flow/dense.tcl, which only this build reads: the stages source it in place
# of the hook file, and it sources that file in turn.

export FLOW_SPARES := 1
GRADE_TAG := dense

DENSE_RTL_DIR := build/$(DESIGN)_dense/src/rtl
RTL_FILES := $(DENSE_RTL_DIR)/cfi_pkg.sv \
             $(sort $(filter-out $(DENSE_RTL_DIR)/cfi_pkg.sv,$(patsubst rtl/%,$(DENSE_RTL_DIR)/%,$(wildcard rtl/*.sv))))

export FLOW_HOOKS := flow/dense.tcl
STAMP_EXTRA := tools/hooks.tcl

# The floorplan check holds the derivative's own start, at most 72%
FLOORPLAN_START_MAX := 72

# Its sign-off configuration, committed views and scan simulation folder
SIGNOFF_CONFIG  := signoff/$(DESIGN)_dense.toml
VIEWS_COMMITTED := views/dense
SCAN_OUT        := build/scan_dense
