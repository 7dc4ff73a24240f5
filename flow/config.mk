# Epsomite-MEE flow settings

# Design
export DESIGN_NAME = mee
export DESIGN_NICKNAME = mee
export PLATFORM = asap7
export MEE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export MEE_RTL_DIR ?= $(MEE_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(MEE_RTL_DIR)/*.sv))
export SDC_FILE = $(MEE_ROOT)/constraints/mee_flow.sdc
export MEE_SDC = $(SDC_FILE)

# Macros
MACRO_NAMES = fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# The shortened outline takes the base's netlist with scan flops and chains, so that both layouts hold one netlist
ifeq ($(FLOW_VARIANT),short)
export SYNTH_NETLIST_FILES = $(MEE_ROOT)/build/mee/results/asap7/mee/base/3_scan.v
endif
export SYNTH_SCRIPT = $(MEE_ROOT)/flow/synth.tcl
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909
export MEE_CLOCK_GATE = ICGx2_ASAP7_75t_L
export MEE_CLOCK_GATE_MIN_FLOPS = 8

# Later stages
include $(MEE_ROOT)/flow/floorplan.mk
include $(MEE_ROOT)/flow/cts.mk
include $(MEE_ROOT)/flow/route.mk

# Reports
export SKIP_REPORT_METRICS = 1
