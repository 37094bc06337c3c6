# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = STATE_ENTRIES $(STATE_ENTRIES)
STATE_ENTRIES ?= 12

# No full-adder cells and no ABC pass inside synth, so that arithmetic is
# mapped for delay by the final ABC pass.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Every module keeps its hierarchy, so that the placement guides find the
# cells of each slice by name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export SYNTH_CANONICALIZE_TCL = $(COMMON_DIR)/synth_keep_gates.tcl
