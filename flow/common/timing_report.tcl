source [file dirname [info script]]/orfs_env.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_ODB)] [file tail $::env(REPORT_SDC)]
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -scenes slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
