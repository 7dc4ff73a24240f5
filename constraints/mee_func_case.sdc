# Epsomite-MEE functional mode, test enable held

# Hold scan_en low, because the chip drives it high only in scan modes. The flow reads the functional SDC
# without this file, so that the scan paths get their hold repair there.
set_case_analysis 0 [get_ports scan_en]
