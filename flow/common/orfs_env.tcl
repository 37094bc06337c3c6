# Variables of the ORFS run, written by its 'vars' target. The file gives the
# scripts folder relative to the flow's home.
source $::env(VARS_TCL)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
