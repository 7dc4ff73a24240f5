# Trial variant 'pad': the base's settings, with one free site on each side of every cell in global and detailed
# placement. ORFS reads this file in place of flow/config.mk when FLOW_VARIANT = pad.
include $(dir $(DESIGN_CONFIG))config.mk

# Leave a site between neighbours, because the first detailed-routing pass of the base left most of its violations
# as end-of-line keep-outs and shorts on M2, where abutting cells' pins are reached (runs r35 and r36). The padded
# cells fill some 63% of the free area, so global placement's target density goes from 0.62 to 0.68.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PLACE_DENSITY = 0.68
