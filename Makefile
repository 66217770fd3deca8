# Kericho-HPP implementation

include flow/flow.mk

CONFIG := signoff/hpp.toml
SIGNOFF_CORES ?= 8
GPLACE_ODB := $(FLOW_BUILD)/3_2_stitch.odb

.PHONY: all test ci function xprop gplace-check early signoff model clean

all: place

# Test command of the repository
test: ci

ci: function xprop gplace-check early

# Bench, design and mutants on the RTL
function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/function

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
signoff: place check xprop
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)

# Protocol models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf build/*
