# Kericho-HPP implementation

include flow/flow.mk

CONFIG := signoff/hpp.toml
SIGNOFF_CORES ?= 8
GPLACE_ODB := $(FLOW_BUILD)/3_2_stitch.odb

.PHONY: all test ci function xprop gplace-check early signoff own-checks final-check scan-shift clock-check slvt-check utilization-check wire-rc model clean

all: views

# Test command of the repository
test: ci

ci: function xprop gplace-check early

# Bench, design, mutants and coverage on the RTL
function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Four-state reset simulation
xprop:
	sh tests/xprop/run.sh

# Floorplan and scan targets after global placement and stitching
gplace-check: $(GPLACE_ODB)
	cd $(FLOW_BUILD) && CHECK_ODB=$(GPLACE_ODB) openroad -exit -no_splash -threads $(NUM_CORES) \
		-log logs/check_gplace.log $(FLOW_ROOT)/scripts/check_floorplan.tcl

# Constraints and taps on the globally placed database
early: $(GPLACE_ODB)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(GPLACE_ODB) --out build/signoff/early

# Whole sign-off run and the project's own checks, outside CI
# Every check runs even when an earlier one fails, and the target fails if any did.
signoff: views
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

OWN_CHECKS = lane_final final-check xprop scan-shift clock-check slvt-check utilization-check
own-checks: $(OWN_CHECKS)

# Scan shift through every chain of the final netlist
scan-shift: $(FLOW_BUILD)/6_final.odb
	SCAN_ODB=$(FLOW_BUILD)/6_final.odb SCAN_OUT=build/scan sh scripts/scan_shift.sh

# Floorplan and scan targets on the final layout
final-check: $(FLOW_BUILD)/6_final.odb
	cd $(FLOW_BUILD) && CHECK_ODB=$(FLOW_BUILD)/6_final.odb openroad -exit -no_splash -threads $(NUM_CORES) \
		-log logs/check_final.log $(FLOW_ROOT)/scripts/check_floorplan.tcl

# Project checks on the final database
# The kit's extraction rules hold one process model, so one SPEF serves both corners.
CHECK_DB ?= $(FLOW_BUILD)/6_final.odb
CHECK_SPEF_SS ?= $(FLOW_BUILD)/6_final.spef
CHECK_SPEF_FF ?= $(FLOW_BUILD)/6_final.spef
OUTLINE_CORE ?= 262.440 164.160

# Clock skew and insertion, one corner a session
clock-check: $(CHECK_DB)
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	cd $(FLOW_BUILD) || exit 1; status=0; \
	$(foreach corner,SS FF,CHECK_ODB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF_$(corner)) CHECK_CORNER=$(corner) \
		CHECK_REPORT=$(FLOW_BUILD)/reports/clock_$(corner).txt openroad -exit -no_splash -threads $(NUM_CORES) \
		-log logs/clock_$(corner).log $(FLOW_ROOT)/scripts/clock_check.tcl || status=1;) \
	exit $$status

# SLVT share of the standard cells
slvt-check: $(CHECK_DB)
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	cd $(FLOW_BUILD) && CHECK_ODB=$(CHECK_DB) CHECK_REPORT=$(FLOW_BUILD)/reports/slvt.txt openroad -exit -no_splash \
		-threads $(NUM_CORES) -log logs/slvt.log $(FLOW_ROOT)/scripts/slvt_share.tcl

# Outline and utilization against the frozen core
utilization-check: $(CHECK_DB)
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	cd $(FLOW_BUILD) && CHECK_ODB=$(CHECK_DB) OUTLINE_CORE="$(OUTLINE_CORE)" CHECK_REPORT=$(FLOW_BUILD)/reports/utilization.txt \
		openroad -exit -no_splash -threads $(NUM_CORES) -log logs/utilization.log $(FLOW_ROOT)/scripts/utilization.tcl

# Fit the wire parasitics of the flow's estimates to the extracted final layout
# The result is committed, so a new layout changes the estimates only when this is run (make wire-rc RUN="run 18").
wire-rc: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) flow/rc/fit_wire_rc.py $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.spef "$(RUN)" > flow/scripts/wire_rc.tcl.new && \
		mv flow/scripts/wire_rc.tcl.new flow/scripts/wire_rc.tcl

# Protocol models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf build/*
