# Design, kit and stage settings shared by every step

DESIGN      := imphal_cfi
BUILD       := build/$(DESIGN)

# Speed grade: GRADE=1200 builds the 1.2 GHz grade of the base revision from
# the same RTL and scripts in a folder of its own, with what differs set in
# flow/grade_1200.mk
GRADE       ?=
GRADE_TAG   :=
ifneq ($(GRADE),)
BUILD       := build/$(DESIGN)_$(GRADE)
include flow/grade_$(GRADE).mk
endif

# Spare-cell revision: SPARES=1 builds the base with spare cells in a folder
# of its own, with what differs set in flow/spares.mk
SPARES      ?=
ifneq ($(SPARES),)
BUILD       := build/$(DESIGN)_spare
include flow/spares.mk
endif

# Smaller-outline derivative: DENSE=1 builds the patched RTL with spare cells
# in a smaller slot, in a folder of its own, with what differs set in
# flow/dense.mk and flow/dense.tcl
DENSE       ?=
ifneq ($(DENSE),)
BUILD       := build/$(DESIGN)_dense
include flow/dense.mk
endif
PLATFORM    ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR     := $(PLATFORM)/lib/NLDM
LEF_DIR     := $(PLATFORM)/lef

# RTL, package first
RTL_FILES   ?= rtl/cfi_pkg.sv $(sort $(filter-out rtl/cfi_pkg.sv,$(wildcard rtl/*.sv)))

# Constraints by mode
FUNC_SDC    ?= constraints/func.sdc
SHIFT_SDC   ?= $(wildcard constraints/shift.sdc)

# Threshold voltages: synthesis maps to LVT and RVT, repair may add SLVT
SYNTH_VT    ?= LVT RVT
PNR_VT      ?= LVT RVT SLVT
vt_tag       = $(patsubst %VT,%,$(1))

# Liberty by corner, one list per threshold voltage
corner_libs  = $(foreach vt,$(2),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

MACROS      := fakeram7_256x32 fakeram7_64x28 fakeregfile_32x46
MACRO_LIBS  := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS  := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

SYNTH_LIBS  := $(call corner_libs,SS,$(SYNTH_VT))
LIBS_SS     := $(call corner_libs,SS,$(PNR_VT))
LIBS_TT     := $(call corner_libs,TT,$(PNR_VT))
LIBS_FF     := $(call corner_libs,FF,$(PNR_VT))

TECH_LEF    := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS   := $(foreach vt,$(PNR_VT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
CELL_GDS    := $(foreach vt,$(PNR_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# Cells kept out of synthesis. Every flop must have a scan twin (SDFH), so
# DFFHQx4, the falling-edge and asynchronous flops and the latches are barred.
# Scan flops and clock gates come only from the RTL or the scan swap.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
# Cells kept out of repair and clock tree
DONT_USE_PNR   := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDFL*

# Stages in order, each restarting from the database of the one before
STAGES := floorplan place_global place_repair place cts route final

export DESIGN PLATFORM FUNC_SDC SHIFT_SDC TECH_LEF MACROS
export FLOW_CELL_LEFS    := $(CELL_LEFS)
export FLOW_MACRO_LEFS   := $(MACRO_LEFS)
export FLOW_MACRO_LIBS   := $(MACRO_LIBS)
export FLOW_LIBS_SS      := $(LIBS_SS)
export FLOW_LIBS_TT      := $(LIBS_TT)
export FLOW_LIBS_FF      := $(LIBS_FF)
export FLOW_CELL_GDS     := $(CELL_GDS)
export FLOW_DONT_USE     := $(DONT_USE_PNR)
export FLOW_BUILD        := $(BUILD)
