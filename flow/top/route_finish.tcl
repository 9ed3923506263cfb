# PARTITIONS AS BLOCKS
[[ord::get_db] findMaster dqs_part] setType BLOCK
