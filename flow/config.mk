FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = huron_bge
export DESIGN_NICKNAME = huron_bge

# SYNTHESIS
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/huron_bge.sv $(filter-out %/huron_bge.sv,$(wildcard $(PROJECT_DIR)/rtl/bge_*.sv))
export VERILOG_TOP_PARAMS ?= CONTEXTS 4
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889
export CORNER = WC

# The first Vt named is taken for flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Adders are left to ABC, since the stock full-adder map (FAx1, HAxp5) is slow
# at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flops keep the names of their array elements, so that the proof against the
# RTL pairs them.
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_names.tcl

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The register files come without a layout.
export GDS_ALLOW_EMPTY = fake.*
