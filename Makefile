# Imphal-CFI implementation flow

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include flow/config.mk
include tools/tools.mk

LOGS := $(BUILD)/logs

# Content stamps: a stage reruns only when the content of one of its inputs
# changes, not its date. Each stamp holds the sums of the input files and of
# the settings that the stage reads.
# $(1): input files, $(2): setting arrays of flow/settings.tcl, $(3): other words
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(1); \
	   grep -E '^set ($(subst $(eval) ,|,$(strip $(2))))\(' flow/settings.tcl | sha256sum; \
	   echo '$(3)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON := flow/setup.tcl $(wildcard $(FLOW_HOOKS)) $(FUNC_SDC)

# Scratch constraints until constraints/func.sdc exists
build/flow/scratch.sdc:
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'create_clock -name clk -period 900 [get_ports clk]' \
	  'create_clock -name ring_clk -period 10000 [get_ports ring_clk]' \
	  'set_clock_groups -asynchronous -group clk -group ring_clk' \
	  'set_clock_uncertainty -setup 27 [all_clocks]' \
	  'set_clock_uncertainty -hold 8 [all_clocks]' \
	  'set_case_analysis 0 [get_ports scan_en]' \
	  'set_timing_derate -early 0.95' \
	  'set_timing_derate -late 1.05' > $@

# Synthesis
$(BUILD)/synth.stamp: $(RTL_FILES) $(FUNC_SDC) FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(MACRO_LIBS),,$(SYNTH_VT) $(DONT_USE_SYNTH) $(SYNTH_VERSION))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@rm -rf $(BUILD)/synth_stages && mkdir -p $(BUILD)/synth_stages $(BUILD)/reports
	DESIGN=$(DESIGN) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE_SYNTH)" SYNTH_OUT=$@ SYNTH_STAGES=$(BUILD)/synth_stages \
	SYNTH_REPORTS=$(BUILD)/reports \
	  $(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log
	tclsh flow/cell_count.tcl $@ $(BUILD)/reports/synth_cells.txt $(CELL_LEFS) $(MACRO_LEFS)
	@cat $(BUILD)/reports/synth_cells.txt

# Layout stages: $(1) stage, $(2) its script and the files it sources, $(3) setting
# arrays, $(4) the stage it starts from
define layout_stage
$(BUILD)/$(1).stamp: $(BUILD)/$(4) FORCE
	$$(call stamp,$(BUILD)/$(4) $(COMMON) $(2),$(3),$(PNR_VERSION) $(THREADS))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$(PNR_RUN) $(firstword $(2)) 2>&1 | tee $(LOGS)/$(1).log

.PHONY: $(1)
$(1): $(BUILD)/$(1).odb
endef

FLOORPLAN_TCL := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl

$(eval $(call layout_stage,floorplan,$(FLOORPLAN_TCL),floorplan macros pins pdn taps,synth.v))
$(eval $(call layout_stage,place_global,flow/place_global.tcl flow/scan_stitch.tcl,place scan route,floorplan.odb))
$(eval $(call layout_stage,place_repair,flow/place_repair.tcl,place,place_global.odb))
$(eval $(call layout_stage,place,flow/place_detail.tcl flow/report_timing.tcl,place,place_repair.odb))
$(eval $(call layout_stage,cts,flow/cts.tcl flow/sram_clock.tcl flow/report_timing.tcl,cts place,place.odb))
$(eval $(call layout_stage,route,flow/route.tcl flow/report_timing.tcl,route cts,cts.odb))
$(eval $(call layout_stage,final,flow/final.tcl flow/report_timing.tcl,final route,route.odb))

.PHONY: synth
synth: $(BUILD)/synth.v

# GDS: the final DEF merged with the cells' GDS
$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd out=$@ \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd gds="$(CELL_GDS)" 2>&1 | tee $(LOGS)/gds.log

.PHONY: gds
gds: $(BUILD)/final.gds
final: $(BUILD)/final.gds

# Hand-off views, one session per corner
VIEWS := $(BUILD)/views
$(VIEWS)/$(DESIGN).lef: $(BUILD)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	for corner in ff tt ss; do \
	  VIEW_CORNER=$$corner $(PNR_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$corner.log || exit 1; \
	done

.PHONY: views
views: $(VIEWS)/$(DESIGN).lef $(BUILD)/final.gds

# Clock insertion delay, skew and SRAM clock leads on the final layout, a
# session a corner
CLOCK_REPORTS := $(BUILD)/reports/clock_ss.txt $(BUILD)/reports/clock_ff.txt
$(BUILD)/reports/clock_%.txt: $(BUILD)/final.odb flow/clock_report.tcl
	CLOCK_CORNER=$* $(PNR_RUN) flow/clock_report.tcl 2>&1 | tee $(LOGS)/clock_$*.log

.PHONY: clock-report clock-report-selftest
clock-report: $(CLOCK_REPORTS)
	@cat $^

# The same check must fail when the aim is out of reach
clock-report-selftest: $(BUILD)/final.odb flow/clock_report.tcl
	@if CLOCK_CORNER=ff CLOCK_LEAD_AIM_PS=200 CLOCK_REPORT=$(BUILD)/reports/clock_selftest.txt \
	    $(PNR_RUN) flow/clock_report.tcl > $(LOGS)/clock_selftest.log 2>&1; then \
	  echo "FAIL clock-report-selftest: a 200 ps aim passed"; exit 1; \
	else \
	  grep '^FAIL clock_report' $(LOGS)/clock_selftest.log && echo "PASS clock-report-selftest"; \
	fi

# Pictures of a stage from its DEF
$(BUILD)/images/%.png: $(BUILD)/%.odb flow/picture.tcl flow/density.py
	PICTURE_STAGE=$* $(VIEWER_RUN) flow/picture.tcl > $(LOGS)/picture_$*.log 2>&1
	python3 flow/density.py $(BUILD)/images/$*_density.csv $(BUILD)/images/$*_density.png

# What CI builds: the flow as far as it goes today
CI_STAGES ?= route

.PHONY: images
images: $(sort $(BUILD)/images/floorplan.png $(BUILD)/images/place.png \
	  $(BUILD)/images/$(lastword $(CI_STAGES)).png)
.PHONY: ci-flow
ci-flow: $(CI_STAGES) images
	@cat $(BUILD)/reports/$(lastword $(CI_STAGES))_summary.txt

# One row for runs/runs.csv from the last stage's summary
LANES = $(shell sed -n 's/.*LANES *= *\([0-9]*\).*/\1/p' rtl/cfi_pkg.sv)
.PHONY: run-row
run-row:
	@awk -v run="$(RUN)" -v lanes="$(LANES)" '{value[$$1] = $$2} END { \
	  printf "%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,\n", run, lanes, value["stage"], value["wns_ps"], \
	    value["tns_ps"], (value["stage"] ~ /^place/ ? "-" : value["hold_wns_ps"]), \
	    (value["overflow"] == "" ? "-" : value["overflow"]), \
	    (value["check_drc"] == "" ? "-" : value["check_drc"]), value["cell_um2"], value["cells"], \
	    value["slvt_pct"] }' $(BUILD)/reports/$(lastword $(CI_STAGES))_summary.txt

.PHONY: clean-flow FORCE
FORCE:
clean-flow:
	rm -rf $(BUILD)

# Targets of other parts of the project
-include scripts/checks.mk
-include scripts/eco.mk
-include tools/bench.mk
-include tools/scan.mk

# The README's picture, from the final layout
doc/images/layout.png: $(BUILD)/images/final.png
	convert $< -resize 800x -colors 128 $@
.PHONY: readme-picture
readme-picture: doc/images/layout.png
-include tools/xreset.mk
