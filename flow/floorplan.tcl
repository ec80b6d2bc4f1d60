# frozen outline against the site and track steps
# Width must come in steps that hold both the site and the M5 pitch, and
# height in steps that hold both two rows and the M4 pitch, so that macros
# placed flush with an edge keep their M4 pins on tracks.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitch]
set m5_pitch [[$tech findLayer M5] getPitch]

proc least_multiple {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}
set step_x [least_multiple $site_width $m5_pitch]
set step_y [least_multiple [expr {2 * $row_height}] $m4_pitch]

lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
foreach {name value step} [list die_x1 $die_x1 $step_x die_y1 $die_y1 $step_y \
    core_x0 $core_x0 $step_x core_y0 $core_y0 $step_y core_x1 $core_x1 $step_x core_y1 $core_y1 $step_y] {
  if {round($value * $dbu) % $step != 0} {
    error "outline $name = $value um is not a multiple of [expr {double($step) / $dbu}] um"
  }
}

# utilization of the frozen core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "outline: cells and macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
