read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/4_clock.def
set block [ord::get_db_block]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Rulers" visible true

# tree cells by level
select -type Inst -name clock_line_* -highlight 0
select -type Inst -name clock_spine_* -highlight 0
select -type Inst -name clock_tap_* -highlight 0
select -type Inst -name clock_mid_* -highlight 1
select -type Inst -name clock_macro_* -highlight 1
select -type Inst -name clock_leaf_* -highlight 2
select -type Inst -name *_leaf_* -highlight 2

# The nets have no wires yet, so a ruler runs from the driver of each line
# and spine to its farthest load, labelled with the distance.
proc middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
foreach inst [$block getInsts] {
  if {![regexp {^(clock_(line|spine)_|u_clocks\W+u_core_mux\W+u_out$)} [$inst getName]]} {
    continue
  }
  lassign [middle $inst] x0 y0
  set farthest ""
  set longest -1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [middle [$iterm getInst]] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $longest} {
        set longest [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set farthest [list $x1 $y1]
      }
    }
  }
  gui::add_ruler $x0 $y0 {*}$farthest
}

set box [$block getDieArea]
save_image -resolution 0.5 -area [list 0 0 [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]] $::env(CTS_IMAGE)
