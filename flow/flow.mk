# Implementation flow for hpp

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
NUM_CORES ?= 8
HOT_ENTRIES ?= 16
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

export FLOW_ROOT FLOW_BUILD NUM_CORES
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export SDC_FUNC ?= $(FLOW_ROOT)/constraints/hpp_func.sdc
export SDC_SHIFT ?= $(FLOW_ROOT)/constraints/hpp_shift.sdc

# Synthesis through ORFS
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/hpp/base
export SYNTH_NETLIST := $(ORFS_RESULTS)/1_2_yosys.v
RTL_FILES ?= $(addprefix $(FLOW_ROOT)/,$(shell jq -r '.files[]' $(FLOW_ROOT)/design.json))

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command line.
# DFFHQx4 is barred because it has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD)/orfs \
	NUM_CORES=$(NUM_CORES) \
	HOT_ENTRIES=$(HOT_ENTRIES) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	SDC_FILE=$(SDC_FUNC) \
	VERILOG_FILES="$(RTL_FILES)"

# Libraries and views for the stages
VT_FLAVOURS = LVT RVT SLVT
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64 fakeram7_64x256
corner_libs = $(foreach vt,$(VT_FLAVOURS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*))
export LIBS_SS := $(call corner_libs,SS)
export LIBS_FF := $(call corner_libs,FF)
export LIBS_TT := $(call corner_libs,TT)
export MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export FLOW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)

# Rebuild a stage when the content of an input changes, not its date
STAMP_DIR := $(FLOW_BUILD)/stamps
sums = $(patsubst $(FLOW_ROOT)/%,$(STAMP_DIR)/%.md5,$(1))

$(STAMP_DIR)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $(FLOW_ROOT)/$* | cmp -s - $@ || md5sum $(FLOW_ROOT)/$* > $@

FORCE:

STAGE_SCRIPTS = $(FLOW_ROOT)/flow/scripts
STAGE_COMMON = $(call sums,$(STAGE_SCRIPTS)/load.tcl $(STAGE_SCRIPTS)/wire_rc.tcl $(SDC_FUNC))

define run_stage
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	cd $(FLOW_BUILD) && openroad -exit -no_splash -threads $(NUM_CORES) \
		-log logs/$(1).log $(STAGE_SCRIPTS)/$(2)
endef

.DELETE_ON_ERROR:
.PHONY: synth floorplan global_place place cts grt route final gds views lane_report lane_final check image clean-place clean-floorplan

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call sums,$(FLOW_ROOT)/flow/config.mk $(SDC_FUNC) $(RTL_FILES) $(FLOW_ROOT)/design.json)
	mkdir -p $(FLOW_BUILD)/orfs
	cd $(FLOW_BUILD) && $(ORFS_MAKE) synth

floorplan: $(FLOW_BUILD)/2_4_pins.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(SYNTH_NETLIST) $(call sums,$(STAGE_SCRIPTS)/floorplan.tcl) $(STAGE_COMMON)
	$(call run_stage,2_1_floorplan,floorplan.tcl)

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(call sums,$(STAGE_SCRIPTS)/scan_swap.tcl) $(STAGE_COMMON)
	$(call run_stage,2_2_scan,scan_swap.tcl)

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_2_scan.odb $(call sums,$(STAGE_SCRIPTS)/pdn.tcl) $(STAGE_COMMON)
	$(call run_stage,2_3_pdn,pdn.tcl)

$(FLOW_BUILD)/2_4_pins.odb: $(FLOW_BUILD)/2_3_pdn.odb $(call sums,$(STAGE_SCRIPTS)/pins.tcl) $(STAGE_COMMON)
	$(call run_stage,2_4_pins,pins.tcl)

# Global placement with the chains stitched, as far as CI runs the flow
global_place: $(FLOW_BUILD)/3_2_stitch.odb

place: $(FLOW_BUILD)/3_4_dplace.odb

$(FLOW_BUILD)/3_1_gplace.odb: $(FLOW_BUILD)/2_4_pins.odb $(call sums,$(STAGE_SCRIPTS)/global_place.tcl) $(STAGE_COMMON)
	$(call run_stage,3_1_gplace,global_place.tcl)

$(FLOW_BUILD)/3_2_stitch.odb: $(FLOW_BUILD)/3_1_gplace.odb $(call sums,$(STAGE_SCRIPTS)/scan_stitch.tcl) $(STAGE_COMMON)
	$(call run_stage,3_2_stitch,scan_stitch.tcl)

$(FLOW_BUILD)/3_3_repair.odb: $(FLOW_BUILD)/3_2_stitch.odb $(call sums,$(STAGE_SCRIPTS)/repair.tcl) $(STAGE_COMMON)
	$(call run_stage,3_3_repair,repair.tcl)

$(FLOW_BUILD)/3_4_dplace.odb: $(FLOW_BUILD)/3_3_repair.odb $(call sums,$(STAGE_SCRIPTS)/detail_place.tcl) $(STAGE_COMMON)
	$(call run_stage,3_4_dplace,detail_place.tcl)

# Clock trees and their repair
cts: $(FLOW_BUILD)/4_2_cts_repair.odb

$(FLOW_BUILD)/4_1_cts.odb: export CTS_STEP = tree
$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/3_4_dplace.odb $(call sums,$(STAGE_SCRIPTS)/cts.tcl $(STAGE_SCRIPTS)/lane_clocks.tcl) $(STAGE_COMMON)
	$(call run_stage,4_1_cts,cts.tcl)

$(FLOW_BUILD)/4_2_cts_repair.odb: export CTS_STEP = repair
$(FLOW_BUILD)/4_2_cts_repair.odb: $(FLOW_BUILD)/4_1_cts.odb $(call sums,$(STAGE_SCRIPTS)/cts.tcl $(STAGE_SCRIPTS)/corners.tcl) $(STAGE_COMMON)
	$(call run_stage,4_2_cts_repair,cts.tcl)

# Routing, fill and the final database
# These stages load both corners, so they share corners.tcl in place of load.tcl.
ROUTE_COMMON = $(call sums,$(STAGE_SCRIPTS)/corners.tcl $(STAGE_SCRIPTS)/wire_rc.tcl $(SDC_FUNC))

grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_4_mend.odb
final: $(FLOW_BUILD)/6_final.odb

# The shift mode's hold is repaired in a session of its own, since one session holds one mode's constraints.
$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_2_cts_repair.odb $(call sums,$(STAGE_SCRIPTS)/global_route.tcl \
		$(STAGE_SCRIPTS)/shift_hold.tcl $(FLOW_ROOT)/constraints/hpp_shift.sdc) $(ROUTE_COMMON)
	$(call run_stage,5_1_grt,global_route.tcl)
	$(call run_stage,5_1_shift_hold,shift_hold.tcl)

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(call sums,$(STAGE_SCRIPTS)/detail_route.tcl) $(ROUTE_COMMON)
	$(call run_stage,5_2_route,detail_route.tcl)

# Threshold swaps, which move no cell and no wire, on a routed layout: once on the first routes, for the hold
# stage, and once on the last
ECO_SCRIPTS = $(call sums,$(STAGE_SCRIPTS)/eco.tcl $(STAGE_SCRIPTS)/eco_procs.tcl $(STAGE_SCRIPTS)/eco_fast.tcl) \
	$(STAGE_COMMON)

define run_eco
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	cd $(FLOW_BUILD) && ECO_STEP=find ECO_INPUT=$(1) ECO_NAME=$(2) openroad -exit -no_splash -threads $(NUM_CORES) \
		-log logs/$(2)_find.log $(STAGE_SCRIPTS)/eco.tcl
	cd $(FLOW_BUILD) && ECO_MODE=func ECO_INPUT=$(1) ECO_NAME=$(2) openroad -exit -no_splash -threads $(NUM_CORES) \
		-log logs/$(2)_fast_func.log $(STAGE_SCRIPTS)/eco_fast.tcl
	cd $(FLOW_BUILD) && ECO_MODE=shift ECO_INPUT=$(1) ECO_NAME=$(2) openroad -exit -no_splash -threads $(NUM_CORES) \
		-log logs/$(2)_fast_shift.log $(STAGE_SCRIPTS)/eco_fast.tcl
	cd $(FLOW_BUILD) && ECO_STEP=apply ECO_INPUT=$(1) ECO_NAME=$(2) openroad -exit -no_splash -threads $(NUM_CORES) \
		-log logs/$(2).log $(STAGE_SCRIPTS)/eco.tcl
endef

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_route.odb $(ECO_SCRIPTS)
	$(call run_eco,5_2_route.odb,5_3_eco)

# Hold misses that the swaps leave get delay buffers at their endpoints, one timing session a corner and mode.
HOLD_SESSIONS = FF_func FF_shift TT_func TT_shift SS_func SS_shift
$(FLOW_BUILD)/5_3_hold.odb: $(FLOW_BUILD)/5_3_eco.odb $(call sums,$(STAGE_SCRIPTS)/eco_hold.tcl $(SDC_SHIFT)) \
		$(ROUTE_COMMON)
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	rm -f $(FLOW_BUILD)/reports/5_3_hold_endpoints.txt
	cd $(FLOW_BUILD) || exit 1; \
	$(foreach session,$(HOLD_SESSIONS),HOLD_STEP=find HOLD_CORNER=$(word 1,$(subst _, ,$(session))) \
		HOLD_MODE=$(word 2,$(subst _, ,$(session))) openroad -exit -no_splash -threads $(NUM_CORES) \
		-log logs/5_3_hold_$(session).log $(STAGE_SCRIPTS)/eco_hold.tcl || exit 1;)
	cd $(FLOW_BUILD) && HOLD_STEP=apply openroad -exit -no_splash -threads $(NUM_CORES) \
		-log logs/5_3_hold.log $(STAGE_SCRIPTS)/eco_hold.tcl

# Violations that the last routing holds are cleared by moving the cells beside them.
$(FLOW_BUILD)/5_4_mend.odb: $(FLOW_BUILD)/5_3_hold.odb $(call sums,$(STAGE_SCRIPTS)/route_mend.tcl) $(ROUTE_COMMON)
	$(call run_stage,5_4_mend,route_mend.tcl)

$(FLOW_BUILD)/5_5_eco.odb: $(FLOW_BUILD)/5_4_mend.odb $(ECO_SCRIPTS)
	$(call run_eco,5_4_mend.odb,5_5_eco)

$(FLOW_BUILD)/5_6_fill.odb: $(FLOW_BUILD)/5_5_eco.odb $(call sums,$(STAGE_SCRIPTS)/fill.tcl) $(ROUTE_COMMON)
	$(call run_stage,5_6_fill,fill.tcl)

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef &: \
		$(FLOW_BUILD)/5_6_fill.odb $(call sums,$(STAGE_SCRIPTS)/final.tcl) $(ROUTE_COMMON)
	$(call run_stage,6_final,final.tcl)

# Stream out with KLayout
# The layer file's LEF paths count from the DEF's folder, so it is written there. The SRAM abstracts have no layout.
GDS_FILES = $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD)
	cd $(FLOW_BUILD) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=hpp -rd in_def=6_final.def \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/6_gds.log
	test -s $@

# Hand-off views: LEF, Liberty at SS and FF, netlist, SPEF and SDC for both modes
VIEW_FILES = $(addprefix $(FLOW_BUILD)/views/,hpp_SS.lib hpp_FF.lib hpp_shift.sdc)
views: $(VIEW_FILES) $(FLOW_BUILD)/6_final.gds
	cp $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/views/hpp.gds

$(FLOW_BUILD)/views/hpp_%.lib: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef $(call sums,$(STAGE_SCRIPTS)/views.tcl $(SDC_FUNC))
	mkdir -p $(FLOW_BUILD)/logs
	cd $(FLOW_BUILD) && VIEW_CORNER=$* VIEW_MODE=func openroad -exit -no_splash -threads $(NUM_CORES) \
		-log logs/views_$*.log $(STAGE_SCRIPTS)/views.tcl

$(FLOW_BUILD)/views/hpp_shift.sdc: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef $(call sums,$(STAGE_SCRIPTS)/views.tcl $(SDC_SHIFT))
	mkdir -p $(FLOW_BUILD)/logs
	cd $(FLOW_BUILD) && VIEW_CORNER=SS VIEW_MODE=shift openroad -exit -no_splash -threads $(NUM_CORES) \
		-log logs/views_shift.log $(STAGE_SCRIPTS)/views.tcl

# Per-lane report, one corner a session
lane_report: $(FLOW_BUILD)/reports/lane_SS.txt $(FLOW_BUILD)/reports/lane_FF.txt

$(FLOW_BUILD)/reports/lane_%.txt: $(FLOW_BUILD)/4_2_cts_repair.odb $(call sums,$(FLOW_ROOT)/scripts/lane_report.tcl) $(STAGE_COMMON)
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	cd $(FLOW_BUILD) && LANE_DB=$< LANE_CORNER=$* LANE_REPORT=$@ openroad -exit -no_splash \
		-threads $(NUM_CORES) -log logs/lane_$*.log $(FLOW_ROOT)/scripts/lane_report.tcl

# Per-lane report on the final layout with its parasitics, one corner a session
# Both reports are written and kept when a lane misses its window, and the target then fails.
lane_final: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	cd $(FLOW_BUILD) || exit 1; status=0; \
	$(foreach corner,SS FF,LANE_DB=$(FLOW_BUILD)/6_final.odb LANE_SPEF=$(FLOW_BUILD)/6_final.spef LANE_CORNER=$(corner) \
		LANE_REPORT=$(FLOW_BUILD)/reports/lane_final_$(corner).txt openroad -exit -no_splash -threads $(NUM_CORES) \
		-log logs/lane_final_$(corner).log $(FLOW_ROOT)/scripts/lane_report.tcl || status=1;) \
	exit $$status

# Floorplan and scan targets on the placed design
check: $(FLOW_BUILD)/3_4_dplace.odb
	cd $(FLOW_BUILD) && CHECK_ODB=$(FLOW_BUILD)/3_4_dplace.odb openroad -exit -no_splash \
		-threads $(NUM_CORES) -log logs/check_floorplan.log $(FLOW_ROOT)/scripts/check_floorplan.tcl

# Draw the layout with headless Qt
IMAGE_STAGE ?= 3_4_dplace
image: $(FLOW_BUILD)/$(IMAGE_STAGE).odb
	cd $(FLOW_BUILD) && IMAGE_STAGE=$(IMAGE_STAGE) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash \
		-threads $(NUM_CORES) -log logs/image.log $(STAGE_SCRIPTS)/image.tcl

clean-place:
	rm -f $(FLOW_BUILD)/3_*.odb $(FLOW_BUILD)/4_*.odb

clean-floorplan: clean-place
	rm -f $(FLOW_BUILD)/2_*.odb
