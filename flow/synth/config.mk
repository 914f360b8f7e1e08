# Laager-BIE synthesis

# ORFS runs from its own folder, so every path here is absolute
BIE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# design and platform
export DESIGN_NAME = laager_bie
export PLATFORM = asap7
export PLATFORM_DIR = $(BIE_ROOT)/build/platform/asap7_7m

# sources, packages first; the macro models in rtl/models are left out
RTL_PACKAGES = $(BIE_ROOT)/rtl/bie_pkg.sv $(filter-out %/bie_pkg.sv,$(sort $(wildcard $(BIE_ROOT)/rtl/*_pkg.sv)))
export VERILOG_FILES = $(RTL_PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard $(BIE_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang

# register names as in the RTL
export SYNTH_CANONICALIZE_TCL = $(BIE_ROOT)/flow/synth/register_names.tcl

# macros as black boxes
MACROS = fakeram_256x128 fakeram_32x46 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# constraints
export SDC_FILE = $(BIE_ROOT)/flow/constraints/func.sdc
export CONSTRAINTS_DIR = $(BIE_ROOT)/flow/constraints
export ABC_CLOCK_PERIOD_IN_PS = 1250

# libraries at the slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# mapping
# Leave adders to ABC and map for speed, because the stock adder map (FAx1, HAxp5)
# is slow at the slow corner for a design of this size.
export ADDER_MAP_FILE =
# State machines keep the RTL's encoding (-nofsm). A recoded state register
# would carry an RTL name with another meaning.
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0

# results
export FLOW_VARIANT = base
