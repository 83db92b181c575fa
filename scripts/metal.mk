# Metal-only change on the routed spare-cell revision: patch, routing of the
# changed nets, splice, layout, GDS, views and checks

METAL          ?= build/$(DESIGN)_metal
METAL_BASE     ?= build/$(DESIGN)_spare
METAL_CONFIG   ?= signoff/$(DESIGN)_metal.toml
METAL_VIEWS_COMMITTED ?= views/metal
METAL_RTL       = $(METAL)/src/rtl/cfi_pkg.sv $(sort $(filter-out %/cfi_pkg.sv,$(wildcard $(METAL)/src/rtl/*.sv)))

.PHONY: metal-timing metal-floorplan metal metal-synth metal-views metal-commit-views metal-equivalence metal-signoff-whole \
        metal-clock-report metal-hold-table metal-slvt metal-scan-shift metal-picture

# Synthesis of the patched RTL, for sign-off's equiv check and the change's cones
metal-synth: $(METAL)/src/design.json
	$(MAKE) --no-print-directory synth BUILD=$(METAL)/synth RTL_FILES="$(METAL_RTL)"

# A copy of the routed spare-cell revision
$(METAL)/start.odb: $(METAL_BASE)/final.odb
	@mkdir -p $(METAL)/logs $(METAL)/reports
	cp $< $@

$(METAL)/patched.def: $(METAL)/start.odb eco/metal/patch.tcl flow/setup.tcl
	FLOW_BUILD=$(METAL) $(PNR_RUN) eco/metal/patch.tcl 2>&1 | tee $(METAL)/logs/patch.log

# Nets that lost a pin are cut back to the pins they keep; the layers that
# the change holds (as [frozen] layers in $(METAL_CONFIG)) stay as they were
METAL_HELD_LAYERS ?= M5,M6,M7,M8,M9,V4,V5,V6,V7,V8
$(METAL)/trimmed.def: $(METAL)/patched.def eco/metal/trim.py
	python3 eco/metal/trim.py $< $(METAL)/changed_nets.txt $(METAL)/trim_pins.txt $(METAL)/via_layers.txt \
	  $(METAL_HELD_LAYERS) $@ $(METAL)/routes.txt 2>&1 | tee $(METAL)/logs/trim.log

$(METAL)/routed_changed.def: $(METAL)/trimmed.def eco/metal/route.tcl flow/settings.tcl
	FLOW_BUILD=$(METAL) $(PNR_RUN) eco/metal/route.tcl 2>&1 | tee $(METAL)/logs/route.log

$(METAL)/metal.def: $(METAL)/routed_changed.def eco/metal/splice.py
	python3 eco/metal/splice.py $(METAL)/trimmed.def $< $(METAL)/routes.txt $@

$(METAL)/metal.odb: $(METAL)/metal.def eco/metal/final.tcl
	FLOW_BUILD=$(METAL) $(PNR_RUN) eco/metal/final.tcl 2>&1 | tee $(METAL)/logs/final.log

$(METAL)/metal.gds: $(METAL)/metal.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(METAL)/metal.def -rd out=$@ \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd gds="$(CELL_GDS)" 2>&1 | tee $(METAL)/logs/gds.log

metal: $(METAL)/metal.gds metal-synth

# Hand-off views, one session per corner
$(METAL)/views/$(DESIGN).lef: $(METAL)/metal.odb $(FUNC_SDC) flow/views.tcl
	@mkdir -p $(METAL)/views
	for corner in ff tt ss; do \
	  FLOW_BUILD=$(METAL) VIEW_STAGE=metal VIEW_DIR=$(METAL)/views VIEW_CORNER=$$corner \
	    $(PNR_RUN) flow/views.tcl 2>&1 | tee $(METAL)/logs/views_$$corner.log || exit 1; \
	done
metal-views: $(METAL)/views/$(DESIGN).lef $(METAL)/metal.gds

metal-commit-views: $(METAL)/views/$(DESIGN).lef
	@mkdir -p $(METAL_VIEWS_COMMITTED)
	cp $(addprefix $(METAL)/views/,$(HANDOFF_VIEWS)) $(METAL_VIEWS_COMMITTED)/

# The routed netlist against the patched RTL
metal-equivalence: $(METAL)/metal.odb metal-synth
	DESIGN=$(DESIGN) RTL_FILES="$(METAL_RTL)" EQUIV_LIBS="$(LIBS_SS) $(MACRO_LIBS)" \
	SYNTH_STAGES=$(METAL)/synth/synth_stages tools/equivalence.sh $(METAL)/metal.v $(METAL)/equivalence

metal-signoff-whole:
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) --out $(SIGNOFF_OUT)/$(DESIGN)_metal

# Own checks of the routed change, as for the layout it starts from
metal-clock-report: $(METAL)/metal.odb flow/clock_report.tcl
	for corner in ss ff; do \
	  FLOW_BUILD=$(METAL) CLOCK_STAGE=metal CLOCK_CORNER=$$corner $(PNR_RUN) flow/clock_report.tcl \
	    > $(METAL)/logs/clock_$$corner.log 2>&1 || { cat $(METAL)/logs/clock_$$corner.log; exit 1; }; \
	  cat $(METAL)/reports/clock_metal_$$corner.txt; \
	done

metal-hold-table: $(METAL)/metal.odb
	$(MAKE) --no-print-directory hold-table HOLD_DB=$(METAL)/metal.odb \
	  HOLD_LOGS="$(METAL_BASE)/logs/cts.log $(METAL_BASE)/logs/route.log"

metal-slvt: $(METAL)/metal.odb
	python3 scripts/slvt_share.py $(METAL)/metal.v

metal-scan-shift: $(METAL)/metal.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(METAL)/metal.v SCAN_CHAINS=$(METAL_BASE)/scan_chains.tsv \
	  SCAN_OUT=$(METAL)/scan

metal-floorplan: $(METAL)/metal.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py --def $(METAL)/metal.def \
	  --floorplan-def $(METAL_BASE)/floorplan.def --settings flow/settings.tcl \
	  --tech-lef $(TECH_LEF) $(addprefix --lef ,$(CHECK_LEFS))

$(METAL)/images/metal.png: $(METAL)/metal.def flow/picture.tcl flow/density.py
	FLOW_BUILD=$(METAL) PICTURE_STAGE=metal PICTURE_SPARES=1 $(VIEWER_RUN) flow/picture.tcl > $(METAL)/logs/picture_metal.log 2>&1
	python3 flow/density.py $(METAL)/images/metal_density.csv $(METAL)/images/metal_density.png
metal-picture: $(METAL)/images/metal.png flow/mark_spares.py
	python3 flow/mark_spares.py $< $(METAL)/images/metal_spares.txt doc/images/layout_metal.png \
	  "Run 23, metal-only change" $(METAL)/reports/metal_spares.txt

# Setup and hold through the spares that the change uses, at each corner
metal-timing: $(METAL)/metal.odb eco/metal/timing.tcl
	for corner in ss tt ff; do \
	  FLOW_BUILD=$(METAL) METAL_CORNER=$$corner $(PNR_RUN) eco/metal/timing.tcl \
	    > $(METAL)/logs/timing_$$corner.log 2>&1 || { cat $(METAL)/logs/timing_$$corner.log; exit 1; }; \
	  grep '^metal timing' $(METAL)/logs/timing_$$corner.log; \
	done


# The DRC windows that hold the change's wiring, and which of sign-off's
# draws took them (the whole run's and any --seed runs under build/signoff_drc)
METAL_DRC_DRAWS ?= $(SIGNOFF_OUT)/$(DESIGN)_metal/drc $(sort $(wildcard build/signoff_drc/seed*/drc))
.PHONY: metal-windows
metal-windows: $(METAL)/metal.def
	$(PYTHON_EXE) scripts/metal_windows.py $(METAL_BASE)/final.def $(METAL)/metal.def $(METAL_DRC_DRAWS)
