# Outline of the base level

# Core 352.08 by 177.12 um, with a 2.16 um margin on every side
export CORE_AREA = 2.16 2.16 354.24 179.28
export DIE_AREA = 0 0 356.4 181.44
