# DEF of a stage
read_db $::env(MEE_CHECK_DB)
write_def $::env(MEE_DEF)
