set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A cell of the tree, placed with its centre on the point given; the
# detailed placer moves it to the nearest free site.
proc place_at {inst point} {
  lassign $point x y
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] \
    [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc tree_buffer {name cell point input} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
  place_at $inst $point
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  set output [clock_net $name]
  [$inst findITerm Y] connect $output
  return $output
}

# Cuts items {x y ...} into compact groups of at most count items and at
# most span of width plus height, halving the longer side at the median.
proc split_by_location {items count span} {
  set by_x [lsort -integer -index 0 $items]
  set by_y [lsort -integer -index 1 $items]
  set width [expr {[lindex $by_x end 0] - [lindex $by_x 0 0]}]
  set height [expr {[lindex $by_y end 1] - [lindex $by_y 0 1]}]
  if {[llength $items] <= 1 || ([llength $items] <= $count && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [expr {$width > $height ? $by_x : $by_y}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [split_by_location [lrange $sorted $half end] $count $span]]
}

proc mean_point {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# clk_core root and sinks
set mux ""
foreach inst [$block getInsts] {
  if {[regexp {u_clocks\W+u_core_mux\W+u_out$} [$inst getName]]} {
    set mux $inst
  }
}
if {$mux eq ""} {
  error "no clk_core mux output stage"
}
set root [[$mux findITerm Y] getNet]
set gates {}
set latches {}
set macros {}
set registers {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    lappend macros [list $x $y $iterm]
  } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[regexp {^scan_lockup} [$inst getName]]} {
    lappend latches [list {*}[centre $inst] $iterm]
  } else {
    lappend registers [list {*}[centre $inst] $iterm]
  }
}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
puts "clock tree: [llength $registers] registers, [llength $latches] latches, [llength $gates] clock gates and [llength $macros] macros on clk_core"

# clock pins and mux
# The AO222 output stage is swapped to its SLVT twin, which is 22 ps faster
# at SS. Each rate clock pin then drives that stage alone and a local buffer
# for the mux's own flops, which saves about 10 ps at the pin and the mux.
$mux swapMaster [master AO222x2_ASAP7_75t_SL]
set fence [$block findGroup clock_muxes]
foreach port {clk_a clk_b} pin {A1 B1} {
  set net [[$block findBTerm $port] getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $mux || [[$iterm getMTerm] getName] ne $pin} {
      lappend others $iterm
    }
  }
  lassign [centre $mux] x y
  set local [tree_buffer clock_${port}_local BUFx4_ASAP7_75t_SL [list [expr {$x - 2 * $dbu}] $y] $net]
  if {$fence ne "NULL"} {
    $fence addInst [$block findInst clock_${port}_local]
  }
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $local
  }
}

# logic bands between the macro columns
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set bands {}
set free_from [$core xMin]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if {$low - $free_from >= 10 * $dbu} {
    lappend bands [list $free_from $low]
  }
  set free_from [expr {max($free_from, $high)}]
}
if {[$core xMax] - $free_from >= 10 * $dbu} {
  lappend bands [list $free_from [$core xMax]]
}
set axes {}
foreach band $bands {
  lappend axes [expr {([lindex $band 0] + [lindex $band 1]) / 2}]
}
proc band_of {axes x} {
  set band 0
  while {$band < [llength $axes] - 1 && $x > ([lindex $axes $band] + [lindex $axes [expr {$band + 1}]]) / 2} {
    incr band
  }
  return $band
}
puts "clock tree: [llength $bands] logic bands"

# clock gates at the leaves
# Each gate is copied once for every compact group of its registers, so that
# it drives a leaf like any leaf buffer and adds no stage of its own.
set leaf_size 24
set leaf_span [expr {30 * $dbu}]
set gate_cell ICGx5_ASAP7_75t_SL
set leaves {}
set copies 0
foreach gate $gates {
  $gate swapMaster [master $gate_cell]
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^scan_lockup} [[$iterm getInst] getName]]} {
      $iterm disconnect
      lappend latches [list {*}[centre [$iterm getInst]] $iterm]
    } else {
      lappend loads [list {*}[centre [$iterm getInst]] $iterm]
    }
  }
  set groups [split_by_location $loads $leaf_size $leaf_span]
  set point [mean_point [lindex $groups 0]]
  place_at $gate $point
  lappend leaves [list {*}$point [$gate findITerm CLK]]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [master $gate_cell] [$gate getName]_leaf_$copies]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [clock_net [$gate getName]_leaf_$copies]
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      [lindex $load 2] connect $net
    }
    set point [mean_point $group]
    place_at $copy $point
    lappend leaves [list {*}$point [$copy findITerm CLK]]
    incr copies
  }
}

# leaf buffers for the registers without a gate
set leaf_cell BUFx6f_ASAP7_75t_SL
set leaf_count 0
foreach group [split_by_location $registers $leaf_size $leaf_span] {
  set point [mean_point $group]
  set net [tree_buffer clock_leaf_$leaf_count $leaf_cell $point ""]
  foreach load $group {
    [lindex $load 2] connect $net
  }
  lappend leaves [list {*}$point [[$block findInst clock_leaf_$leaf_count] findITerm A]]
  incr leaf_count
}
puts "clock tree: $copies clock gate copies and $leaf_count leaf buffers"

# taps
# There is no mid level: each tap drives its leaves itself. The leaves of
# each band half are cut into compact groups of at most tap_load, each on a
# tap on the band's axis at the group's mean height.
set tap_load 12
set tap_span [expr {70 * $dbu}]
set tap_cell BUFx24_ASAP7_75t_SL
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set catchments [lrepeat [expr {2 * [llength $bands]}] {}]
foreach leaf $leaves {
  lassign $leaf x y
  set index [expr {2 * [band_of $axes $x] + ($y > $middle)}]
  lset catchments $index [concat [lindex $catchments $index] [list $leaf]]
}
array set taps {}
set all_taps {}
set tap_count 0
for {set band 0} {$band < [llength $bands]} {incr band} {
  foreach side {south north} half {0 1} {
    foreach group [split_by_location [lindex $catchments [expr {2 * $band + $half}]] $tap_load $tap_span] {
      set centre [mean_point $group]
      set point [list [lindex $axes $band] [lindex $centre 1]]
      set net [tree_buffer clock_tap_$tap_count $tap_cell $point ""]
      foreach leaf $group {
        [lindex $leaf 2] connect $net
      }
      lappend taps($band,$side) [list {*}$point clock_tap_$tap_count]
      lappend all_taps [list {*}$centre $net]
      incr tap_count
    }
  }
}
puts "clock tree: $tap_count taps"

# latches on the taps
# The scan lockup latches act on the falling edge, which comes through the
# tree about 35 ps after the rising one. Each hangs on the nearest tap, one
# stage above the leaves, and one that the scan stitching put behind a clock
# gate leaves the gate: a lockup latch only passes a chain's bit from one
# register's scan output to the next one's scan input, and in shift, with
# scan_en high, every gate is open.
foreach latch $latches {
  lassign $latch x y iterm
  set nearest ""
  set best 0
  foreach tap $all_taps {
    set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $tap
      set best $distance
    }
  }
  [lindex $latch 2] connect [lindex $nearest 2]
}
puts "clock tree: [llength $latches] latches on taps"

# spines
# Each band is fed at half the core's height, where two heads drive a spine
# each up and down the band's axis. The taps of each half are cut, from the
# feed outwards, into runs of at most run_load taps within run_span of
# height, each on a spine buffer at its mean height, so that the long spine
# net carries a few spine buffers and no taps. A repeater is put on the spine
# wherever the next spine buffer lies more than spine_span beyond the last
# one.
set run_load 8
set run_span [expr {60 * $dbu}]
set run_cell BUFx24_ASAP7_75t_SL
set spine_span [expr {200 * $dbu}]
set spine_cell BUFx16f_ASAP7_75t_SL
set feeds {}
set runs_all {}
set run_count 0
set repeater_count 0
for {set band 0} {$band < [llength $bands]} {incr band} {
  set x [lindex $axes $band]
  set feed [clock_net clock_feed_$band]
  foreach side {south north} sign {-1 1} {
    if {![info exists taps($band,$side)]} {
      continue
    }
    set runs {}
    set run {}
    foreach tap [lsort -real -index 3 [lmap tap $taps($band,$side) {list {*}$tap [expr {abs([lindex $tap 1] - $middle)}]}]] {
      if {[llength $run] > 0 && ([llength $run] >= $run_load || [lindex $tap 3] - [lindex $run 0 3] > $run_span)} {
        lappend runs $run
        set run {}
      }
      lappend run $tap
    }
    lappend runs $run
    set spine [tree_buffer clock_spine_${band}_$side $spine_cell [list $x [expr {$middle + $sign * $dbu}]] $feed]
    set reach 0
    set index 0
    foreach run $runs {
      set height [lindex [mean_point [lmap tap $run {list 0 [lindex $tap 1]}]] 1]
      while {abs($height - $middle) - $reach > $spine_span} {
        incr reach $spine_span
        set spine [tree_buffer clock_spine_${band}_${side}_repeater_$index $spine_cell [list $x [expr {$middle + $sign * $reach}]] $spine]
        incr repeater_count
      }
      set net [tree_buffer clock_spine_${band}_${side}_$index $run_cell [list $x $height] $spine]
      foreach tap $run {
        [[$block findInst [lindex $tap 2]] findITerm A] connect $net
      }
      lappend runs_all [list $band $height $net]
      incr run_count
      incr index
    }
  }
  lappend feeds [list $x $middle $feed]
}
puts "clock tree: $run_count spine buffers and $repeater_count spine repeaters"

# macros
# Every macro takes its clock from a buffer of its own on the nearest tap of
# its band, so that the tap balance moves it with the registers of that tap.
set macro_cell BUFx12f_ASAP7_75t_SL
set margin [expr {3 * $dbu}]
set index 0
foreach macro $macros {
  lassign $macro x y iterm
  set band [band_of $axes $x]
  lassign [lindex $bands $band] low high
  set nearest ""
  foreach tap [concat $taps($band,south) $taps($band,north)] {
    if {$nearest eq "" || abs([lindex $tap 1] - $y) < abs([lindex $nearest 1] - $y)} {
      set nearest $tap
    }
  }
  set tap_net [[[$block findInst [lindex $nearest 2]] findITerm Y] getNet]
  set point [list [expr {min(max($x, $low + $margin), $high - $margin)}] $y]
  $iterm connect [tree_buffer clock_macro_$index $macro_cell $point $tap_net]
  incr index
}

# lines from the mux to the feeds
# The farthest feed gets a line of its own straight from the mux, east along
# the south edge and north up its band, with a repeater at most line_span
# apart. Each other band branches off the repeater of that line whose stretch
# passes below it, and runs north to its feed in the same way.
set line_cell BUFx16f_ASAP7_75t_SL
set line_span [expr {130 * $dbu}]
proc line {name cell input output points span} {
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set segments [expr {max(1, int(ceil(double($length) / $span)))}]
  set net $input
  set repeaters {}
  for {set k 0} {$k < $segments} {incr k} {
    set along [expr {$k * double($length) / $segments}]
    set distance $along
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0
      lassign [lindex $points $i] x1 y1
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $piece} {
        set fraction [expr {$piece == 0 ? 0 : $along / $piece}]
        set point [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        break
      }
      set along [expr {$along - $piece}]
    }
    set net [tree_buffer ${name}_$k $cell $point $net]
    lappend repeaters [list $distance $net]
  }
  foreach iterm [$output getITerms] {
    $iterm connect $net
  }
  odb::dbNet_destroy $output
  return $repeaters
}
lassign [centre $mux] mux_x mux_y
set start_x [expr {$mux_x + 4 * $dbu}]
set farthest 0
set longest 0
set index 0
foreach feed $feeds {
  set distance [expr {abs([lindex $feed 0] - $mux_x) + abs([lindex $feed 1] - $mux_y)}]
  if {$distance > $longest} {
    set farthest $index
    set longest $distance
  }
  incr index
}
lassign [lindex $feeds $farthest] x y feed
set trunk [line clock_line_$farthest $line_cell $root $feed [list [list $start_x $mux_y] [list $x $mux_y] [list $x $y]] $line_span]
set index 0
foreach feed $feeds {
  lassign $feed x y feed
  if {$index != $farthest} {
    set along [expr {max(0, $x - $start_x)}]
    set branch [lindex $trunk 0 1]
    foreach repeater $trunk {
      if {[lindex $repeater 0] <= $along} {
        set branch [lindex $repeater 1]
      }
    }
    line clock_line_$index $line_cell $branch $feed [list [list $x $mux_y] [list $x $y]] $line_span
  }
  incr index
}

# wide wires for lines and spines
# They run on M6 and M7 at twice the width and spacing, which halves their
# resistance and keeps neighbours off them.
create_ndr -name clock_trunk -width {M6 *2 M7 *2} -spacing {M6 *2 M7 *2}
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(line_\d+_\d+|spine_\d+_\w+)$} [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
puts "clock tree: [llength $trunk_nets] nets of lines and spines on M6 and M7"

# ring clock
# The ring clock, a few hundred registers at 100 MHz, gets a plain tree from
# the tree builder.
set ring_mux ""
foreach inst [$block getInsts] {
  if {[regexp {u_clocks\W+u_ring_mux$} [$inst getName]]} {
    set ring_mux $inst
  }
}
if {$ring_mux eq ""} {
  error "no ring clock mux"
}
clock_tree_synthesis -clk_nets [[[$ring_mux findITerm Y] getNet] getName] \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -apply_ndr none
