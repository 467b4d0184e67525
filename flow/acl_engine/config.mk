# Lookup engine top synthesis

REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(REPO_ROOT)/rtl
KIT_DIR ?= $(REPO_ROOT)/build/kit
BANK_DIR ?= $(REPO_ROOT)/build/acl_bank/views

export DESIGN_NAME = acl_engine
export DESIGN_NICKNAME = acl_engine
export PLATFORM = asap7

# Sources: the bank partition comes in as its hardened views, not its RTL
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_DIR)/acl_pkg.sv \
                       $(filter-out $(RTL_DIR)/acl_pkg.sv $(wildcard $(RTL_DIR)/acl_bank*.sv), \
                         $(sort $(wildcard $(RTL_DIR)/acl_*.sv)))
export SDC_FILE = $(REPO_ROOT)/constraints/acl_engine_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888

# Macros: the bank partition, the action SRAMs and the indirection tables, with the run-time
# SRAM Liberty copies that carry no access energy
export ADDITIONAL_LEFS = $(BANK_DIR)/acl_bank.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(BANK_DIR)/acl_bank_slow.lib \
                         $(KIT_DIR)/fakeram7_2048x39.lib \
                         $(KIT_DIR)/fakeregfile_128x64.lib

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

# Corners for the project's own stages, each with the bank view of that corner
MACRO_LIBS = $(KIT_DIR)/fakeram7_2048x39.lib $(KIT_DIR)/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_DIR)/acl_bank_slow.lib $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_DIR)/acl_bank_fast.lib $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_DIR)/acl_bank_typical.lib $(MACRO_LIBS)
