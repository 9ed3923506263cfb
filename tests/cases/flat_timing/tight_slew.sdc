source constraints/dqs_top.func.sdc

# Every pin held to 100 ps, so that cells behind the partitions' pins exceed it
set_max_transition 100 [current_design]
