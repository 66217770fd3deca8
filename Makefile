# Kericho-HPP implementation

include flow/flow.mk

CONFIG := signoff/hpp.toml
SIGNOFF_CORES ?= 8

.PHONY: all test ci bench function model xprop early signoff clean

all: place

# Test command of the repository
test: ci

ci: function place check early

# Bench, design and mutants on the RTL
function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/function

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/3_4_dplace.odb
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/3_4_dplace.odb --out build/signoff/early

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Four-state reset simulation
xprop:
	sh tests/xprop/run.sh

clean:
	rm -rf build/*
