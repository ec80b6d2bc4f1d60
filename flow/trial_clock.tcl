source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TRIAL_DB)
read_sdc $::env(TRIAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set root_master [$db findMaster BUFx4_ASAP7_75t_SL]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set split_master [$db findMaster BUFx24_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx16f_ASAP7_75t_SL]

proc add_buffer {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# clock gates at the leaves
# Each clock gate becomes an ICGx4 and is copied once for every compact group
# of 20 of its registers, the copy placed among them, so that a gate drives a
# leaf and adds no stage of its own.
proc split_by_location {items count} {
  if {[llength $items] <= $count} {
    return [list $items]
  }
  set xs [lsort -integer -index 0 $items]
  set ys [lsort -integer -index 1 $items]
  set dx [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
  set dy [expr {[lindex $ys end 1] - [lindex $ys 0 1]}]
  set sorted [expr {$dx > $dy ? $xs : $ys}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $count] \
    [split_by_location [lrange $sorted $half end] $count]]
}
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set copies 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set groups [split_by_location $loads 20]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block $gate_master [$inst getName]_leaf_$copies]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$inst getName]_leaf_${copies}_clk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach load $group {
      [lindex $load 2] connect $net
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "trial tree: $copies clock gate copies"

# root and sinks of clk_core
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
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

# trunk from the mux to the centre
# A small buffer beside the mux keeps the mux's load light. Trunk buffers
# then stand every 100 um along the way east along the south strip and north
# to the centre of the core, where the split driver stands.
lassign [$mux getLocation] x y
set net [add_buffer $block $root_master clock_root $x $y $root]
set step [expr {100 * $dbu}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set points {}
for {set along $step} {$along < $centre_x - $x} {incr along $step} {
  lappend points [list [expr {$x + $along}] $y]
}
for {set along [expr {$step - ($centre_x - $x) % $step}]} {$along < $centre_y - $y} {incr along $step} {
  lappend points [list $centre_x [expr {$y + $along}]]
}
set index 0
foreach point $points {
  set net [add_buffer $block $trunk_master clock_trunk_$index {*}$point $net]
  incr index
}
set net [add_buffer $block $split_master clock_split $centre_x $centre_y $net]

# one split at the centre into four quadrant taps
# Each tap stands at the centre of gravity of its quadrant's sinks.
set quadrants {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [expr {$y < $centre_y ? "south" : "north"}]_[expr {$x < $centre_x ? "west" : "east"}]
  dict lappend quadrants $name [list $x $y $iterm]
}
set taps {}
dict for {name members} $quadrants {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 0]
    incr y [lindex $member 1]
  }
  set tap_net [add_buffer $block $tap_master clock_tap_$name [expr {$x / [llength $members]}] \
    [expr {$y / [llength $members]}] $net]
  foreach member $members {
    [lindex $member 2] connect $tap_net
  }
  dict set taps $name $tap_net
}

# The trunk and the split run on M6 and M7 at double width and spacing.
create_ndr -name clock_trunk -width {M6 *2 M7 *2} -spacing {M6 *2 M7 *2}
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|trunk_\d+|split)$} [$inst getName]]} {
    set trunk_net [[$inst findITerm Y] getNet]
    assign_ndr -ndr clock_trunk -net [$trunk_net getName]
    lappend trunk_nets [$trunk_net getName]
  }
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]

# subtrees below the taps
set names {}
foreach net [dict values $taps] {
  lappend names [$net getName]
}
clock_tree_synthesis -clk_nets $names \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL
detailed_placement

# insertion and skew at the slow corner, derates of the constraints included
estimate_parasitics -placement
set_propagated_clock [all_clocks]
puts "trial tree: [llength $sinks] clk_core sinks, [llength $points] trunk buffers, [llength $names] nets built"
report_clock_latency -clock clk_core -corner slow -digits 1
report_clock_skew -clock clk_core -corner slow -digits 1
