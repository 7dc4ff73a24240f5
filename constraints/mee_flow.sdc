# Epsomite-MEE flow constraints

# Read the functional mode
source $::env(MEE_ROOT)/constraints/mee_func.sdc

# Leave scan_en out of setup at the core clock. It changes only in the scan modes, which shift and capture at
# 100 MHz and are timed in the shift mode, and sign-off's functional mode holds it low, where this exception would
# match no path. Its hold paths stay, so that the chains get their hold repair.
set_false_path -setup -from [get_ports scan_en]
