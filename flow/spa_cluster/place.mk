# DETAILED PLACEMENT
# Repair puts repeaters on the wires that cross the channels between tiles,
# which have no rows, and the nearest row can then be 37 um away, past the
# placer's default reach of 100 rows.
SPA_CLUSTER_DETAIL_PLACEMENT_ARGS := -max_displacement 60
