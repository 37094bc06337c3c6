# DETAILED PLACEMENT
# Repair puts repeaters on the wires that cross the channels between tiles,
# which have no rows, and the nearest row can then be 37 um away, past the
# placer's default reach of 100 rows.
SPA_CLUSTER_DETAIL_PLACEMENT_ARGS := -max_displacement 60

# GLOBAL PLACEMENT
# Buffers that timing-driven global placement keeps join no guide, and the
# placer spread them, and the cells they drive, over the empty spine: the
# top's wire length went from 1.8 to 4.0 m in the last 40 iterations and
# repair then inserted 24,000 buffers. Its buffers stay virtual, so that
# only the net weights remain, and repair after placement buffers the nets.
SPA_CLUSTER_GPL_KEEP_OVERFLOW := 0
