# Clock tree settings

# LVT buffers, with a double-width and double-spacing rule on the root nets
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -apply_ndr root_only -obstruction_aware
export PRE_CTS_TCL = $(MEE_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(MEE_ROOT)/flow/cts_post.tcl

# Repair after the SDC is read again on the built tree, in the POST_CTS_TCL hook
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# The last hold session, at FF alone (flow/hold_repair.tcl), keeps this much setup slack at FF on the paths that it
# buffers, to leave some of the slow corner's setup, which it does not see
export MEE_HOLD_FAST_SETUP_MARGIN = 250
export SETUP_SLACK_MARGIN = 0

# Macro clock branch, ahead of the register tree's mean at SS: 60 ps to start with, then each macro's own lead
# from its paths, within the clock report's window
export MEE_MACRO_CLOCK_LEAD = 60
export MEE_MACRO_LEAD_MIN = 30
export MEE_MACRO_LEAD_MAX = 90
# The macro buffer's source keeps each pin this far inside the window, for the change of its wires after routing
export MEE_MACRO_LEAD_GUARD = 5
export MEE_CTS_TNS_END_PERCENT = 5
export MEE_CTS_SETUP_ITERATIONS = 600

# Clock gates with more registers than this get clones beside each group of them
export MEE_GATE_MAX_SINKS = 64
