# ORFS settings for karnali, used for synthesis only
KARNALI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KARNALI_RTL ?= $(KARNALI_ROOT)/rtl
KARNALI_RAMS = fakeram7_64x256 fakeram7_256x32 fakeram7_64x28

export DESIGN_NAME = karnali
export DESIGN_NICKNAME = karnali
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(sort $(wildcard $(KARNALI_RTL)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(KARNALI_ROOT)/constraints/karnali_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Register names
export SYNTH_CANONICALIZE_TCL = $(KARNALI_ROOT)/flow/synth_names.tcl

# Macros
export ADDITIONAL_LEFS = $(foreach ram,$(KARNALI_RAMS),$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(KARNALI_RAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib)

# Libraries
# The first Vt named gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Mapping
# Adders go through ABC with the rest of the logic, since the stock adder map misses 800 MHz here.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
