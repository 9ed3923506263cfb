# The extraction rewrites every wire in order and drops the router's patch shapes, so it runs in
# a session of its own that writes no database.
read_db $::env(ECO_EXTRACT_SOURCE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
