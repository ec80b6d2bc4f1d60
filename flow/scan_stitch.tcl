set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count $::env(XCH_SCAN_CHAINS)
array unset ::root_of
set ::vt [lindex [split $::env(TAP_CELL_NAME) _] end]

proc master_of {name} {
  return [[ord::get_db] findMaster ${name}_ASAP7_75t_$::vt]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock root of a net: the source behind its buffers, inverters and clock
# gates, which is a port or the output of a clock mux.
proc clock_root {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  set root ""
  set driver [driver_of $net]
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
    }
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      set root [$inst getName]
    }
  }
  set ::root_of($net) $root
  return $root
}

# A flop that takes data from another clock's register within a few gates is
# a receiver of a crossing, such as a synchronizer's first stage. No chain
# may end on one, since its output would reach the scan output directly.
proc crosses_in {flop} {
  set domain [clock_root [[$flop findITerm CLK] getNet]]
  set nets [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[is_register $inst]} {
        if {[clock_root [[$inst findITerm CLK] getNet]] ne $domain} {
          return 1
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits located items {x y payload} into groups of at most count, halving
# the longer side each time, so that each group is compact.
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

proc centre {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

proc new_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flops with their clock domains
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lassign [location $inst] x y
    lappend flops [list $x $y $inst [clock_root [[$inst findITerm CLK] getNet]]]
  }
}
if {[llength $flops] < $chain_count} {
  error "[llength $flops] scan flops for $chain_count chains"
}

# chains by location
# Flops are dealt into vertical strips of equal count, one a chain. Each
# chain runs north through the west half of its strip and back south
# through the east half, so that both ends lie near the test pins on the
# south edge. A chain takes its clock domains one after the other, nearest
# to the test pins first, so that it changes tree as rarely as possible.
set test_x [lindex [location [lindex [[$block findBTerm scan_in\[0\]] getBPins] 0]] 0]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set start $end
  array unset by_domain
  foreach flop $strip {
    lappend by_domain([lindex $flop 3]) $flop
  }
  set domains {}
  foreach domain [array names by_domain] {
    set distance 0
    foreach flop $by_domain($domain) {
      incr distance [expr {abs([lindex $flop 0] - $test_x) + [lindex $flop 1]}]
    }
    lappend domains [list [expr {$distance / [llength $by_domain($domain)]}] $domain]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $domains] {
    set members [lsort -integer -index 0 $by_domain([lindex $entry 1])]
    set half [expr {([llength $members] + 1) / 2}]
    lappend order {*}[lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    lappend order {*}[lsort -integer -decreasing -index 1 [lrange $members $half end]]
  }

  # Hands the end of the chain to the nearest flop of the last domain that
  # receives no crossing.
  set last [expr {[llength $order] - 1}]
  set tail_domain [lindex $order $last 3]
  for {set i $last} {$i >= 0 && [lindex $order $i 3] eq $tail_domain} {incr i -1} {
    if {![crosses_in [lindex $order $i 2]]} {
      break
    }
  }
  if {$i < 0 || [lindex $order $i 3] ne $tail_domain} {
    error "chain $chain has no flop to end on"
  }
  set tail [lindex $order $i]
  set order [concat [lreplace $order $i $i] [list $tail]]
  lappend chains $order
}

# stitching
# SDFH has only an inverting output, so each stage inverts the shifted data.
# A lockup latch, clocked by the launching flop's clock, is placed wherever a
# chain passes from one clock tree to another.
set latch_master [master_of DLLx1]
set buffer_master [master_of BUFx2]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "chain\tposition\tkind\tinstance\tclock"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set data [$scan_in getNet]
  if {$data eq "NULL"} {
    set data [new_net $block "scan_in\[$chain\]"]
    $scan_in connect $data
  }
  set previous ""
  set position 0
  foreach flop [lindex $chains $chain] {
    lassign $flop x y inst domain
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      set launch [lindex $previous 2]
      set latch [new_cell $block $latch_master scan_lockup_${chain}_$lockups \
        [expr {([lindex $previous 0] + $x) / 2}] [expr {([lindex $previous 1] + $y) / 2}]]
      [$latch findITerm D] connect $data
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set data [new_net $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm Q] connect $data
      puts $record "$chain\t$position\tlockup\t[$latch getName]\t[lindex $previous 3]"
      incr lockups
    }
    [$inst findITerm SI] connect $data
    set data [[$inst findITerm QN] getNet]
    if {$data eq "NULL"} {
      set data [new_net $block [$inst getName]_qn]
      [$inst findITerm QN] connect $data
    }
    puts $record "$chain\t$position\tflop\t[$inst getName]\t$domain"
    set previous $flop
    incr position
  }

  # The scan output's tie cell gives way to a buffer from the last flop.
  set port_net [$scan_out getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net $block "scan_out\[$chain\]"]
    $scan_out connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {[regexp {^TIE} [[$tie getMaster] getName]]} {
      $iterm disconnect
      set others 0
      foreach tie_term [$tie getITerms] {
        if {[$tie_term getNet] ne "NULL" && [[$tie_term getNet] getSigType] eq "SIGNAL"} {
          incr others
        }
      }
      if {$others == 0} {
        odb::dbInst_destroy $tie
      }
    } else {
      error "scan_out\[$chain\] is driven by [[$tie getMaster] getName]"
    }
  }
  lassign [location [lindex [$scan_out getBPins] 0]] x y
  set buffer [new_cell $block $buffer_master scan_out_buffer_$chain $x $y]
  [$buffer findITerm A] connect $data
  [$buffer findITerm Y] connect $port_net
}
close $record

# scan enable tree
# Enable pins are gathered in compact groups of 32 behind a buffer each, and
# those buffers again in groups of 16, until one level fits on the port.
set scan_en [$block findBTerm scan_en]
set root_net [$scan_en getNet]
if {$root_net eq "NULL"} {
  set root_net [new_net $block scan_en]
  $scan_en connect $root_net
}
set loads {}
foreach chain $chains {
  foreach flop $chain {
    lappend loads [list [lindex $flop 0] [lindex $flop 1] [[lindex $flop 2] findITerm SE]]
  }
}
set level 0
set fanout 32
set buffers 0
while {[llength $loads] > 16} {
  set drivers {}
  set group_index 0
  foreach group [split_by_location $loads $fanout] {
    lassign [centre $group] x y
    set buffer [new_cell $block [master_of [expr {$level == 0 ? "BUFx4f" : "BUFx12f"}]] \
      scan_en_buffer_${level}_$group_index $x $y]
    set net [new_net $block scan_en_${level}_$group_index]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      [lindex $load 2] connect $net
    }
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr group_index
    incr buffers
  }
  set loads $drivers
  set fanout 16
  incr level
}
foreach load $loads {
  [lindex $load 2] connect $root_net
}

global_connect

puts [format "scan stitch: %d flops in %d chains of %d to %d, %d lockup latches, %d enable buffers in %d levels" \
  $total $chain_count [expr {$total / $chain_count}] [expr {($total + $chain_count - 1) / $chain_count}] \
  $lockups $buffers $level]
