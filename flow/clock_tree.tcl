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
set gate_cell ICGx4_ASAP7_75t_SL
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

# mids and taps
# Each band serves the leaves up to halfway across the macro columns beside
# it, in tap_rows equal rows of the core. The leaves of a band and row are
# cut into compact groups of at most mid_load, each on a mid buffer at its
# centre, kept inside the band. The mids of a row are cut again into groups
# of at most tap_load, each on a tap on the band's axis.
set tap_rows 6
set tap_load 12
set tap_cell BUFx24_ASAP7_75t_SL
set mid_load 8
set mid_span [expr {45 * $dbu}]
set mid_cell BUFx12f_ASAP7_75t_SL
set row_height [expr {([$core yMax] - [$core yMin]) / double($tap_rows)}]
set catchments [lrepeat [expr {[llength $bands] * $tap_rows}] {}]
foreach leaf $leaves {
  lassign $leaf x y
  set row [expr {min($tap_rows - 1, int(($y - [$core yMin]) / $row_height))}]
  set index [expr {[band_of $axes $x] * $tap_rows + $row}]
  lset catchments $index [concat [lindex $catchments $index] [list $leaf]]
}
set margin [expr {3 * $dbu}]
array set taps {}
set all_mids {}
set mid_count 0
set tap_count 0
for {set band 0} {$band < [llength $bands]} {incr band} {
  lassign [lindex $bands $band] low high
  for {set row 0} {$row < $tap_rows} {incr row} {
    set mids {}
    foreach group [split_by_location [lindex $catchments [expr {$band * $tap_rows + $row}]] $mid_load $mid_span] {
      lassign [mean_point $group] x y
      set x [expr {min(max($x, $low + $margin), $high - $margin)}]
      set net [tree_buffer clock_mid_$mid_count $mid_cell [list $x $y] ""]
      foreach leaf $group {
        [lindex $leaf 2] connect $net
      }
      lappend mids [list $x $y [[$block findInst clock_mid_$mid_count] findITerm A]]
      lappend all_mids [list $x $y $net]
      incr mid_count
    }
    if {[llength $mids] == 0} {
      continue
    }
    set parts [expr {int(ceil([llength $mids] / double($tap_load)))}]
    foreach group [split_by_location $mids [expr {int(ceil([llength $mids] / double($parts)))}] [expr {2 * $row_height}]] {
      set point [list [lindex $axes $band] [lindex [mean_point $group] 1]]
      set net [tree_buffer clock_tap_$tap_count $tap_cell $point ""]
      foreach mid $group {
        [lindex $mid 2] connect $net
      }
      lappend taps($band) [list {*}$point clock_tap_$tap_count]
      incr tap_count
    }
  }
}
puts "clock tree: $mid_count mids on $tap_count taps"

# latches on the mids
# The scan lockup latches act on the falling edge, which comes through the
# tree about 35 ps after the rising one (run r13: two of them, on one leaf in
# the link band, were the latest sinks at 391.8 ps, 39 ps after the mean of
# their tap). Each hangs on the nearest mid instead of a leaf, one stage up,
# and one that the scan stitching put behind a clock gate leaves the gate:
# a lockup latch only passes a chain's bit from one register's scan output
# to the next one's scan input, and in shift, with scan_en high, every gate
# is open.
foreach latch $latches {
  lassign $latch x y iterm
  set nearest ""
  set best 0
  foreach mid $all_mids {
    set distance [expr {abs([lindex $mid 0] - $x) + abs([lindex $mid 1] - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $mid
      set best $distance
    }
  }
  [lindex $latch 2] connect [lindex $nearest 2]
}
puts "clock tree: [llength $latches] latches on mids"

# macros
# Every macro takes its clock from a buffer of its own on the nearest tap of
# its band, which puts it ahead of the registers on that tap and eases hold
# at its inputs.
set macro_cell BUFx12f_ASAP7_75t_SL
set index 0
foreach macro $macros {
  lassign $macro x y iterm
  set band [band_of $axes $x]
  lassign [lindex $bands $band] low high
  set nearest ""
  foreach tap $taps($band) {
    if {$nearest eq "" || abs([lindex $tap 1] - $y) < abs([lindex $nearest 1] - $y)} {
      set nearest $tap
    }
  }
  set tap_net [[[$block findInst [lindex $nearest 2]] findITerm Y] getNet]
  set point [list [expr {min(max($x, $low + $margin), $high - $margin)}] $y]
  $iterm connect [tree_buffer clock_macro_$index $macro_cell $point $tap_net]
  incr index
}

# feeds and spines
# Each band is fed at half the core's height, where two buffers drive a
# spine each up and down the band's axis with the taps of that half on it.
set spine_cell BUFx16f_ASAP7_75t_SL
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set feeds {}
for {set band 0} {$band < [llength $bands]} {incr band} {
  set x [lindex $axes $band]
  set feed [clock_net clock_feed_$band]
  foreach side {south north} sign {-1 1} {
    set spine [tree_buffer clock_spine_${band}_$side $spine_cell [list $x [expr {$middle + $sign * $dbu}]] $feed]
    foreach tap $taps($band) {
      if {($side eq "north") == ([lindex $tap 1] > $middle)} {
        [[$block findInst [lindex $tap 2]] findITerm A] connect $spine
      }
    }
  }
  lappend feeds [list $x $middle $feed]
}

# lines from the mux to the feeds
# The farthest feed gets a line of its own straight from the mux, east along
# the south edge and north up its band, with a repeater at most line_span
# apart. The other bands branch off its first stretch where it passes below
# them, and run north to their feeds in the same way.
set line_cell BUFx16f_ASAP7_75t_SL
set line_span [expr {220 * $dbu}]
proc line {name cell input output points span} {
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set segments [expr {max(1, int(ceil(double($length) / $span)))}]
  set net $input
  for {set k 0} {$k < $segments} {incr k} {
    set along [expr {$k * double($length) / $segments}]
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
  }
  foreach iterm [$output getITerms] {
    $iterm connect $net
  }
  odb::dbNet_destroy $output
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
line clock_line_$farthest $line_cell $root $feed [list [list $start_x $mux_y] [list $x $mux_y] [list $x $y]] $line_span
set trunk [[[$block findInst clock_line_${farthest}_0] findITerm Y] getNet]
set index 0
foreach feed $feeds {
  lassign $feed x y feed
  if {$index != $farthest} {
    line clock_line_$index $line_cell $trunk $feed [list [list $x $mux_y] [list $x $y]] $line_span
  }
  incr index
}

# wide wires for lines and spines
# Lines and spines run on M6 and M7 at 0.16 um, a fifth of the least width's
# resistance, with the 0.072 um spacing that the kit sets for wide wires.
# The kit's width table allows only 0.032, 0.16, 0.288 um and up on these
# layers, so a rule at twice the least width was routed at the least width.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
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
