# Synthesis settings for hpp

HPP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = hpp
export DESIGN_NICKNAME = hpp
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(addprefix $(HPP_ROOT)/,$(shell jq -r '.files[]' $(HPP_ROOT)/design.json))
export SDC_FILE ?= $(HPP_ROOT)/constraints/hpp_func.sdc
export SYNTH_HDL_FRONTEND = slang
export HOT_ENTRIES ?= 16
export VERILOG_TOP_PARAMS = HOT_ENTRIES $(HOT_ENTRIES)

# Give the mapper the core clock period, since the SDC holds several clocks
export ABC_CLOCK_PERIOD_IN_PS = 937

# Threshold voltages, slow corner
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# Mapping
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
export SYNTH_MEMORY_MAX_BITS = 16384

# Macros
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*
