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

  # The core reset synchronizer's release reaches the valid, ready and credit
  # outputs only through a false path of the mode constraints. The model keeps
  # no exception, so that arc is dropped here, or every such output would take
  # the unbuffered reset net's delay as its clock-to-output time.
  set_disable_timing -from CLK -to QN [get_cells u_clocks.u_core_sync.u_stage_1]
  puts "view $::env(VIEW_MODE) corner $::env(CORNERS) clk_core period [get_property [get_clocks clk_core] period]"
  write_timing_model -library_name $::env(VIEW_NAME) -cell_name xch $::env(VIEW_LIB)
}

# block timing of sampled ports, to hold against the timing model
# Each port is timed from or to the ideal edge of the clock port that its arcs
# name, without uncertainty, as the model counts its arcs. Setup and hold are
# read with the derates, which the model's constraints hold; clock-to-output
# and clock latency without them, since the level above derates those as cell
# delays.
if {[info exists ::env(VIEW_CHECK_PORTS)]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  set ::view_mode $::env(VIEW_MODE)
  read_sdc $::env(VIEW_SDC)
  puts "view check $::env(VIEW_MODE) corner $::env(CORNERS)"
  set_clock_uncertainty 0 [all_clocks]

  set inputs {}
  set outputs {}
  foreach {name clock} $::env(VIEW_CHECK_PORTS) {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] $port
      lappend inputs $name
    } else {
      set_output_delay 0 -clock [get_clocks $clock] $port
      lappend outputs $name
    }
  }

  foreach name $inputs {
    foreach edge {rise fall} {
      puts "view check path $name setup $edge"
      report_checks -${edge}_from [get_ports $name] -path_delay max -format json -digits 4
      puts "view check path $name hold $edge"
      report_checks -${edge}_from [get_ports $name] -path_delay min -format json -digits 4
    }
  }

  unset_timing_derate
  foreach name $outputs {
    foreach edge {rise fall} {
      puts "view check path $name late $edge"
      report_checks -from [all_clocks] -${edge}_to [get_ports $name] -path_delay max -format json -digits 4
      puts "view check path $name early $edge"
      report_checks -from [all_clocks] -${edge}_to [get_ports $name] -path_delay min -format json -digits 4
    }
  }

  puts "view check latency $::env(VIEW_CHECK_CLOCKS)"
  report_clock_latency -clock [get_clocks $::env(VIEW_CHECK_CLOCKS)] -digits 4
  puts "view check end"
}
