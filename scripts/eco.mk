# I/O change order: a script on the routed base, its equivalence, own check and sign-off

ECO             ?= build/$(DESIGN)_eco
ECO_BASE        ?= $(BUILD)
ECO_SDC         := constraints/eco/func.sdc
ECO_HOOKS       ?= tools/eco_hooks.tcl
ECO_CONFIG      := signoff/$(DESIGN)_eco.toml
SIGNOFF_CORES   ?= 4
SIGNOFF_OUT     ?= build/signoff

# Budgets of the change order, and the share of standard cells it may touch
ECO_INGRESS_PS  := 450
ECO_EGRESS_PS   := 495
ECO_TOUCHED_PCT := 2

.PHONY: eco-budgets eco eco-equivalence eco-check eco-check-selftest eco-signoff eco-timing eco-views eco-commit-views clean-eco

# A copy of the routed base, which the base flow may rewrite while the ECO runs
$(ECO)/base.odb: $(ECO_BASE)/final.odb
	@mkdir -p $(ECO)/logs $(ECO)/reports
	cp $(ECO_BASE)/final.spef $(ECO)/base.spef
	cp $< $@

$(ECO)/eco.odb: $(ECO)/base.odb eco/eco.tcl eco/reports.tcl $(ECO_SDC) $(wildcard $(ECO_HOOKS))
	FLOW_BUILD=$(ECO) FUNC_SDC=$(ECO_SDC) FLOW_HOOKS=$(ECO_HOOKS) \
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

# views/eco is generated from the build, as views/base is
eco-commit-views: $(ECO_VIEWS)/$(DESIGN).lef
	@mkdir -p views/eco
	cp $(addprefix $(ECO_VIEWS)/,$(HANDOFF_VIEWS)) views/eco/

# The ECO's netlist against the RTL, scan chains held off as in the base
eco-equivalence: $(ECO)/eco.v
	DESIGN=$(DESIGN) RTL_FILES="$(RTL_FILES)" EQUIV_LIBS="$(LIBS_SS) $(MACRO_LIBS)" \
	SYNTH_STAGES=$(ECO_BASE)/synth_stages tools/equivalence.sh $< $(ECO)/equivalence

# Budgets and the touched-cell share, and the same check on damaged inputs
ECO_SKIP = TAPCELL* FILLER* DECAP* $(MACROS)
ECO_CHECK_ARGS = --ingress-ps $(ECO_INGRESS_PS) --egress-ps $(ECO_EGRESS_PS) --touched-pct $(ECO_TOUCHED_PCT)

eco-check: $(ECO)/eco.def
	python3 scripts/check_eco.py --sdc $(ECO_SDC) --ports $(ECO)/reports/eco_ports.tsv \
	  --base-def $(ECO_BASE)/final.def --eco-def $(ECO)/eco.def $(ECO_CHECK_ARGS) --skip "$(ECO_SKIP)"

eco-check-selftest: $(ECO)/eco.def
	ECO_SDC=$(ECO_SDC) ECO_PORTS=$(ECO)/reports/eco_ports.tsv BASE_DEF=$(ECO_BASE)/final.def \
	ECO_DEF=$(ECO)/eco.def ECO_CHECK_ARGS="$(ECO_CHECK_ARGS)" ECO_SKIP="$(ECO_SKIP)" WORK=$(ECO)/selftest \
	  scripts/selftest_eco.sh

# Port timing at both corners on the sign-off command's own extraction, and the whole run
ECO_SIGNOFF = signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) -D base=$(ECO_BASE) -D eco=$(ECO)

eco-timing: $(ECO)/eco.gds
	$(ECO_SIGNOFF) --only slack,clocks,sdc --out $(SIGNOFF_OUT)/eco_timing

eco-signoff: $(ECO)/eco.gds $(ECO_VIEWS)/$(DESIGN).lef
	$(ECO_SIGNOFF) --out $(SIGNOFF_OUT)/$(DESIGN)_eco

clean-eco:
	rm -rf $(ECO)

# The change order's budgets timed on a routed database whose ports have not
# moved, at its own core period: information for a change order on the
# 1.2 GHz grade (make grade-eco-budgets). It fails only when it cannot time.
eco-budgets: $(BUILD)/final.odb
	FUNC_SDC=$(ECO_SDC) $(PNR_RUN) eco/budgets.tcl
