# Trial variant 'stagger': the base's settings, with the macro rows staggered (flow/macros_stagger.tcl). ORFS reads
# this file in place of flow/config.mk when FLOW_VARIANT = stagger.
include $(dir $(DESIGN_CONFIG))config.mk

export MACRO_PLACEMENT_TCL = $(MEE_ROOT)/flow/macros_stagger.tcl
