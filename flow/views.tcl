source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# timing model of one mode at the one corner loaded
# The constraints come after the parasitics, since the port delays count from
# the clock arrival. The view's constraints leave the clock ports undriven.
if {[info exists ::env(VIEW_LIB)]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  set ::view_mode $::env(VIEW_MODE)
  read_sdc $::env(VIEW_SDC)
  puts "view $::env(VIEW_MODE) corner $::env(CORNERS) clk_core period [get_property [get_clocks clk_core] period]"
  write_timing_model -library_name $::env(VIEW_NAME) -cell_name xch $::env(VIEW_LIB)
}
