# I/O change order: a script on the routed base, its equivalence, own check and sign-off

ECO             ?= build/$(DESIGN)_eco
ECO_BASE        ?= $(BUILD)
ECO_SDC         := constraints/eco/func.sdc
ECO_HOOKS       ?= tools/eco_hooks.tcl
ECO_CONFIG      ?= signoff/$(DESIGN)_eco.toml
ECO_VIEWS_COMMITTED ?= views/eco
SIGNOFF_CORES   ?= 4
SIGNOFF_OUT     ?= build/signoff

# Budgets of the change order, and the share of standard cells it may touch
ECO_INGRESS_PS  := 450
ECO_EGRESS_PS   := 495
ECO_TOUCHED_PCT := 2

# Port repair aims 10 ps above the budgets, because the repair times SS and FF
# in one session and the port check, one corner a session, read in_valid on
# the grade's change order 3.2 ps worse (+0.4 against -2.8 ps)
ECO_SETUP_MARGIN ?= 10

.PHONY: eco-budgets eco eco-equivalence eco-check eco-check-selftest eco-signoff eco-signoff-whole eco-timing eco-views \
        eco-commit-views clean-eco

# A copy of the routed base, which the base flow may rewrite while the ECO runs
$(ECO)/base.odb: $(ECO_BASE)/final.odb
	@mkdir -p $(ECO)/logs $(ECO)/reports
	cp $(ECO_BASE)/final.spef $(ECO)/base.spef
	cp $< $@

$(ECO)/eco.odb: $(ECO)/base.odb eco/eco.tcl eco/reports.tcl $(ECO_SDC) $(wildcard $(ECO_HOOKS))
	FLOW_BUILD=$(ECO) FUNC_SDC=$(ECO_SDC) FLOW_HOOKS=$(ECO_HOOKS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(PNR_RUN) eco/eco.tcl 2>&1 | tee $(ECO)/logs/eco.log

$(ECO)/eco.def $(ECO)/eco.v: $(ECO)/eco.odb

$(ECO)/eco.gds: $(ECO)/eco.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO)/eco.def -rd out=$@ \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd gds="$(CELL_GDS)" 2>&1 | tee $(ECO)/logs/gds.log

eco: $(ECO)/eco.gds

# Hand-off views of the change order, one session per corner, from its own
# constraints
ECO_VIEWS := $(ECO)/views
$(ECO_VIEWS)/$(DESIGN).lef: $(ECO)/eco.odb $(ECO_SDC) flow/views.tcl
	@mkdir -p $(ECO_VIEWS)
	for corner in ff tt ss; do \
	  FLOW_BUILD=$(ECO) FUNC_SDC=$(ECO_SDC) VIEW_STAGE=eco VIEW_DIR=$(ECO_VIEWS) VIEW_CORNER=$$corner \
	    $(PNR_RUN) flow/views.tcl 2>&1 | tee $(ECO)/logs/views_$$corner.log || exit 1; \
	done

eco-views: $(ECO_VIEWS)/$(DESIGN).lef $(ECO)/eco.gds

# views/eco (views/1200_eco for the grade) is generated from the build, as views/base is
eco-commit-views: $(ECO_VIEWS)/$(DESIGN).lef
	@mkdir -p $(ECO_VIEWS_COMMITTED)
	cp $(addprefix $(ECO_VIEWS)/,$(HANDOFF_VIEWS)) $(ECO_VIEWS_COMMITTED)/

# The ECO's netlist against the RTL, scan chains held off as in the base
eco-equivalence: $(ECO)/eco.v
	DESIGN=$(DESIGN) RTL_FILES="$(RTL_FILES)" EQUIV_LIBS="$(LIBS_SS) $(MACRO_LIBS)" \
	SYNTH_STAGES=$(ECO_BASE)/synth_stages tools/equivalence.sh $< $(ECO)/equivalence

# North port slack, each corner in a session of its own as sign-off times it
ECO_CORNERS := ss ff
ECO_PORTS   := $(foreach corner,$(ECO_CORNERS),$(ECO)/reports/eco_ports_$(corner).tsv)
PORTS_RUN    = FUNC_SDC=$(ECO_SDC) PORTS_CORNER=$(1) PORTS_DB=$(2) PORTS_OUT=$(3) $(PNR_RUN) eco/ports.tcl

$(ECO)/reports/eco_ports_%.tsv: $(ECO)/eco.odb eco/ports.tcl eco/reports.tcl flow/report_helpers.tcl $(ECO_SDC)
	$(call PORTS_RUN,$*,$(ECO)/eco.odb,$@) > $(ECO)/logs/ports_$*.log 2>&1 || { cat $(ECO)/logs/ports_$*.log; exit 1; }
	grep -E '^reference|worst setup' $(ECO)/logs/ports_$*.log

# The same table of any routed database, with no rule to rebuild it:
# make ports-table PORTS_DB=build/NAME/eco.odb [PORTS_DIR=...]
PORTS_DB  ?= $(ECO)/eco.odb
PORTS_DIR ?= $(dir $(PORTS_DB))reports
.PHONY: ports-table
ports-table:
	@mkdir -p $(PORTS_DIR)
	for corner in $(ECO_CORNERS); do \
	  $(call PORTS_RUN,$$corner,$(PORTS_DB),$(PORTS_DIR)/eco_ports_$$corner.tsv) \
	    > $(PORTS_DIR)/eco_ports_$$corner.log 2>&1 || { cat $(PORTS_DIR)/eco_ports_$$corner.log; exit 1; }; \
	  grep -E '^reference|worst setup' $(PORTS_DIR)/eco_ports_$$corner.log; \
	done

# Budgets, pins, SRAMs and the touched-cell share, and the same check on damaged inputs
ECO_SKIP = TAPCELL* FILLER* DECAP* $(MACROS)
ECO_TRACKS := 833
ECO_CHECK_ARGS = --ingress-ps $(ECO_INGRESS_PS) --egress-ps $(ECO_EGRESS_PS) --touched-pct $(ECO_TOUCHED_PCT) \
                 --egress-tracks $(ECO_TRACKS) --macros "$(MACROS)"

eco-check: $(ECO)/eco.def $(ECO_PORTS)
	python3 scripts/check_eco.py --sdc $(ECO_SDC) --ports $(ECO_PORTS) \
	  --base-def $(ECO_BASE)/final.def --eco-def $(ECO)/eco.def $(ECO_CHECK_ARGS) --skip "$(ECO_SKIP)"

eco-check-selftest: $(ECO)/eco.def $(ECO_PORTS)
	ECO_SDC=$(ECO_SDC) ECO_PORTS="$(ECO_PORTS)" BASE_DEF=$(ECO_BASE)/final.def \
	ECO_DEF=$(ECO)/eco.def ECO_CHECK_ARGS='$(ECO_CHECK_ARGS)' ECO_SKIP="$(ECO_SKIP)" WORK=$(ECO)/selftest \
	  scripts/selftest_eco.sh

# Floorplan and pin check of the change order, with the egress group held
# 10 um from the north-east corner instead of 50 um, and its selftest
.PHONY: eco-floorplan eco-floorplan-selftest eco-clock-report eco-hold-table eco-slvt eco-scan-shift
eco-floorplan: $(ECO)/eco.def
	openroad -python -no_splash -exit scripts/check_floorplan.py --def $(ECO)/eco.def --change-order \
	  --floorplan-def $(ECO_BASE)/floorplan.def --settings flow/settings.tcl \
	  --tech-lef $(TECH_LEF) $(addprefix --lef ,$(CHECK_LEFS))

eco-floorplan-selftest: $(ECO)/eco.def
	ECO_DEF=$(ECO)/eco.def FLOORPLAN_DEF=$(ECO_BASE)/floorplan.def TECH_LEF=$(TECH_LEF) CHECK_LEFS="$(CHECK_LEFS)" \
	WORK=$(ECO)/floorplan_selftest scripts/selftest_floorplan_eco.sh

# Clock report, hold table, SLVT share and scan shift of the change order's
# routed database, as on the layout it starts from
eco-clock-report: $(ECO)/eco.odb flow/clock_report.tcl
	for corner in $(ECO_CORNERS); do \
	  FLOW_BUILD=$(ECO) FUNC_SDC=$(ECO_SDC) CLOCK_STAGE=eco CLOCK_CORNER=$$corner $(PNR_RUN) flow/clock_report.tcl \
	    > $(ECO)/logs/clock_$$corner.log 2>&1 || { cat $(ECO)/logs/clock_$$corner.log; exit 1; }; \
	  cat $(ECO)/reports/clock_eco_$$corner.txt; \
	done

eco-hold-table: $(ECO)/eco.odb
	$(MAKE) --no-print-directory hold-table FUNC_SDC=$(ECO_SDC) HOLD_DB=$(ECO)/eco.odb \
	  HOLD_LOGS="$(ECO_BASE)/logs/cts.log $(ECO_BASE)/logs/route.log $(ECO)/logs/eco.log"

eco-slvt: $(ECO)/eco.v
	python3 scripts/slvt_share.py $(ECO)/eco.v

eco-scan-shift: $(ECO)/eco.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO)/eco.v SCAN_CHAINS=$(ECO_BASE)/scan_chains.tsv \
	  SCAN_OUT=$(ECO)/scan

# Picture of the change order's layout, and its copy for the documents
# (doc/images/layout_eco.png, or layout_1200_eco.png for the grade)
.PHONY: eco-picture
$(ECO)/images/eco.png: $(ECO)/eco.def flow/picture.tcl flow/density.py
	FLOW_BUILD=$(ECO) PICTURE_STAGE=eco $(VIEWER_RUN) flow/picture.tcl > $(ECO)/logs/picture_eco.log 2>&1
	python3 flow/density.py $(ECO)/images/eco_density.csv $(ECO)/images/eco_density.png

eco-picture: $(ECO)/images/eco.png
	convert $< -resize 800x -colors 128 doc/images/layout$(subst build/$(DESIGN),,$(ECO)).png

# Port timing at both corners on the sign-off command's own extraction, and the whole run
ECO_SIGNOFF = signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) -D base=$(ECO_BASE) -D eco=$(ECO)

eco-timing: $(ECO)/eco.gds
	$(ECO_SIGNOFF) --only slack,clocks,sdc --out $(SIGNOFF_OUT)/eco_timing

eco-signoff: $(ECO)/eco.gds $(ECO_VIEWS)/$(DESIGN).lef
	$(ECO_SIGNOFF) --out $(SIGNOFF_OUT)/$(basename $(notdir $(ECO_CONFIG)))

# The same on what is built, with no rule to rebuild it, so that several run side by side
eco-signoff-whole:
	$(ECO_SIGNOFF) $(SIGNOFF_BARS) --out $(SIGNOFF_OUT)/$(basename $(notdir $(ECO_CONFIG)))

clean-eco:
	rm -rf $(ECO)

# The change order's budgets timed on a routed database whose ports have not
# moved, at its own core period and each corner in a session of its own:
# the starting point of a change order (make grade-eco-budgets for the
# grade). It fails only when it cannot time.
eco-budgets: $(BUILD)/final.odb
	for corner in $(ECO_CORNERS); do \
	  $(call PORTS_RUN,$$corner,$(BUILD)/final.odb,$(BUILD)/reports/eco_budgets_ports_$$corner.tsv) \
	    > $(BUILD)/logs/eco_budgets_$$corner.log 2>&1 || { cat $(BUILD)/logs/eco_budgets_$$corner.log; exit 1; }; \
	  grep -E '^reference|worst setup' $(BUILD)/logs/eco_budgets_$$corner.log; \
	done
