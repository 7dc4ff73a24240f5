# Trial variant 'band': the base's settings, with a partial placement blockage over the band between the macro rows
# at counter-data ways 2 and 3 (flow/band_density.tcl). ORFS reads this file in place of flow/config.mk when
# FLOW_VARIANT = band.
include $(dir $(DESIGN_CONFIG))config.mk

# The blockage takes half of the band's sites, which the rest of the core must then hold: the placement density goes
# from 0.62 to 0.68 (utilization of the free area after the timing-driven placer's repair was 62% in r06, 66% with
# the blockage at 35%). Result (r11): at 35% and 0.70, global placement diverged and detailed placement failed on
# 847 cells; at 50% and 0.68, global placement diverged (wire length 1.6e6 to 4.1e7 um) and was stopped.
export MEE_BAND_DENSITY = 50
export PLACE_DENSITY = 0.68
export POST_PDN_TCL = $(MEE_ROOT)/flow/band_density.tcl
