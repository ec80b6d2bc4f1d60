# core outline from the synthesized area, macros included
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {$cell_area * 100.0 / $::env(XCH_UTILIZATION)}]

# step of the outline
# Width comes in steps that hold both the site and the M5 pitch, and height in
# steps that hold both two rows and the M4 pitch, so that macros placed flush
# with an edge keep their M4 pins on tracks.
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
set step_x [expr {double([least_multiple $site_width $m5_pitch]) / $dbu}]
set step_y [expr {double([least_multiple [expr {2 * $row_height}] $m4_pitch]) / $dbu}]

# 2:1, long side north-south
set aspect $::env(XCH_ASPECT_RATIO)
set core_width [expr {round(sqrt($core_area / $aspect) / $step_x) * $step_x}]
set core_height [expr {round($core_width * $aspect / $step_y) * $step_y}]
set margin $::env(XCH_CORE_MARGIN)
if {abs($margin / $step_x - round($margin / $step_x)) > 1e-6 || abs($margin / $step_y - round($margin / $step_y)) > 1e-6} {
  error "core margin $margin is not a multiple of $step_x by $step_y"
}

set core_x1 [format %.3f [expr {$margin + $core_width}]]
set core_y1 [format %.3f [expr {$margin + $core_height}]]
set die_x1 [format %.3f [expr {2 * $margin + $core_width}]]
set die_y1 [format %.3f [expr {2 * $margin + $core_height}]]
set ::env(CORE_AREA) "$margin $margin $core_x1 $core_y1"
set ::env(DIE_AREA) "0 0 $die_x1 $die_y1"

puts [format "outline: cells and macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
