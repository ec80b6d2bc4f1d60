source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TRIAL_DB)
read_sdc $::env(TRIAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clocks are ideal until the tree is built, so hold is not judged here.
estimate_parasitics -placement
puts "mode $::env(TRIAL_MODE)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 3 -format end -digits 1
