# Blustery-TCN synthesis settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Design
export PLATFORM = asap7
export DESIGN_NAME = blustery_tcn
export DESIGN_NICKNAME = blustery_tcn
RTL_LIST := $(shell cd $(PROJECT_ROOT) && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(RTL_LIST))
export SDC_FILE = $(FLOW_DIR)/blustery_tcn_func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_HOME)/asap7/lef/fakeram7_256x256.lef \
                         $(PLATFORM_HOME)/asap7/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x64.lib

# Libraries, RVT first so that flops and clock buffers are RVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Synthesis, with adders left to ABC because the kit's adder map is slow
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_REPEATABLE_BUILD = 1
