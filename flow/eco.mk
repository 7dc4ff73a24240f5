# Timing ECO settings

# Repair steps, each an OpenROAD session with one corner loaded (name:corner:mode). Slew and capacitance go first,
# so that setup repair sees the delays that stay, under the flow's constraints, because the functional mode holds
# scan_en and so hides its nets from repair. Hold goes slow before fast: the slow sessions guard the setup that
# binds, and their buffers also help at FF. The fast sessions see no slow setup, so they keep MEE_ECO_FAST_SETUP_MARGIN
# of setup slack at FF on the paths that they buffer, and a last slow setup session repairs what they took. At each
# corner shift goes before func, because a shift session guards only the 100 MHz setup and the func session after it
# times the 1.1 GHz setup with those buffers in place.
export MEE_ECO_STEPS = 1_design:slow:flow 2_setup:slow:func 3_hold:slow:shift 4_hold:slow:func 5_hold:fast:shift \
  6_hold:fast:func 7_setup:slow:func
# Setup repair sizes and buffers only. Pin swaps are kept, since they move no cell.
export MEE_ECO_SETUP_ARGS = -skip_gate_cloning -skip_buffer_removal -skip_last_gasp

# Hold margin at every corner and mode
export MEE_ECO_HOLD_MARGIN = 5
export MEE_ECO_FAST_SETUP_MARGIN = 250

# Detailed-routing passes over the changed nets and the violations left
export MEE_ECO_ROUTE_END_ITERATION = 3
