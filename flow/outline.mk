# Outlines

# Base: core 352.08 by 177.12 um, with a 2.16 um margin on every side
export MEE_BASE_CORE_AREA = 2.16 2.16 354.24 179.28
export MEE_BASE_DIE_AREA = 0 0 356.4 181.44

# Shortened: the north strip of 8.64 um (6.25% of the base's free core area, on the 2.16 um grid) is ceded
export MEE_SHORT_CORE_AREA = 2.16 2.16 354.24 170.64
export MEE_SHORT_DIE_AREA = 0 0 356.4 172.8

ifeq ($(FLOW_VARIANT),short)
export CORE_AREA = $(MEE_SHORT_CORE_AREA)
export DIE_AREA = $(MEE_SHORT_DIE_AREA)
else
export CORE_AREA = $(MEE_BASE_CORE_AREA)
export DIE_AREA = $(MEE_BASE_DIE_AREA)
endif
