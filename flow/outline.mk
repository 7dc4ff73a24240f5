# Outline of the base level

# Core 355.536 by 179.28 um, with a 2.16 um margin on every side
export CORE_AREA = 2.16 2.16 357.696 181.44
export DIE_AREA = 0 0 359.856 183.6
