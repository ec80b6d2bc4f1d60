source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(CTS_TREE)

# The flow's clock stage keeps both trees as they stand.
clock_tree_synthesis -keep_tree -apply_ndr none

detailed_placement
check_placement
write_db $::env(RESULTS_DIR)/4_clock.odb
write_def $::env(RESULTS_DIR)/4_clock.def
