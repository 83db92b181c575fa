# Floorplan and scan check of the spare-cell revision, and its selftest

SPARE_BUILD         ?= build/$(DESIGN)_spare
SPARE_DEF           ?= $(SPARE_BUILD)/final.def
SPARE_FLOORPLAN_DEF ?= $(SPARE_BUILD)/floorplan.def
SPARE_SELFTEST      ?= $(SPARE_BUILD)/floorplan_selftest

.PHONY: spare-floorplan spare-floorplan-selftest
spare-floorplan: $(SPARE_DEF) $(SPARE_FLOORPLAN_DEF)
	$(MAKE) --no-print-directory check-floorplan LAST_DEF=$(SPARE_DEF) FLOORPLAN_DEF=$(SPARE_FLOORPLAN_DEF)

# Damaged copies, one with a spare flop on a chain and one with a clocked spare flop
spare-floorplan-selftest: $(SPARE_DEF) $(SPARE_FLOORPLAN_DEF)
	SPARE_DEF=$(SPARE_DEF) FLOORPLAN_DEF=$(SPARE_FLOORPLAN_DEF) TECH_LEF=$(TECH_LEF) CHECK_LEFS="$(CHECK_LEFS)" \
	WORK=$(SPARE_SELFTEST) scripts/selftest_spares.sh

# Spare cells by kind and place (runs/spares_run21.txt), and the ones that the
# metal-only change uses (runs/spares_run22.txt)
.PHONY: spare-report metal-spare-report
spare-report:
	python3 scripts/spare_report.py build/$(DESIGN)_spare/final.def

metal-spare-report:
	python3 scripts/spare_report.py build/$(DESIGN)_metal/metal.def build/$(DESIGN)_metal/reports/metal_spares.txt

# Picture of the spare-cell revision for the documents, with its spare clusters marked
.PHONY: spare-picture
spare-picture:
	$(MAKE) --no-print-directory SPARES=1 $(SPARE_BUILD)/final.odb
	@mkdir -p $(SPARE_BUILD)/images
	FLOW_BUILD=$(SPARE_BUILD) PICTURE_STAGE=final PICTURE_SPARES=1 $(VIEWER_RUN) flow/picture.tcl \
	  > $(SPARE_BUILD)/logs/picture_final_spares.log 2>&1
	python3 flow/mark_spares.py $(SPARE_BUILD)/images/final.png $(SPARE_BUILD)/images/final_spares.txt \
	  doc/images/layout_spare.png "Run 21, spare-cell revision"
