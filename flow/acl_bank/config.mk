# Bank partition synthesis

REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(REPO_ROOT)/rtl
KIT_DIR ?= $(REPO_ROOT)/build/kit

export DESIGN_NAME = acl_bank
export DESIGN_NICKNAME = acl_bank
export PLATFORM = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_DIR)/acl_pkg.sv \
                       $(sort $(wildcard $(RTL_DIR)/acl_bank*.sv)) \
                       $(RTL_DIR)/acl_clock_gate.sv \
                       $(RTL_DIR)/acl_secded_enc.sv \
                       $(RTL_DIR)/acl_secded_dec.sv
export SDC_FILE = $(REPO_ROOT)/constraints/acl_bank_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888

# Bank SRAMs, with the run-time Liberty copy that carries no access energy
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/fakeram_256x128.lib

# Map at the slow corner. LVT comes first, so registers and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map and ABC script leave adders and wide compares slow at SS.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Keep module boundaries, so register and wrapper names survive into the netlist
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Corners for the project's own stages, and the typical one for the block's views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
