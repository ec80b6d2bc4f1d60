source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAL_DB) $::env(TRIAL_SDC)

# The platform leaves M8 and M9 without resistance. These are the values of
# its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# power at the plan's density
# SRAMs take their locked full-rate power. The rest of 3.6 W/mm2 over the
# core is spread over the standard cells by area, which stands in for the
# logic until a workload gives its activity.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_mm2 [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu) * 1e-6}]
set block_power [expr {3.6 * $core_mm2}]
array set sram_power {fakeram7_256x256 0.012 fakeram_256x128 0.006 fakeram7_64x256 0.005}
set logic_power $block_power
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists sram_power([$master getName])]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power([$master getName])
    set logic_power [expr {$logic_power - $sram_power([$master getName])}]
  } elseif {[$master isCore]} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend cells [list [$inst getName] $area]
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach cell $cells {
  lassign $cell name area
  set_pdnsim_inst_power -inst $name -power [expr {$logic_power * $area / $cell_area}]
}
puts [format "trial power: %.1f mW over %.4f mm2, %.1f mW of it in %d cells" \
  [expr {$block_power * 1e3}] $core_mm2 [expr {$logic_power * 1e3}] [llength $cells]]

# bump sites
# Each rail has a bump every 50 um in both directions, the two rails offset
# by half a pitch. A source spreads over the 16 um pad on M9.
set supply 0.7
set pitch 50.0
set pad 16.0
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
foreach net {VDD VSS} offset {25.0 50.0} volts [list $supply 0.0] {
  set file $::env(RESULTS_DIR)/trial_ir_$net.src
  set stream [open $file w]
  for {set x $offset} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      puts $stream "$x, $y, $pad, $volts"
    }
  }
  close $stream
  analyze_power_grid -net $net -corner slow -vsrc $file \
    -voltage_file $::env(RESULTS_DIR)/trial_ir_$net.csv
}
