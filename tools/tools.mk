# Tools of this flow and their options; see tools/README.rst

THREADS   ?= 8

# Synthesis
SYNTH      = gatesyn
SYNTH_RUN  = $(SYNTH) tools/synth.tcl

# Placement, clock tree and routing. Scripts under flow/ keep to OpenROAD's
# commands; tools/hooks.tcl adds this tool's own.
PNR        = laypnr
PNR_RUN    = $(PNR) -threads $(THREADS) -no_splash -exit
FLOW_HOOKS ?= tools/hooks.tcl
export FLOW_HOOKS

# Pictures and anything that reads DEF back
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# GDS merge
KLAYOUT    = klayout

SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION   = $(shell $(PNR) -version 2>/dev/null | head -1)
