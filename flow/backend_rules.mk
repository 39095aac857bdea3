# Vicenza-DOA back-end stages: clock tree, routing, timing ECO, finishing and views
# Included by the Makefile after tools/tools.mk. The stages run in their own
# work folder, from a copy of the placed database.

.PHONY: cts clock-report grt grt-platform route eco finish gds picture views views-revb port-budgets port-budgets-revb \
  check-handoff-sdc check-handoff-sdc-revb

ROUTE_HOME := $(BUILD)/route
ROUTE_RESULTS := $(ROUTE_HOME)/results/asap7/doa/base
ROUTE_REPORTS := $(ROUTE_HOME)/reports/asap7/doa/base
ROUTE_LOGS := $(ROUTE_HOME)/logs/asap7/doa/base

# The flow's configuration and the functional constraints can be given on
# make's command line, to run these stages against other versions of them.
ROUTE_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_SDC ?= constraints/doa_func.sdc
ORFS_ROUTE = $(ORFS) DESIGN_CONFIG=$(ROUTE_CONFIG) WORK_HOME=$(CURDIR)/$(ROUTE_HOME)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The specification's clock limits: skew within 5% of the core period (58.8 ps
# at 850 MHz, 50.0 ps at 1 GHz), insertion delay within 400 ps at SS.
CLOCK_SKEW_LIMIT := $(shell python3 -c 'print(f"{$(CORE_PERIOD) * 5 / 100:.1f}")')
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_NAMES := fakeram_256x64 fakeram7_64x256 fakeram7_128x64 fakeram_32x46
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# Liberty of one corner (SS or FF), every Vt that the flow reads, then the macros
corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)

$(eval $(call stamp,cts,$(STAMPS)/place.sha flow/config.mk flow/backend.mk tools/backend.mk $(GRADE_FILES) \
  flow/cts_pre.tcl flow/sram_clock.tcl flow/post_cts.tcl))
$(eval $(call stamp,route,$(STAMPS)/cts.sha flow/route_pre.tcl scripts/route_checks.py))
$(eval $(call stamp,grt_platform,$(STAMPS)/cts.sha flow/route_pre.tcl flow/route_platform.tcl scripts/route_checks.py scripts/grt_overflow.py))
$(eval $(call stamp,eco,$(STAMPS)/route.sha flow/eco.tcl $(FLOW_SDC) constraints/doa_shift.sdc))
$(eval $(call stamp,finish,$(STAMPS)/eco.sha flow/final_pre.tcl scripts/clock_report.tcl))
$(eval $(call stamp,clock,$(STAMPS)/cts.sha scripts/clock_report.tcl))
$(eval $(call stamp,picture,scripts/layout_image.tcl))
$(eval $(call stamp,views,$(STAMPS)/finish.sha flow/views.tcl scripts/lef_reserve.py scripts/gds_dates.py scripts/grade_sdc.py scripts/handoff_sdc.py $(FLOW_SDC) constraints/doa_shift.sdc))

$(STAMPS)/cts.sha: $(STAMPS)/place.sha
$(STAMPS)/route.sha: $(STAMPS)/cts.sha
$(STAMPS)/grt_platform.sha: $(STAMPS)/cts.sha
$(STAMPS)/eco.sha: $(STAMPS)/route.sha
$(STAMPS)/finish.sha: $(STAMPS)/eco.sha
$(STAMPS)/views.sha: $(STAMPS)/finish.sha
$(STAMPS)/clock.sha: $(STAMPS)/cts.sha

# clock tree
cts: $(ROUTE_RESULTS)/4_cts.odb

$(ROUTE_RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(PLACE_DB)
	rm -rf $(ROUTE_HOME)/results $(ROUTE_HOME)/logs $(ROUTE_HOME)/reports $(ROUTE_HOME)/objects
	mkdir -p $(ROUTE_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(RESULTS)/3_place.sdc $(ROUTE_RESULTS)/
	cp $(PLACE_DB) $(ROUTE_RESULTS)/3_place.odb
	$(ORFS_ROUTE) do-4_1_cts do-4_cts
	DB=$@ DEF=$(ROUTE_RESULTS)/4_cts.def $(LAYOUT_SCRIPT) flow/write_def.tcl

# skew, insertion delay and SRAM lead, one corner a session
clock-report: $(ROUTE_REPORTS)/clock_fast.txt

$(ROUTE_REPORTS)/clock_fast.txt: $(ROUTE_RESULTS)/4_cts.odb $(STAMPS)/clock.sha
	DB=$< SDC=$(FLOW_SDC) CORNER=slow LIBS="$(SLOW_LIBS)" RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	  SRAM_LEAD=40 SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) INSERTION_LIMIT=400 REPORT=$(ROUTE_REPORTS)/clock_slow.txt $(LAYOUT_SCRIPT) scripts/clock_report.tcl > $(ROUTE_LOGS)/clock_slow.log
	DB=$< SDC=$(FLOW_SDC) CORNER=fast LIBS="$(FAST_LIBS)" RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	  SRAM_LEAD=40 SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) INSERTION_LIMIT=400 REPORT=$@ $(LAYOUT_SCRIPT) scripts/clock_report.tcl > $(ROUTE_LOGS)/clock_fast.log

# global routing, judged by the overflow in the macro channels
grt: $(ROUTE_RESULTS)/5_1_grt.odb

$(ROUTE_RESULTS)/5_1_grt.odb: $(STAMPS)/route.sha $(ROUTE_RESULTS)/4_cts.odb $(ROUTE_REPORTS)/clock_fast.txt
	rm -f $(ROUTE_REPORTS)/congestion*.rpt
	$(ORFS_ROUTE) do-5_1_grt
	DB=$@ DEF=$(ROUTE_RESULTS)/5_1_grt.def $(LAYOUT_SCRIPT) flow/write_def.tcl
	status=0; $(PYTHON) scripts/route_checks.py channels --def $(ROUTE_RESULTS)/5_1_grt.def --lef $(MACRO_LEFS) \
	  --congestion $(ROUTE_REPORTS)/congestion.rpt $(ROUTE_REPORTS)/congestion_post_recover_power.rpt \
	  > $(ROUTE_REPORTS)/channels.txt || status=$$?; cat $(ROUTE_REPORTS)/channels.txt; \
	if [ $$status -ne 0 ]; then \
	  tracks=$$(awk '$$2 == "|" && NF == 9 && $$9 ~ /^[0-9]+$$/ {sum += $$9} END {print sum + 0}' $(ROUTE_REPORTS)/channels.txt); \
	  if [ -n "$(CHANNEL_OVERFLOW_MISS)" ] && [ $$tracks -gt 0 ] && [ $$tracks -le $(or $(CHANNEL_OVERFLOW_MISS),0) ] \
	     && grep -q 'macro channels overflow$$' $(ROUTE_REPORTS)/channels.txt; then \
	    echo "channel overflow of $$tracks tracks: a listed miss (at most $(CHANNEL_OVERFLOW_MISS), flow/grade_1g.mk), the build goes on"; \
	  else exit 1; fi; \
	fi

# The same global route at the platform's layer adjustment, in a work folder
# of its own, for the record: its overflow is listed beside the flow's, and
# does not stop the build.
GRT_PLATFORM := $(BUILD)/grt_platform
GRT_PLATFORM_RESULTS := $(GRT_PLATFORM)/results/asap7/doa/base
GRT_PLATFORM_REPORTS := $(GRT_PLATFORM)/reports/asap7/doa/base
GRT_PLATFORM_LOGS := $(GRT_PLATFORM)/logs/asap7/doa/base
FLOW_ADJUSTMENT := $(lastword $(shell grep '^set_global_routing_layer_adjustment M2-M7 ' flow/route_pre.tcl))
ORFS_GRT_PLATFORM = $(ORFS) DESIGN_CONFIG=$(ROUTE_CONFIG) WORK_HOME=$(CURDIR)/$(GRT_PLATFORM) \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route_platform.tcl

grt-platform: $(GRT_PLATFORM)/overflow.txt

# The channel check fails on any overflow, which is only a figure here;
# grt_overflow.py fails where the check or the router's table can't be read.
$(GRT_PLATFORM)/overflow.txt: $(STAMPS)/grt_platform.sha $(ROUTE_RESULTS)/5_1_grt.odb
	rm -rf $(GRT_PLATFORM)
	mkdir -p $(GRT_PLATFORM_RESULTS)
	cp $(ROUTE_RESULTS)/4_cts.odb $(ROUTE_RESULTS)/4_cts.sdc $(GRT_PLATFORM_RESULTS)/
	$(ORFS_GRT_PLATFORM) do-5_1_grt > $(GRT_PLATFORM)/grt.log 2>&1 || (tail -20 $(GRT_PLATFORM)/grt.log; exit 1)
	grep -qx 'set_global_routing_layer_adjustment M2-M7 0.25' $(GRT_PLATFORM_LOGS)/5_1_grt.log
	$(PYTHON) scripts/route_checks.py channels --def $(ROUTE_RESULTS)/4_cts.def --lef $(MACRO_LEFS) \
	  --congestion $(GRT_PLATFORM_REPORTS)/congestion.rpt $(GRT_PLATFORM_REPORTS)/congestion_post_recover_power.rpt \
	  > $(GRT_PLATFORM_REPORTS)/channels.txt || true
	$(PYTHON) scripts/grt_overflow.py --database $(ROUTE_RESULTS)/4_cts.odb \
	  --setting $(FLOW_ADJUSTMENT) $(ROUTE_LOGS)/5_1_grt.log $(ROUTE_REPORTS)/channels.txt \
	  --setting 0.25 $(GRT_PLATFORM_LOGS)/5_1_grt.log $(GRT_PLATFORM_REPORTS)/channels.txt > $@.new
	mv $@.new $@
	cat $@

# detailed routing, with antenna repair and its check
route: $(ROUTE_RESULTS)/5_2_detail.odb

$(ROUTE_RESULTS)/5_2_detail.odb: $(ROUTE_RESULTS)/5_1_grt.odb
	$(ORFS_ROUTE) do-5_2_route
	cp $(ROUTE_RESULTS)/5_2_route.odb $@
	DB=$@ DEF=$(ROUTE_RESULTS)/5_2_detail.def $(LAYOUT_SCRIPT) flow/write_def.tcl
	$(PYTHON) scripts/route_checks.py m7 --def $(ROUTE_RESULTS)/5_2_detail.def --lef $(TECH_LEF) \
	  | tee $(ROUTE_REPORTS)/m7_reserve.txt

# timing and hold repair on the routed database, at both corners, one mode a pass
eco: $(ROUTE_RESULTS)/5_2_route.def

$(ROUTE_RESULTS)/5_2_route.def: $(STAMPS)/eco.sha $(ROUTE_RESULTS)/5_2_detail.odb
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_func \
	  DOA_ECO_FROM=5_2_detail.odb DOA_ECO_DRC=5_route_drc.rpt DOA_ECO_SDC=$(abspath $(FLOW_SDC))
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_shift \
	  DOA_ECO_FROM=5_2_route.odb DOA_ECO_DRC=5_eco_drc.rpt DOA_ECO_SDC=$(CURDIR)/constraints/doa_shift.sdc
	DB=$(ROUTE_RESULTS)/5_2_route.odb DEF=$@ $(LAYOUT_SCRIPT) flow/write_def.tcl

# fill cells, final report with extraction, GDS
finish: $(ROUTE_RESULTS)/6_final.gds

$(ROUTE_RESULTS)/6_final.gds: $(STAMPS)/finish.sha $(ROUTE_RESULTS)/5_2_route.def
	$(ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ROUTE) do-gds
	$(PYTHON) scripts/route_checks.py m7 --def $(ROUTE_RESULTS)/6_final.def --lef $(TECH_LEF) \
	  --blockages $(ROUTE_RESULTS)/5_2_detail.def | tee $(ROUTE_REPORTS)/m7_reserve_final.txt
	DB=$(ROUTE_RESULTS)/6_final.odb SPEF=$(ROUTE_RESULTS)/6_final.spef SDC=$(FLOW_SDC) CORNER=slow LIBS="$(SLOW_LIBS)" \
	  RC_TCL=$(PLATFORM_DIR)/setRC.tcl SRAM_LEAD=40 SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) INSERTION_LIMIT=400 REPORT=$(ROUTE_REPORTS)/clock_final_slow.txt \
	  $(LAYOUT_SCRIPT) scripts/clock_report.tcl > $(ROUTE_LOGS)/clock_final_slow.log
	DB=$(ROUTE_RESULTS)/6_final.odb SPEF=$(ROUTE_RESULTS)/6_final.spef SDC=$(FLOW_SDC) CORNER=fast LIBS="$(FAST_LIBS)" \
	  RC_TCL=$(PLATFORM_DIR)/setRC.tcl SRAM_LEAD=40 SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) INSERTION_LIMIT=400 REPORT=$(ROUTE_REPORTS)/clock_final_fast.txt \
	  $(LAYOUT_SCRIPT) scripts/clock_report.tcl > $(ROUTE_LOGS)/clock_final_fast.log

gds: $(ROUTE_RESULTS)/6_final.gds

# layout picture for the README, drawn by OpenROAD from the final DEF
picture: $(BUILD)/views/layout.png

$(BUILD)/views/layout.png: $(ROUTE_RESULTS)/6_final.gds $(STAMPS)/picture.sha
	@mkdir -p $(BUILD)/views
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF="$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)" \
	  DEF=$(ROUTE_RESULTS)/6_final.def IMAGE=$@ openroad -exit -no_splash scripts/layout_image.tcl

# Hand-off views of one revision, each from its own routed database, GDS and
# netlist, by one recipe: revision A from the final stage above, revision B from
# its ECO on A's database.
VIEWS := $(BUILD)/views
VIEWS_A := $(VIEWS)/a
VIEWS_B := $(VIEWS)/b
REVB_ECO := $(BUILD)/revb/eco
SHIFT_SDC := constraints/doa_shift.sdc
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
TYPICAL_LIBS = $(call corner_libs,TT)

views: $(VIEWS_A)/doa.lef
views-revb: $(VIEWS_B)/doa.lef

$(VIEWS_A)/doa.lef: VIEW_DB = $(ROUTE_RESULTS)/6_final.odb
$(VIEWS_A)/doa.lef: VIEW_GDS = $(ROUTE_RESULTS)/6_final.gds
$(VIEWS_A)/doa.lef: VIEW_NETLIST = $(ROUTE_RESULTS)/6_final.v
$(VIEWS_A)/doa.lef: VIEW_DEF = $(ROUTE_RESULTS)/6_final.def
$(VIEWS_A)/doa.lef: VIEW_LABEL = revision A, $(GRADE_LABEL)
$(VIEWS_A)/doa.lef: $(STAMPS)/views.sha $(ROUTE_RESULTS)/6_final.gds

$(VIEWS_B)/doa.lef: VIEW_DB = $(REVB_ECO)/doa_revb.odb
$(VIEWS_B)/doa.lef: VIEW_GDS = $(REVB_ECO)/doa_revb.gds
$(VIEWS_B)/doa.lef: VIEW_NETLIST = $(REVB_ECO)/doa_revb.v
$(VIEWS_B)/doa.lef: VIEW_DEF = $(REVB_ECO)/doa_revb.def
$(VIEWS_B)/doa.lef: VIEW_LABEL = revision B, $(GRADE_LABEL)
$(VIEWS_B)/doa.lef: $(STAMPS)/views.sha $(REVB_ECO)/doa_revb.odb $(REVB_ECO)/doa_revb.gds $(REVB_ECO)/doa_revb.v

# Parasitics of the views. The kit has one set of extraction rules, which the
# sign-off reads for its slow corner (maximum RC) and its fast corner (minimum
# RC) alike, so one extraction serves every corner. The 850 MHz grade's views
# carry it under three corner names, as released; the 1 GHz grade's carry it
# once, under a name that says so (integration notes).
ifeq ($(GRADE),1g)
VIEW_SPEF_FILES := doa_rc_all_corners.spef
view_spef = doa_rc_all_corners.spef
else
VIEW_SPEF_FILES := doa_slow.spef doa_typical.spef doa_fast.spef
view_spef = doa_$(1).spef
endif

# Hand-off constraints, one file for each mode and corner that the sign-off
# times. The project's SDC takes each budget's reference register from the
# sign-off's at_mean_arrival, which gives one only in a session with the tree
# built, and gives another register at each corner. The script runs that
# session on this layout, one mode and corner at a time, and writes the
# registers and the period into the copies, which then source nothing.
GRADE_LABEL := $(if $(filter 1g,$(GRADE)),1 GHz grade,850 MHz grade)
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach corner,slow typical fast,doa_$(mode)_$(corner).sdc))
SDC_JOBS ?= 6
# $(call handoff_sdc_args,VIEWS,DEF): the layout, the views' parasitics, each corner's Liberty and each mode's SDC
handoff_sdc_args = --def $(2) --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  --corner slow $(1)/$(call view_spef,slow) "$(SLOW_LIBS)" \
  --corner typical $(1)/$(call view_spef,typical) "$(TYPICAL_LIBS)" \
  --corner fast $(1)/$(call view_spef,fast) "$(FAST_LIBS)" \
  --mode func $(FLOW_SDC) --mode shift $(SHIFT_SDC) --period $(CORE_PERIOD) --jobs $(SDC_JOBS)

# $(call timing_model,MODE,CORNER,LIBS) writes doa_MODE_CORNER.lib into the target's folder, from the
# hand-off SDC of that mode and corner without its driving cells
timing_model = VIEW=model DB=$(VIEW_DB) SDC=$(@D)/sdc/doa_$(1)_$(2).model.sdc SPEF=$(@D)/$(call view_spef,$(2)) LIBS="$(3)" \
  LIBRARY=doa_$(1)_$(2) MODEL=$(@D)/doa_$(1)_$(2).lib $(LAYOUT_SCRIPT) flow/views.tcl > $(@D)/model_$(1)_$(2).log

$(VIEWS_A)/doa.lef $(VIEWS_B)/doa.lef:
	rm -rf $(@D) && mkdir -p $(@D)
	sha256sum $(VIEW_DB) $(VIEW_DEF) $(VIEW_GDS) $(VIEW_NETLIST) > $(@D)/sources.sha256
	$(PYTHON) scripts/gds_dates.py $(VIEW_GDS) $(@D)/doa.gds
	cp $(VIEW_NETLIST) $(@D)/doa.v
	VIEW=parasitics DEF=$(VIEW_DEF) LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" LIBS="$(SLOW_LIBS)" \
	  RC_TCL=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(RCX_RULES) SPEF=$(@D)/$(firstword $(VIEW_SPEF_FILES)) \
	  openroad -exit -no_splash flow/views.tcl > $(@D)/parasitics.log
	for spef in $(wordlist 2,3,$(VIEW_SPEF_FILES)); do ln -f $(@D)/$(firstword $(VIEW_SPEF_FILES)) $(@D)/$$spef; done
	$(PYTHON) scripts/handoff_sdc.py resolve $(call handoff_sdc_args,$(@D),$(VIEW_DEF)) \
	  --out $(@D) --label "$(VIEW_LABEL)" | tee $(@D)/sdc.log
	for sdc in $(basename $(HANDOFF_SDCS)); do grep -v '^set_driving_cell' $(@D)/$$sdc.sdc > $(@D)/sdc/$$sdc.model.sdc; done
	$(call timing_model,func,slow,$(SLOW_LIBS))
	$(call timing_model,func,typical,$(TYPICAL_LIBS))
	$(call timing_model,func,fast,$(FAST_LIBS))
	$(call timing_model,shift,slow,$(SLOW_LIBS))
	$(call timing_model,shift,fast,$(FAST_LIBS))
	VIEW=abstract DB=$(VIEW_DB) OUT=$(@D) $(LAYOUT_SCRIPT) flow/views.tcl > $(@D)/abstract.log
	$(PYTHON) scripts/lef_reserve.py $(@D)/doa_full.lef --stripes $(@D)/m7_reserve.txt -o $(@D)/doa.lef.new
	sed -i '1s|^#.*$$|# LEF abstract of the doa block, written by make views|' $(@D)/doa.lef.new
	sed -i '1s|^/\*.*\*/$$|/* Timing model of the doa block, written by make views */|' $(@D)/doa_*.lib
	cd $(@D) && sha256sum doa.gds doa.v $(VIEW_SPEF_FILES) doa.lef.new \
	  $(HANDOFF_LIBS) $(HANDOFF_SDCS) | sed 's/doa\.lef\.new$$/doa.lef/' > SHA256SUMS
	mv $(@D)/doa.lef.new $@

# The hand-off package that is committed: LEF, Liberty, SDC and the sums, which
# also cover the netlist, GDS and SPEF. Those three are built by make views and
# make views-revb and stay out of the repository.
HANDOFF := handoff
HANDOFF_LIBS := doa_func_slow.lib doa_func_typical.lib doa_func_fast.lib doa_shift_slow.lib doa_shift_fast.lib
HANDOFF_FILES := doa.lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) SHA256SUMS
.PHONY: handoff

# The 850 MHz grade's views go to handoff/a and handoff/b, the 1 GHz grade's to
# handoff/a_1g and handoff/b_1g. The SDCs there are removed first, so that no
# older file (doa_func.sdc and doa_shift.sdc up to release 1.2) stays behind.
HANDOFF_SUFFIX := $(if $(filter 1g,$(GRADE)),_1g,)

.PHONY: handoff-a handoff-b
handoff: handoff-a handoff-b

handoff-a: $(VIEWS_A)/doa.lef
	mkdir -p $(HANDOFF)/a$(HANDOFF_SUFFIX)
	rm -f $(HANDOFF)/a$(HANDOFF_SUFFIX)/*.sdc
	cp $(addprefix $(VIEWS_A)/,$(HANDOFF_FILES)) $(HANDOFF)/a$(HANDOFF_SUFFIX)/

handoff-b: $(VIEWS_B)/doa.lef
	mkdir -p $(HANDOFF)/b$(HANDOFF_SUFFIX)
	rm -f $(HANDOFF)/b$(HANDOFF_SUFFIX)/*.sdc
	cp $(addprefix $(VIEWS_B)/,$(HANDOFF_FILES)) $(HANDOFF)/b$(HANDOFF_SUFFIX)/

# The hand-off SDCs of each revision, each read alone in OpenSTA with its
# corner's Liberty and the views' netlist and SPEF, against the project's SDC
# read the sign-off's way on the same layout. Both sessions read the clock gates
# as the sign-off does. HANDOFF_SDC_ONLY=func_slow limits the check to some
# modes and corners, and HANDOFF_SDC_SIGNOFF=build/ports/doa compares with that
# sign-off run's own constraints too.
HANDOFF_SDC_ONLY ?=
HANDOFF_SDC_SIGNOFF ?=
check_handoff_sdc = $(PYTHON) scripts/handoff_sdc.py check $(call handoff_sdc_args,$(1),$(2)) --views $(1) \
  --work $(1)/check_sdc $(if $(HANDOFF_SDC_ONLY),--only $(HANDOFF_SDC_ONLY)) \
  $(if $(HANDOFF_SDC_SIGNOFF),--signoff $(HANDOFF_SDC_SIGNOFF)) | tee $(1)/check_sdc.txt

check-handoff-sdc: $(VIEWS_A)/doa.lef scripts/handoff_sdc.py
	$(call check_handoff_sdc,$(VIEWS_A),$(ROUTE_RESULTS)/6_final.def)

check-handoff-sdc-revb: $(VIEWS_B)/doa.lef scripts/handoff_sdc.py
	$(call check_handoff_sdc,$(VIEWS_B),$(REVB_ECO)/doa_revb.def)

# Port budgets timed on each revision's slow and fast models, in both modes,
# against the same ports in the block's own sign-off timing: a slack-only run
# of the sign-off that the build keeps in a folder of its own. The whole run
# empties its own folder when it starts, so the comparison, and its planted
# fault in the whole run, read this copy instead.
SLACK_RUN := $(BUILD)/signoff/$(LEVEL)-ports
SLACK_RUN_REVB := $(BUILD)/signoff/$(LEVEL)_revb-ports
# The sign-off's faults check leaves its own run folders out of the project
# copy in which it plants a fault (seen in run r24: the comparison, clean,
# failed there), so the comparison reads a copy of the slack-only run that the
# build keeps as plain files, hard-linked.
PORTS_COPY := $(BUILD)/ports/$(LEVEL)
PORTS_COPY_REVB := $(BUILD)/ports/$(LEVEL)_revb
REVB_SIGNOFF ?= signoff/$(LEVEL)_revb.toml
BUDGET_TOLERANCE_PS := 10
BLOCK_DERATE := 0.05
driver_lib = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

# $(call port_budgets,VIEWS,SLACK_RUN) writes VIEWS/budgets_MODE.txt and fails if either mode does
port_budgets = status=0; for mode in func shift; do \
    $(PYTHON) scripts/port_budgets.py --mode $$mode --views $(1) --signoff $(2) --limits signoff/$(LEVEL).limits.toml \
      --corner slow=SS=$(call driver_lib,SS) --corner fast=FF=$(call driver_lib,FF) \
      --tolerance-ps $(BUDGET_TOLERANCE_PS) --derate $(BLOCK_DERATE) --work $(1)/budgets > $(1)/budgets_$$mode.txt || status=1; \
    tail -1 $(1)/budgets_$$mode.txt; \
  done; exit $$status

$(SLACK_RUN)/report.json: $(ROUTE_RESULTS)/6_final.gds $(DESIGN)
	signoff run signoff/$(LEVEL).toml --only slack -j $(SIGNOFF_JOBS) --out $(SLACK_RUN)

$(SLACK_RUN_REVB)/report.json: $(REVB_ECO)/doa_revb.def $(BUILD)/revb/design.json
	signoff run $(REVB_SIGNOFF) --only slack -j $(SIGNOFF_JOBS) --out $(SLACK_RUN_REVB)

$(PORTS_COPY)/report.json: $(SLACK_RUN)/report.json
	rm -rf $(@D) && mkdir -p $(dir $(@D))
	cp -al $(SLACK_RUN) $(@D)
	rm -f $(@D)/.signoff

$(PORTS_COPY_REVB)/report.json: $(SLACK_RUN_REVB)/report.json
	rm -rf $(@D) && mkdir -p $(dir $(@D))
	cp -al $(SLACK_RUN_REVB) $(@D)
	rm -f $(@D)/.signoff

port-budgets: $(VIEWS_A)/doa.lef $(PORTS_COPY)/report.json scripts/port_budgets.py
	$(call port_budgets,$(VIEWS_A),$(PORTS_COPY))

port-budgets-revb: $(VIEWS_B)/doa.lef $(PORTS_COPY_REVB)/report.json scripts/port_budgets.py
	$(call port_budgets,$(VIEWS_B),$(PORTS_COPY_REVB))

# Setup paths of one database at the slow corner, grouped by unit and register
# stage, for the run records: make paths PATHS_DB=... PATHS_PARASITICS=placement
PATHS_DB ?= $(ROUTE_RESULTS)/5_1_grt.odb
PATHS_PARASITICS ?= global_routing
PATHS_MARGIN ?= 30
# the endpoints that revision B's patch lengthens: the angle unit's zero flags
PATHS_ENDPOINTS ?= u_matrix_engine.u_angle_unit.zero*/D
PATHS_REPORT = $(ROUTE_REPORTS)/paths_$(basename $(notdir $(PATHS_DB)))
.PHONY: paths

paths:
	@mkdir -p $(ROUTE_REPORTS)
	DB=$(PATHS_DB) SDC=$(FLOW_SDC) LIBS="$(SLOW_LIBS)" RC_TCL=$(PLATFORM_DIR)/setRC.tcl MARGIN=$(PATHS_MARGIN) \
	  PARASITICS=$(PATHS_PARASITICS) ENDPOINTS="$(PATHS_ENDPOINTS)" REPORT=$(PATHS_REPORT).txt $(LAYOUT_SCRIPT) scripts/path_report.tcl > $(PATHS_REPORT).log
	$(PYTHON) scripts/paths_by_unit.py $(PATHS_REPORT).txt | tee $(PATHS_REPORT)_units.txt
