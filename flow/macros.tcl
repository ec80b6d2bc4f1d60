set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set channel [expr {round($::env(XCH_MACRO_CHANNEL) * $dbu)}]
set halo $::env(XCH_MACRO_HALO)

# Macros are found by master. Banks and relays are ordered by the number
# after their word in the instance name (u_bank_3..., gen_bank[3]...), the
# schedule pair by name.
proc macros_of {block master_name word count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set index [$inst getName]
    if {$word ne "" && ![regexp "${word}\[^0-9\]{0,2}(\[0-9\]+)" [$inst getName] -> index]} {
      error "no $word index in [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  if {[llength $found] != $count} {
    error "found [llength $found] $master_name, expected $count"
  }
  set insts {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

set banks [macros_of $block fakeram7_256x256 bank 8]
set schedules [macros_of $block fakeram_256x128 "" 2]
set relays [macros_of $block fakeram7_64x256 relay 4]

# pin edge and track step of each master
# All signal pins of these masters lie on one vertical edge on M4. The step
# keeps them on M4 tracks, found from the first pin and the track pattern.
set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set track_origin [lindex $m4_tracks 0]
set track_step [expr {[lindex $m4_tracks 1] - $track_origin}]
proc pin_edge {master} {
  set sum 0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr count
      }
    }
  }
  if {$sum / $count < [$master getWidth] / 2} {
    return west
  }
  return east
}
proc pin_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}

# Snaps y down so that the macro's pins sit on M4 tracks, and x to the site.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc snap_place {inst x y facing} {
  global track_origin track_step site_width core_x0
  set master [$inst getMaster]
  set shift [expr {$track_origin - [pin_offset $master]}]
  set y [expr {$y - (($y - $shift) % $track_step)}]
  set x [expr {$x - (($x - $core_x0) % $site_width)}]
  if {[pin_edge $master] eq $facing} {
    set orientation R0
  } else {
    set orientation MY
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $y
}

# columns from west to east
# The logic bands between the macro columns share the width left over in
# the proportions of the plan: fabric 15, bank channel 30, crossbar 25, link
# band 30. A band narrower than the tap reach plus the halo would lose its
# rows, so it is raised to that and the others give up the difference.
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set column_width [[[lindex $relays 0] getMaster] getWidth]
set logic_width [expr {$core_x1 - $core_x0 - 2 * $bank_width - $column_width}]
set least_band [expr {round((14.0 + $halo) * $dbu)}]
set shares {15 30 25 30}
set raised 0
set free_share 0
foreach share $shares {
  if {$logic_width * $share / 100.0 < $least_band} {
    incr raised $least_band
  } else {
    incr free_share $share
  }
}
set bands {}
foreach share $shares {
  if {$logic_width * $share / 100.0 < $least_band} {
    lappend bands $least_band
  } else {
    lappend bands [expr {round(($logic_width - $raised) * $share / double($free_share))}]
  }
}
lassign $bands fabric_band bank_channel crossbar_band link_band
set west_x [expr {$core_x0 + $fabric_band}]
set east_x [expr {$west_x + $bank_width + $bank_channel}]
set column_x [expr {$east_x + $bank_width + $crossbar_band}]

# banks in two columns of four from the north edge, pins facing the channel
# The read and write buses of all eight banks cross bank column E on their way
# to the crossbar band. Over a macro only M6 runs east-west, so the columns
# are spread over the core height: the height left over is split into four
# equal channels, three between the banks and one below the last bank for
# the south pins, each open to M2, M4 and M6 across the column.
set bank_height [[[lindex $banks 0] getMaster] getHeight]
set bank_channel_height [expr {($core_y1 - $core_y0 - 4 * $bank_height) / 4 - 2 * $track_step}]
if {$bank_channel_height < $channel} {
  error "bank columns need [expr {(4 * $bank_height + 4 * $channel) / double($dbu)}] um of height"
}
set top $core_y1
foreach inst [lrange $banks 0 3] {
  set y [snap_place $inst $west_x [expr {$top - [[$inst getMaster] getHeight]}] east]
  set top [expr {$y - $bank_channel_height}]
}
set top $core_y1
foreach inst [lrange $banks 4 7] {
  set y [snap_place $inst $east_x [expr {$top - [[$inst getMaster] getHeight]}] west]
  set top [expr {$y - $bank_channel_height}]
}

# macro column from north to south edge
# Relays face the link band. The schedule pair stacks against the column's
# west side with its pins toward the crossbar.
set column [list [lindex $relays 0] [lindex $relays 1] [lindex $schedules 0] [lindex $schedules 1] [lindex $relays 2] [lindex $relays 3]]
set stacked 0
foreach inst $column {
  incr stacked [[$inst getMaster] getHeight]
}
set gap [expr {($core_y1 - $core_y0 - $stacked) / ([llength $column] - 1)}]
set gap [expr {$gap - $gap % $track_step}]
if {$gap < $channel} {
  error "macro column needs [expr {($stacked + ([llength $column] - 1) * $channel) / double($dbu)}] um of height"
}
set top $core_y1
foreach inst $column {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set facing west
  } else {
    set facing east
  }
  set y [snap_place $inst $column_x [expr {$top - [[$inst getMaster] getHeight]}] $facing]
  set top [expr {$y - $gap}]
}

# legality of every macro
set grid [expr {round([$tech getManufacturingGrid])}]
set macros [concat $banks $column]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    error "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  puts [format "macro %-40s %-5s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# clock muxes beside the corner pins
# The cells of the clk_core mux and the ring clock's test mux are fenced into
# the southwest corner next to the clock pins, where the trunk starts. Left
# free, the placer pulls the mux to the centre of its thousands of sinks.
set fence_width [expr {round(12.0 * $dbu / $site_width) * $site_width}]
set fence_height [expr {16 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set region [odb::dbRegion_create $block clock_muxes]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $core_x0 $core_y0 [expr {$core_x0 + $fence_width}] [expr {$core_y0 + $fence_height}]
set group [odb::dbGroup_create $region clock_muxes]
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks\W+u_(core|ring)_mux(\W|$)} [$inst getName]]} {
    $group addInst $inst
  }
}
if {[llength [$group getInsts]] == 0} {
  error "no clock mux cells found"
}
puts "clock muxes: [llength [$group getInsts]] cells fenced at the southwest corner"

# port registers beside their pins
# Port timing assumes each data port is registered within a few microns of
# its pin. Every port register, with the buffers and inverters between it and
# the pin, is held in a small region on the pin's edge that it shares with
# the 31 ports next to it: 8 um deep, as long as their pins plus 2 um. Left
# free, the placer pulls transmit registers toward the crossbar.
proc port_cells {net} {
  set cells {}
  set todo [list $net]
  set seen {}
  for {set depth 0} {$depth < 3 && [llength $todo]} {incr depth} {
    set next {}
    foreach net $todo {
      if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
        continue
      }
      lappend seen $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          lappend cells $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend cells $inst
          foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne $net} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set todo $next
  }
  return $cells
}
set depth [expr {round(8.0 * $dbu / $site_width) * $site_width}]
set margin [expr {2 * $dbu}]
array set edge_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(link\d_|fab_|ring_(in|out)_|frame_sync$)} [$bterm getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= $core_x0} {
    lappend edge_ports(west) [list [$box yMin] $bterm]
  } elseif {[$box xMax] >= $core_x1} {
    lappend edge_ports(east) [list [$box yMin] $bterm]
  } else {
    lappend edge_ports(south) [list [$box xMin] $bterm]
  }
}
set regions 0
set members 0
foreach edge [array names edge_ports] {
  set ports [lsort -integer -index 0 $edge_ports($edge)]
  for {set first 0} {$first < [llength $ports]} {incr first 32} {
    set chunk [lrange $ports $first [expr {$first + 31}]]
    set low [expr {[lindex $chunk 0 0] - $margin}]
    set high [expr {[lindex $chunk end 0] + $margin}]
    switch $edge {
      east {set box [list [expr {$core_x1 - $depth}] [expr {max($low, $core_y0)}] $core_x1 [expr {min($high, $core_y1)}]]}
      west {set box [list $core_x0 [expr {max($low, $core_y0)}] [expr {$core_x0 + $depth}] [expr {min($high, $core_y1)}]]}
      south {set box [list $low $core_y0 $high [expr {$core_y0 + $depth}]]}
    }
    set region [odb::dbRegion_create $block port_${edge}_$first]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region port_${edge}_$first]
    foreach port $chunk {
      foreach inst [port_cells [[lindex $port 1] getNet]] {
        if {[$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr members
        }
      }
    }
    incr regions
  }
}
puts "port registers: $members cells held in $regions regions beside their pins"

# keep-outs in the channels between stacked macros
# Each channel between two macros of one column is closed to placement over
# the width that both macros share, so that no stray cell sits between them.
set keepouts {}
foreach upper $macros {
  set a [$upper getBBox]
  set nearest ""
  foreach lower $macros {
    set b [$lower getBBox]
    if {min([$a xMax], [$b xMax]) <= max([$a xMin], [$b xMin]) || [$b yMax] > [$a yMin]} {
      continue
    }
    if {$nearest eq "" || [$b yMax] > [[$nearest getBBox] yMax]} {
      set nearest $lower
    }
  }
  if {$nearest eq ""} {
    continue
  }
  set b [$nearest getBBox]
  if {[$a yMin] - [$b yMax] < $channel} {
    error "channel of [expr {([$a yMin] - [$b yMax]) / double($dbu)}] um between [$upper getName] and [$nearest getName]"
  }
  set keepout [list [expr {max([$a xMin], [$b xMin])}] [$b yMax] [expr {min([$a xMax], [$b xMax])}] [$a yMin]]
  odb::dbBlockage_create $block {*}$keepout
  lappend keepouts $keepout
}
puts "keep-outs: [llength $keepouts] channels"

# halos and taps
# tapcell cuts the rows a halo away from each macro, which keeps cells off
# the pin edges, and drops row pieces too short to hold a tap. Above and
# below, the halo is half the widest channel, so that no row runs through a
# channel and every row piece ends in a tap beside it.
set widest 0
foreach box $keepouts {
  set widest [expr {max($widest, [lindex $box 3] - [lindex $box 1])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_y [expr {max($halo, ceil($widest / 2.0 / $row_height) * $row_height / $dbu)}]
tapcell \
  -distance $::env(XCH_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo_y
puts "halos: $halo um beside, $halo_y um above and below each macro"

# tap reach of every row
# Each point of a row must lie within the reach of a tap in that row.
set reach [expr {round($::env(XCH_TAP_REACH) * $dbu)}]
array set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    lappend taps($y) $x
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs {}
  if {[info exists taps([$box yMin])]} {
    set xs [lsort -integer $taps([$box yMin])]
  }
  set covered [$box xMin]
  foreach x $xs {
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    if {$x - $reach > $covered} {
      error "row [$row getName] has no tap between [expr {$covered / double($dbu)}] and [expr {($x - $reach) / double($dbu)}] um"
    }
    set covered [expr {$x + $reach}]
  }
  if {[$box xMax] > $covered} {
    error "row [$row getName] ends beyond the reach of its last tap"
  }
}
puts "taps: [llength [array names taps]] rows within [expr {$reach / $dbu}] um"
