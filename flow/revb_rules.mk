# Vicenza-DOA revision B: the functional ECO on revision A's routed database, and its checks
# Included by the Makefile after flow/backend_rules.mk (REVB_ECO, the folder of
# revision B's layout) and eco/revb.mk, whose rules give the patched RTL
# (REVB_SRC) and its synthesis netlist.

.PHONY: revb-eco revb-checks revb-check-frozen revb-check-leaves revb-check-scan revb-check-equiv revb-picture \
  revb-check-branch revb-check-vt

REVB_NETLIST := $(REVB_SYNTH)/doa_synth.v
REVB_RESULTS := $(ROUTE_HOME)/results/asap7/doa/revb
REVB_LOGS := $(ROUTE_HOME)/logs/asap7/doa/revb
# The 1 GHz grade's ECO may swap threshold voltages in its timing repair,
# which adds and moves no cell, since it has no useful skew to spend, and puts
# a buffer in front of the new loads of any net of revision A that takes eight
# or more of them (flow/eco_revb.tcl).
REVB_GRADE_ARGS := $(if $(filter 1g,$(GRADE)),DOA_REVB_VT_SWAP=1 DOA_REVB_SPLIT_LOADS=8 DOA_REVB_SPLIT_BUFFER=BUFx4_ASAP7_75t_R,)
ORFS_REVB = $(ORFS_ROUTE) FLOW_VARIANT=revb $(REVB_GRADE_ARGS)

CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_LIBERTY := $(filter $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_%,$(call corner_libs,SS))

# Disturbance allowed to the ECO on revision A's layout
REVB_MAX_ADDED := 150
REVB_MAX_MOVED := 400

$(eval $(call stamp,revb-eco,$(STAMPS)/finish.sha $(REVB_NETLIST) flow/eco_revb.tcl scripts/eco_cones.py \
  scripts/gate_netlist.py flow/config.mk $(FLOW_SDC) constraints/doa_shift.sdc))
$(STAMPS)/revb-eco.sha: $(STAMPS)/finish.sha $(REVB_NETLIST)

# The cones are found by function, the netlist is changed and repaired in the
# functional mode, hold is repaired again in the shift mode, and that session
# fills the rows and writes the layout. GDS comes from the flow's own step.
revb-eco: $(REVB_ECO)/doa_revb.gds

$(REVB_ECO)/doa_revb.gds: $(STAMPS)/revb-eco.sha $(ROUTE_RESULTS)/6_final.gds
	rm -rf $(REVB_RESULTS) $(REVB_LOGS) $(REVB_ECO)
	mkdir -p $(REVB_RESULTS) $(REVB_LOGS) $(REVB_ECO)
	$(PYTHON) scripts/eco_cones.py --new $(REVB_NETLIST) --routed $(ROUTE_RESULTS)/6_final.v \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(CELL_LIBERTY) --prefix eco_revb \
	  -o $(REVB_ECO)/cones.txt | tee $(REVB_ECO)/cones.log
	$(ORFS_REVB) run RUN_SCRIPT=$(CURDIR)/flow/eco_revb.tcl RUN_LOG_NAME_STEM=revb_func DOA_REVB_MODE=func \
	  DOA_REVB_FROM=$(CURDIR)/$(ROUTE_RESULTS)/6_final.odb DOA_REVB_SDC=$(abspath $(FLOW_SDC)) \
	  DOA_REVB_PATCH=$(CURDIR)/$(REVB_ECO)/cones.txt DOA_REVB_TO=$(CURDIR)/$(REVB_RESULTS)/revb_func.odb
	$(ORFS_REVB) run RUN_SCRIPT=$(CURDIR)/flow/eco_revb.tcl RUN_LOG_NAME_STEM=revb_shift DOA_REVB_MODE=shift \
	  DOA_REVB_FROM=$(CURDIR)/$(REVB_RESULTS)/revb_func.odb DOA_REVB_SDC=$(CURDIR)/constraints/doa_shift.sdc \
	  DOA_REVB_FINISH=1 DOA_REVB_TO=$(CURDIR)/$(REVB_RESULTS)/6_final.odb
	$(ORFS_REVB) do-gds
	for view in odb def v gds; do cp $(REVB_RESULTS)/6_final.$$view $(REVB_ECO)/doa_revb.$$view; done

$(REVB_ECO)/doa_revb.def $(REVB_ECO)/doa_revb.v $(REVB_ECO)/doa_revb.odb: $(REVB_ECO)/doa_revb.gds

# own checks
revb-checks: revb-check-frozen revb-check-leaves revb-check-scan revb-check-equiv revb-check-vt \
  $(if $(filter 1g,$(GRADE)),revb-check-branch,)

# SLVT share of revision B's routed netlist, the ECO's cells included
revb-check-vt: $(REVB_ECO)/doa_revb.v
	$(PYTHON) scripts/vt_share.py --max-slvt 28 $<

revb-check-frozen: $(REVB_ECO)/doa_revb.def
	$(PYTHON) scripts/eco_layout_checks.py frozen --before $(ROUTE_RESULTS)/6_final.def --after $< \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --max-added $(REVB_MAX_ADDED) --max-moved $(REVB_MAX_MOVED) \
	  | tee $(REVB_ECO)/frozen.txt

revb-check-leaves: $(REVB_ECO)/doa_revb.def
	$(PYTHON) scripts/eco_layout_checks.py leaves --before $(ROUTE_RESULTS)/6_final.def --after $< \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --expect $$(grep -c '^register' $(REVB_ECO)/cones.txt) \
	  | tee $(REVB_ECO)/leaves.txt

# the 1 GHz grade's reset branch to the port gates keeps its pins: no ECO cell loads it
revb-check-branch: $(REVB_ECO)/doa_revb.def
	$(PYTHON) scripts/eco_layout_checks.py branch --before $(ROUTE_RESULTS)/6_final.def --after $< \
	  --net core_reset_port_branch | tee $(REVB_ECO)/branch.txt

# scan shift through every chain of revision B, with the chain record of the ECO's log
revb-check-scan: $(REVB_ECO)/doa_revb.v
	$(MAKE) --no-print-directory check-scan CHECKS=$(REVB)/checks SCAN_NETLIST=$(REVB_ECO)/doa_revb.v \
	  SCAN_RECORD=$(REVB_LOGS)/revb_func.log

# equivalence of revision B's routed netlist with the patched RTL
revb-check-equiv: $(REVB_ECO)/doa_revb.v $(REVB_NETLIST) $(REVB)/design.json
	$(EQUIVALENCE_REVB) --no-print-directory NETLIST=$(REVB_ECO)/doa_revb.v SYNTH_NETLIST=$(REVB_NETLIST) \
	  RTL_FILES="$(call revb_list,d["files"])" RTL_INCLUDE=$(REVB_SRC)/rtl HINTS=$(REVB_SYNTH)/hints

# layout picture of revision B, and one beside revision A's
revb-picture: $(REVB_ECO)/layout_ab.png

$(REVB_ECO)/layout.png: $(REVB_ECO)/doa_revb.def $(STAMPS)/picture.sha
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF="$(CELL_LEFS) $(MACRO_LEFS)" \
	  DEF=$< IMAGE=$@ openroad -exit -no_splash scripts/layout_image.tcl

$(REVB_ECO)/layout_ab.png: $(BUILD)/views/layout.png $(REVB_ECO)/layout.png
	montage -font DejaVu-Sans -pointsize 14 -fill white -background black -tile 2x1 -geometry +4+4 \
	  -label "revision A" $(BUILD)/views/layout.png -label "revision B" $(REVB_ECO)/layout.png $@

# ECO trial: the same cones and ECO session on a database after the clock tree,
# timed on placement estimates and not routed, to size the margin that
# revision A keeps on the endpoints that the patch lengthens.
REVB_TRIAL := $(BUILD)/revb/trial
REVB_TRIAL_DB ?= $(ROUTE_RESULTS)/4_cts.odb
.PHONY: revb-eco-trial

revb-eco-trial: $(REVB_NETLIST)
	rm -rf $(REVB_TRIAL) $(ROUTE_HOME)/results/asap7/doa/revb_trial $(ROUTE_HOME)/logs/asap7/doa/revb_trial
	mkdir -p $(REVB_TRIAL) $(ROUTE_HOME)/results/asap7/doa/revb_trial $(ROUTE_HOME)/logs/asap7/doa/revb_trial
	DB=$(REVB_TRIAL_DB) VERILOG=$(REVB_TRIAL)/base.v $(LAYOUT_SCRIPT) flow/write_def.tcl > /dev/null
	$(PYTHON) scripts/eco_cones.py --new $(REVB_NETLIST) --routed $(REVB_TRIAL)/base.v \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(CELL_LIBERTY) --prefix eco_revb \
	  -o $(REVB_TRIAL)/cones.txt | tee $(REVB_TRIAL)/cones.log
	$(ORFS_ROUTE) FLOW_VARIANT=revb_trial $(REVB_GRADE_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/eco_revb.tcl RUN_LOG_NAME_STEM=revb_trial \
	  DOA_REVB_MODE=func DOA_REVB_TRIAL=1 DOA_REVB_FROM=$(abspath $(REVB_TRIAL_DB)) DOA_REVB_SDC=$(abspath $(FLOW_SDC)) \
	  DOA_REVB_PATCH=$(CURDIR)/$(REVB_TRIAL)/cones.txt DOA_REVB_TO=$(CURDIR)/$(REVB_TRIAL)/revb_trial.odb
	grep -E '^revb |^scan:' $(ROUTE_HOME)/logs/asap7/doa/revb_trial/revb_trial.log | tee $(REVB_TRIAL)/summary.txt
