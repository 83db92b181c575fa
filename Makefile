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

COMMON := flow/setup.tcl $(wildcard $(FLOW_HOOKS)) $(STAMP_EXTRA) $(FUNC_SDC)

# Synthesis
$(BUILD)/synth.stamp: $(RTL_FILES) $(FUNC_SDC) FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(MACRO_LIBS),,$(SYNTH_VT) $(DONT_USE_SYNTH) $(SYNTH_VERSION)$(GRADE_TAG))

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
	$$(call stamp,$(BUILD)/$(4) $(COMMON) $(2),$(3),$(PNR_VERSION) $(THREADS)$(GRADE_TAG))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$(PNR_RUN) $(firstword $(2)) 2>&1 | tee $(LOGS)/$(1).log

.PHONY: $(1)
$(1): $(BUILD)/$(1).odb
endef

FLOORPLAN_TCL := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl

$(eval $(call layout_stage,floorplan,$(FLOORPLAN_TCL),floorplan macros pins pdn taps place,synth.v))
$(eval $(call layout_stage,place_global,flow/place_global.tcl flow/scan_stitch.tcl flow/spares.tcl,place scan route spares,floorplan.odb))
$(eval $(call layout_stage,place_repair,flow/place_repair.tcl,place,place_global.odb))
$(eval $(call layout_stage,place,flow/place_detail.tcl flow/report_timing.tcl,place,place_repair.odb))
$(eval $(call layout_stage,cts,flow/cts.tcl flow/scan_stitch.tcl flow/report_timing.tcl,cts place scan,place.odb))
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
$(VIEWS)/$(DESIGN).lef: $(BUILD)/final.odb $(FUNC_SDC) flow/views.tcl
	@mkdir -p $(VIEWS)
	for corner in ff tt ss; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) $(PNR_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$corner.log || exit 1; \
	done

.PHONY: views
views: $(VIEWS)/$(DESIGN).lef $(BUILD)/final.gds

# The small text views are committed in views/base, views/eco and views/1200.
# They are generated: make commit-views (GRADE=1200 for the grade) and make
# eco-commit-views copy them from the build, and sign-off's rebuilt check fails
# when a copy differs from the build.
HANDOFF_VIEWS := $(DESIGN).lef $(DESIGN).sdc $(DESIGN)_ff.lib $(DESIGN)_tt.lib $(DESIGN)_ss.lib

VIEWS_COMMITTED ?= views/base

.PHONY: commit-views
commit-views: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS)) $(VIEWS_COMMITTED)/

# Clock insertion delay, skew and SRAM clock leads on the final layout, a
# session a corner
CLOCK_REPORTS := $(BUILD)/reports/clock_ss.txt $(BUILD)/reports/clock_ff.txt
$(BUILD)/reports/clock_%.txt: $(BUILD)/final.odb flow/clock_report.tcl
	CLOCK_CORNER=$* $(PNR_RUN) flow/clock_report.tcl 2>&1 | tee $(LOGS)/clock_$*.log

# The same on the clock tree stage, with wires estimated from the placement
$(BUILD)/reports/clock_cts_%.txt: $(BUILD)/cts.odb flow/clock_report.tcl
	CLOCK_STAGE=cts CLOCK_CORNER=$* $(PNR_RUN) flow/clock_report.tcl 2>&1 | tee $(LOGS)/clock_cts_$*.log

.PHONY: clock-report clock-report-cts clock-report-selftest
clock-report: $(CLOCK_REPORTS)
	@cat $^
clock-report-cts: $(BUILD)/reports/clock_cts_ss.txt $(BUILD)/reports/clock_cts_ff.txt
	@cat $^

# The same check must fail when the aim or the skew limit is out of reach
clock-report-selftest: $(BUILD)/final.odb flow/clock_report.tcl
	@if CLOCK_CORNER=ff CLOCK_LEAD_AIM_PS=200 CLOCK_REPORT=$(BUILD)/reports/clock_selftest.txt \
	    $(PNR_RUN) flow/clock_report.tcl > $(LOGS)/clock_selftest.log 2>&1; then \
	  echo "FAIL clock-report-selftest: a 200 ps aim passed"; exit 1; \
	else \
	  grep '^FAIL clock_report: .* SRAM clock pins' $(LOGS)/clock_selftest.log; \
	fi
	@if CLOCK_CORNER=ss CLOCK_SKEW_LIMIT_PS=5 CLOCK_REPORT=$(BUILD)/reports/clock_selftest_skew.txt \
	    $(PNR_RUN) flow/clock_report.tcl > $(LOGS)/clock_selftest_skew.log 2>&1; then \
	  echo "FAIL clock-report-selftest: a 5 ps skew limit passed"; exit 1; \
	else \
	  grep '^FAIL clock_report: skew' $(LOGS)/clock_selftest_skew.log && echo "PASS clock-report-selftest"; \
	fi

# Pictures of a stage from its DEF
$(BUILD)/images/%.png: $(BUILD)/%.odb flow/picture.tcl flow/density.py
	PICTURE_STAGE=$* $(VIEWER_RUN) flow/picture.tcl > $(LOGS)/picture_$*.log 2>&1
	python3 flow/density.py $(BUILD)/images/$*_density.csv $(BUILD)/images/$*_density.png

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
-include scripts/spare_checks.mk
-include scripts/metal_source.mk
-include scripts/dense_source.mk
-include scripts/metal.mk
-include tools/bench.mk
-include tools/scan.mk

# The README's picture, from the final layout
doc/images/layout.png: $(BUILD)/images/final.png
	convert $< -resize 800x -colors 128 $@
.PHONY: readme-picture
readme-picture: doc/images/layout.png
-include tools/xreset.mk

# Hold buffers sorted by the path each one fixes. HOLD_DB, HOLD_SPEF and
# HOLD_CORNER choose another layout or corner, and the table is written to the
# reports folder beside the database.
HOLD_DB      ?= $(BUILD)/final.odb
HOLD_SPEF    ?= $(HOLD_DB:.odb=.spef)
HOLD_CORNER  ?= ff
HOLD_THREADS ?= 4

.PHONY: hold-table hold-table-selftest
hold-table: THREADS = $(HOLD_THREADS)
hold-table:
	HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_CORNER=$(HOLD_CORNER) $(PNR_RUN) flow/hold_table.tcl

# The table must fail on the placed database, which has no hold buffers yet
hold-table-selftest: THREADS = $(HOLD_THREADS)
hold-table-selftest:
	@mkdir -p $(BUILD)/reports
	@if HOLD_DB=$(BUILD)/place.odb HOLD_SPEF=$(BUILD)/final.spef HOLD_CORNER=ff \
	    $(PNR_RUN) flow/hold_table.tcl > $(BUILD)/reports/hold_buffers_selftest.txt 2>&1; then \
	  echo "FAIL hold-table-selftest: a database without hold buffers passed"; exit 1; \
	else \
	  grep '^FAIL hold_table: no hold buffers' $(BUILD)/reports/hold_buffers_selftest.txt && \
	    echo "PASS hold-table-selftest"; \
	fi

# Setup endpoints by unit and slack band, and the path classes behind them, on
# a routed database timed at SLACK_PERIOD ps (run 17 at 833 ps for the speed
# grade's plan)
SLACK_DB      ?= $(BUILD)/final.odb
SLACK_PERIOD  ?= 900
SLACK_THREADS ?= 4

.PHONY: slack-bands
slack-bands: THREADS = $(SLACK_THREADS)
slack-bands:
	CORE_PERIOD_PS=$(SLACK_PERIOD) SLACK_DB=$(SLACK_DB) $(PNR_RUN) flow/slack_bands.tcl
