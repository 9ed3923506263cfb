read_db $::env(TOP_PLACED_ODB)
write_def $::env(TOP_PLACED_DEF)
