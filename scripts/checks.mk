# Sign-off runs, the project's own checks and CI

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_RTL    ?= lock,design,bench,mutants,coverage
SIGNOFF_CORES  ?= 4
SIGNOFF_OUT    := build/signoff

# The placed layout, the last layout that the flow wrote in CI, and its netlist
CHECKS         := $(BUILD)/checks
PLACED_DEF     ?= $(BUILD)/place.def
LAST_STAGE     ?= $(lastword $(CI_STAGES))
LAST_DEF       ?= $(BUILD)/$(LAST_STAGE).def
LAST_NETLIST   := $(CHECKS)/$(LAST_STAGE).v
FLOORPLAN_DEF  ?= $(BUILD)/floorplan.def
CHECK_LEFS     := $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: signoff-rtl signoff-early check-floorplan check-slvt equivalence check-selftest netlist ci

# Sign-off on the sources
signoff-rtl:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(SIGNOFF_RTL) --out $(SIGNOFF_OUT)/$(DESIGN).rtl

# Constraints and taps on the placed layout
signoff-early:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/$(DESIGN).early

# Netlist of the last layout
netlist: $(LAST_NETLIST)
$(LAST_NETLIST): $(LAST_DEF) scripts/def_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_OUT=$@ TECH_LEF=$(TECH_LEF) NETLIST_LEFS="$(CHECK_LEFS)" \
	  openroad -no_splash -exit scripts/def_netlist.tcl > $(CHECKS)/def_netlist.log 2>&1

# Floorplan and scan targets
# A revision in a slot of its own (flow/dense.mk) gives its settings file and
# its start target; the others are held to the base's 62%.
check-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py --def $(LAST_DEF) \
	  --floorplan-def $(FLOORPLAN_DEF) --settings flow/settings.tcl \
	  $(if $(FLOORPLAN_START_MAX),--settings $(FLOW_HOOKS) --start-max $(FLOORPLAN_START_MAX)) \
	  --tech-lef $(TECH_LEF) $(addprefix --lef ,$(CHECK_LEFS))

# SLVT share
check-slvt: $(LAST_NETLIST)
	python3 scripts/slvt_share.py $<

# Last netlist against the RTL
equivalence: $(LAST_NETLIST)
	DESIGN=$(DESIGN) RTL_FILES="$(RTL_FILES)" EQUIV_LIBS="$(LIBS_SS) $(MACRO_LIBS)" \
	SYNTH_STAGES=$(BUILD)/synth_stages tools/equivalence.sh $< $(CHECKS)/equivalence

# The own checks must fail on a damaged copy of their input
check-selftest: $(LAST_NETLIST)
	CHECKS=$(CHECKS) LAST_DEF=$(LAST_DEF) LAST_NETLIST=$(LAST_NETLIST) FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	TECH_LEF=$(TECH_LEF) CHECK_LEFS="$(CHECK_LEFS)" scripts/selftest_checks.sh

# Slack, router DRC and unrouted nets of a layout that CI routed, with
# grade-, spare- and dense-ci-route-gate for the other layouts. Its open items
# stand in signoff/pending as rows of route-gate, the revision, the item, and
# its figure and cause. That key is no step's name, so ci_steps.sh leaves the
# rows to the gate.
ROUTE_GATE_SUMMARY ?= $(BUILD)/reports/route_summary.txt
ROUTE_GATE_DEF     ?= $(BUILD)/route.def
ROUTE_GATE_WORK    ?= $(CHECKS)/route_gate
ROUTE_GATE_PENDING ?= signoff/pending

.PHONY: ci-route-gate route-gate-selftest
ci-route-gate:
	python3 scripts/route_gate.py --revision $(notdir $(BUILD)) --summary $(ROUTE_GATE_SUMMARY) \
	  --def $(ROUTE_GATE_DEF) --pending $(ROUTE_GATE_PENDING)

# The gate must fail on each damaged item of the committed fixture, and of the
# base's route when there is one
route-gate-selftest:
	@if [ -f $(ROUTE_GATE_SUMMARY) ]; then routed="$(notdir $(BUILD)) $(ROUTE_GATE_SUMMARY) $(ROUTE_GATE_DEF)"; \
	else routed=""; echo "note: no route summary in $(BUILD), so the fixture alone is damaged"; fi; \
	scripts/selftest_route_gate.sh $(ROUTE_GATE_WORK) fixture tests/route_gate/route_summary.txt \
	  tests/route_gate/route.def $$routed

# CI: each step runs even when an earlier one failed
CI_STEPS ?= signoff-rtl ci-flow ci-route-gate signoff-early check-floorplan check-slvt equivalence \
            check-selftest route-gate-selftest xreset ci-scan-shift grade-ci-flow grade-ci-route-gate \
            spare-ci-flow spare-ci-route-gate dense-ci-flow dense-ci-route-gate metal-bench

# Scan shift through every chain of the last netlist that CI routes
.PHONY: ci-scan-shift
ci-scan-shift: $(LAST_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(LAST_NETLIST)
ci:
	scripts/ci_steps.sh $(CI_STEPS)

# Every level to GDS for the six revisions and the smaller-outline
# derivative, their whole sign-off runs two side by side (the derivative's
# alone), then the project's own checks. Four at once ran out of the
# machine's 47 GB, since a run of a change order holds two layouts in memory
# for its frozen check. Under make signoff each whole run applies the release
# bars, so an item of signoff/pending fails it.
SIGNOFF_STEPS ?= grade-build grade-eco-build spare-build metal-build dense-build \
                 signoff-whole+eco-signoff-whole grade-signoff-whole+grade-eco-signoff-whole \
                 spare-signoff-whole+metal-signoff-whole dense-signoff-whole \
                 xreset scan-shift signoff-floorplan signoff-slvt \
                 clock-report clock-report-selftest hold-table hold-table-selftest \
                 eco-check eco-check-selftest eco-equivalence eco-floorplan eco-floorplan-selftest \
                 grade-scan-shift grade-signoff-floorplan grade-signoff-slvt grade-clock-report \
                 grade-hold-table grade-signoff-equivalence grade-eco-budgets \
                 grade-eco-check grade-eco-check-selftest grade-eco-equivalence grade-eco-floorplan \
                 grade-eco-clock-report grade-eco-hold-table grade-eco-slvt grade-eco-scan-shift \
                 spare-floorplan spare-floorplan-selftest spare-signoff-slvt spare-clock-report \
                 spare-hold-table spare-scan-shift spare-signoff-equivalence \
                 metal-timing metal-floorplan metal-slvt metal-clock-report metal-hold-table \
                 metal-scan-shift metal-xreset metal-bench metal-bench-selftest metal-equivalence \
                 dense-signoff-floorplan dense-floorplan-selftest dense-signoff-slvt dense-clock-report \
                 dense-hold-table dense-scan-shift dense-xreset dense-bench dense-signoff-equivalence \
                 release-sums release-sums-selftest
SIGNOFF_BARS ?=
.PHONY: signoff signoff-whole signoff-floorplan signoff-slvt grade-eco-build
signoff: final views eco eco-views
	SIGNOFF_BARS=--release scripts/ci_steps.sh $(SIGNOFF_STEPS)

signoff-whole:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) --out $(SIGNOFF_OUT)/$(basename $(notdir $(SIGNOFF_CONFIG)))

signoff-floorplan:
	$(MAKE) --no-print-directory check-floorplan LAST_DEF=$(BUILD)/final.def

signoff-slvt:
	$(MAKE) --no-print-directory check-slvt LAST_STAGE=final

# The 1.2 GHz speed grade: each grade-TARGET is make TARGET with GRADE=1200,
# in the grade's own build folder. grade-build makes its layout, GDS and views.
.PHONY: grade-build
grade-build:
	$(MAKE) --no-print-directory GRADE=1200 final views

grade-%:
	$(MAKE) --no-print-directory GRADE=1200 $*

# The spare-cell revision: each spare-TARGET is make TARGET with SPARES=1, in
# its own build folder; spare-build makes its layout, GDS and views. The
# metal-only change starts from its routed database.
.PHONY: spare-build metal-build
spare-build:
	$(MAKE) --no-print-directory SPARES=1 final views

spare-%:
	$(MAKE) --no-print-directory SPARES=1 $*

metal-build:
	$(MAKE) --no-print-directory metal metal-views

# The grade's change order with its views
grade-eco-build:
	$(MAKE) --no-print-directory GRADE=1200 eco eco-views

# The routed netlist of the last stage against the RTL, on the grade's final layout
signoff-equivalence:
	$(MAKE) --no-print-directory equivalence LAST_STAGE=final

# The seven revisions' layouts against the sums that their recorded runs wrote
# (runs/release_sums.txt, written by make release-sums-record from a build
# whose runs were recorded). The selftest damages one sum in a copy and
# expects the comparison to fail.
RELEASE_SUMS_FILES = build/$(DESIGN)/final.def build/$(DESIGN)/final.gds \
                     build/$(DESIGN)_eco/eco.def build/$(DESIGN)_eco/eco.gds \
                     build/$(DESIGN)_1200/final.def build/$(DESIGN)_1200/final.gds \
                     build/$(DESIGN)_1200_eco/eco.def build/$(DESIGN)_1200_eco/eco.gds \
                     build/$(DESIGN)_spare/final.def build/$(DESIGN)_spare/final.gds \
                     build/$(DESIGN)_metal/metal.def build/$(DESIGN)_metal/metal.gds \
                     build/$(DESIGN)_dense/final.def build/$(DESIGN)_dense/final.gds
.PHONY: release-sums release-sums-selftest release-sums-record
release-sums:
	sha256sum --strict -c runs/release_sums.txt

release-sums-selftest:
	@mkdir -p build/ci
	sed '1s/^./0/; 1s/^0\(.\)/f\1/' runs/release_sums.txt > build/ci/release_sums_damaged.txt
	@if cmp -s runs/release_sums.txt build/ci/release_sums_damaged.txt; then \
	  echo "release-sums-selftest: FAIL, the damaged copy equals the original"; exit 1; fi
	@if sha256sum --strict --quiet -c build/ci/release_sums_damaged.txt; then \
	  echo "release-sums-selftest: FAIL, a damaged sum passed"; exit 1; \
	else echo "release-sums-selftest: the damaged sum failed, as it should"; fi

release-sums-record:
	sha256sum $(RELEASE_SUMS_FILES) > runs/release_sums.txt

# The smaller-outline derivative: each dense-TARGET is make TARGET with
# DENSE=1, in its own build folder; dense-build makes its layout, GDS and
# views. dense-ir-sweep judges the drop at 32 alignments of the bump grid.
.PHONY: dense-build dense-ir-sweep dense-floorplan-selftest
dense-build:
	$(MAKE) --no-print-directory DENSE=1 final views

DENSE_IR_PARALLEL ?= 4
DENSE_IR_CORES    ?= 3
dense-ir-sweep:
	scripts/dense_ir_sweep.sh $(DENSE_IR_PARALLEL) $(DENSE_IR_CORES) > build/dense_ir_sweep.txt; \
	  status=$$?; cat build/dense_ir_sweep.txt; exit $$status

# The derivative's start passes only against its own target: held to the
# base's 62%, or to a ceiling a point below the start that the intact check
# reads, the check must fail
dense-floorplan-selftest:
	@$(MAKE) --no-print-directory DENSE=1 check-floorplan LAST_DEF=build/$(DESIGN)_dense/final.def \
	  FLOORPLAN_DEF=build/$(DESIGN)_dense/floorplan.def > build/$(DESIGN)_dense/floorplan_selftest_intact.log 2>&1 \
	  || { echo "dense-floorplan-selftest: FAIL, the intact check fails"; exit 1; }
	@start=$$(sed -n 's/^PASS utilization: \([0-9]*\)\.[0-9]*%.*/\1/p' build/$(DESIGN)_dense/floorplan_selftest_intact.log); \
	[ -n "$$start" ] || { echo "dense-floorplan-selftest: FAIL, no start in the intact check's log"; exit 1; }; \
	for case in "base" "$$((start - 1))"; do \
	  if [ $$case = base ]; then extra=""; else extra="FLOORPLAN_START_MAX=$$case"; fi; \
	  if $(MAKE) --no-print-directory DENSE=1 check-floorplan LAST_DEF=build/$(DESIGN)_dense/final.def \
	       FLOORPLAN_DEF=build/$(DESIGN)_dense/floorplan.def $$( [ $$case = base ] && echo FLOORPLAN_START_MAX= ) $$extra \
	       > build/$(DESIGN)_dense/floorplan_selftest_$$case.log 2>&1; then \
	    echo "dense-floorplan-selftest: FAIL, the check passed with the start held to $$case"; exit 1; \
	  fi; \
	  grep -q '^FAIL utilization' build/$(DESIGN)_dense/floorplan_selftest_$$case.log \
	    || { echo "dense-floorplan-selftest: FAIL, the check failed on another item with $$case"; exit 1; }; \
	  echo "dense-floorplan-selftest: the start held to $$case failed, as it should"; \
	done

dense-%:
	$(MAKE) --no-print-directory DENSE=1 $*

# Regions of the final layout against the area they need at the placement
# density, and the wiring demand of the first global route
# (flow/congestion_map.tcl) per gcell, drawn as a map, with the overflow
REGIONS_DENSITY ?= $(shell sed -n 's/^set place(density) *\([0-9.]*\).*/\1/p' $(if $(filter 1,$(DENSE)),flow/dense.tcl,flow/settings.tcl))
.PHONY: floorplan-regions
floorplan-regions:
	@mkdir -p $(BUILD)/congestion
	CONGESTION_OUT=$(BUILD)/congestion $(PNR_RUN) flow/congestion_map.tcl > $(BUILD)/logs/congestion_map.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/congestion_map.log; echo "floorplan-regions: FAIL, global route"; exit 1; }
	python3 scripts/floorplan_regions.py $(BUILD)/final.def $(REGIONS_DENSITY) $(BUILD)/congestion/segments.txt \
	  $(BUILD)/congestion/regions $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	python3 scripts/demand_map.py $(BUILD)/congestion/regions_demand.csv $(BUILD)/congestion/regions_regions.txt \
	  $(BUILD)/congestion/demand.png
	@echo "floorplan-regions: $$(cat $(BUILD)/congestion/congestion.rpt 2>/dev/null | grep -c 'violation type') overflowed gcell edges at the first global route"

# Picture of the derivative for the documents, with its regions and spare
# clusters marked, and its congestion map beside run 21's
DENSE_BUILD = build/$(DESIGN)_dense
.PHONY: dense-picture
dense-picture:
	$(MAKE) --no-print-directory DENSE=1 floorplan-regions
	$(MAKE) --no-print-directory SPARES=1 floorplan-regions
	@mkdir -p $(DENSE_BUILD)/images
	FLOW_BUILD=$(DENSE_BUILD) PICTURE_STAGE=final PICTURE_SPARES=1 $(VIEWER_RUN) flow/picture.tcl \
	  > $(DENSE_BUILD)/logs/picture_final_spares.log 2>&1
	python3 flow/mark_spares.py $(DENSE_BUILD)/images/final.png $(DENSE_BUILD)/images/final_spares.txt \
	  doc/images/layout_dense.png "Run 24, smaller-outline derivative" \
	  --regions $(DENSE_BUILD)/congestion/regions_regions.txt
	convert $(DENSE_BUILD)/congestion/demand.png -resize 800x -colors 128 doc/images/congestion_dense.png
	convert build/$(DESIGN)_spare/congestion/demand.png -resize 800x -colors 128 doc/images/congestion_spare.png
