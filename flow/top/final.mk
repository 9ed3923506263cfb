# GDS
# The partition's GDS is merged when the top is built on the routed partition's views. The placed
# views come with none, so dqs_part may then stay empty.
export ADDITIONAL_GDS  = $(TOP_PART_GDS)
export GDS_ALLOW_EMPTY = $(if $(TOP_PART_GDS),fake.*,fake.*|dqs_part)
