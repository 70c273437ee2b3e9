# ORFS synthesis setup for rigaudon_vre (read by make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk)

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = rigaudon_vre
export DESIGN_NICKNAME = rigaudon_vre
export PLATFORM        = asap7

# RTL and constraints
RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES      = $(RTL_FILES)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros are black boxes with the platform's views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Mapping at the slow corner, RVT first
export CORNER       = WC
export ASAP7_USE_VT ?= RVT

# The stock adder map and ABC pass inside synth give slow arithmetic at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA      ?= 0

export SYNTH_HIERARCHICAL      ?= 0
export SYNTH_MINIMUM_KEEP_SIZE ?= 0
export SKIP_REPORT_METRICS      = 1
