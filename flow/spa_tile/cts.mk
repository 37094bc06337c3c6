# CLOCK TREE
# Port budgets follow the built tree, so timing repair runs in the hook after
# the SDC is sourced again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Hold is repaired with 15 ps to spare, because timing of the tile inside
# the cluster reads its hold a few picoseconds worse than the tile alone.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
