# Epsomite-MEE flow settings

# Design
export DESIGN_NAME = mee
export DESIGN_NICKNAME = mee
export PLATFORM = asap7
export MEE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export MEE_RTL_DIR ?= $(MEE_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(MEE_RTL_DIR)/*.sv))
export SDC_FILE = $(MEE_ROOT)/constraints/mee_func.sdc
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
export SYNTH_SCRIPT = $(MEE_ROOT)/flow/synth.tcl
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909
export MEE_CLOCK_GATE = ICGx2_ASAP7_75t_L
export MEE_CLOCK_GATE_MIN_FLOPS = 8

# Floorplan
include $(MEE_ROOT)/flow/outline.mk
export FOOTPRINT_TCL = $(MEE_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(MEE_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(MEE_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(MEE_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(MEE_ROOT)/flow/pdn_check.tcl

# Placement
# Keep the floorplan's variables in later stages. ORFS otherwise drops FOOTPRINT_TCL there and its pin placer
# moves every pin again.
export KEEP_VARS = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(MEE_ROOT)/flow/scan_stitch.tcl
export MEE_SCAN_CHAINS = 16
export TNS_END_PERCENT = 100

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Reports
export SKIP_REPORT_METRICS = 1
