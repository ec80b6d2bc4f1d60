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
# may end on one, and no run of one clock before a lockup latch, since its
# output would reach the scan output or the latch directly.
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

# Port behind the buffers that drive a net, or nothing.
# Timing repair in placement can rebuffer a port with inverter pairs, so an
# even number of inverters counts as a buffer.
proc from_port {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [expr {$inverted ? "" : [[lindex $bterms 0] getName]}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# A synchronizer's first stage receives a crossing and feeds a single
# register's D through buffers and inverters, and nothing else.
proc first_stage {flop} {
  if {![crosses_in $flop]} {
    return 0
  }
  set registers 0
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        incr registers
      } else {
        return 0
      }
    }
  }
  return [expr {$registers == 1}]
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

# Clock domains of a strip with their flops, as {distance domain flops}: the
# others nearest to the test pins first by mean distance, and the domain of
# the most scan flops in the block (clk_core's) last, so that every chain
# that has clk_core registers ends on one. The scan outputs are timed
# against clk_core, and a ring register at a chain's end makes a crossing
# into the scan output (run r12's crossings check).
proc domain_order {strip test_x} {
  array set by_domain {}
  foreach flop $strip {
    lappend by_domain([lindex $flop 3]) $flop
  }
  set domains {}
  foreach domain [array names by_domain] {
    set distance 0
    foreach flop $by_domain($domain) {
      incr distance [expr {abs([lindex $flop 0] - $test_x) + [lindex $flop 1]}]
    }
    lappend domains [list [expr {$distance / [llength $by_domain($domain)]}] $domain $by_domain($domain)]
  }
  set domains [lsort -integer -index 0 $domains]
  set main [lsearch -exact -index 1 $domains $::main_domain]
  if {$main >= 0} {
    set domains [concat [lreplace $domains $main $main] [list [lindex $domains $main]]]
  }
  return $domains
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

# Takes a load off the net of a tie cell, and removes the tie cell once it
# drives nothing else.
proc drop_tie_load {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    error "[[$iterm getInst] getName] [[$iterm getMTerm] getName] is not tied"
  }
  $iterm disconnect
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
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
    lappend flops [list $x $y $inst [clock_root [[$inst findITerm CLK] getNet]] scan]
  }
}
if {[llength $flops] < $chain_count} {
  error "[llength $flops] scan flops for $chain_count chains"
}
array set domain_count {}
foreach flop $flops {
  incr domain_count([lindex $flop 3])
}
set ::main_domain ""
foreach domain [array names domain_count] {
  if {$::main_domain eq "" || $domain_count($domain) > $domain_count($::main_domain)} {
    set ::main_domain $domain
  }
}
puts "scan: $domain_count($::main_domain) of [llength $flops] scan flops on $::main_domain, which opens and ends each chain that has it"

# gated reset synchronizers
# The kit has no scan flop with an asynchronous set or reset, so a reset
# synchronizer's first stage takes the chain through an AND2 of scan_en and a
# tied scan input on its D, and its second stage follows it. Each pair opens a
# chain, so that neither stage can end one.
set pairs {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFASRHQN} [[$inst getMaster] getName]] || [regexp {u_clocks\W+u_core_mux\W} [$inst getName]]} {
    continue
  }
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver eq "" || ![regexp {^AND2x} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gate [$driver getInst]
  set scan_pin ""
  set enable_pin ""
  foreach pin {A B} {
    set iterm [$gate findITerm $pin]
    if {[from_port [$iterm getNet]] eq "scan_en"} {
      set enable_pin $iterm
    } else {
      set scan_pin $iterm
    }
  }
  if {$enable_pin eq "" || $scan_pin eq ""} {
    error "[$gate getName] takes no scan_en"
  }
  set second ""
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if {[regexp {^DFFASRHQN} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      set second $load
    }
  }
  if {$second eq ""} {
    error "[$inst getName] has no second stage"
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {[clock_root [[$second findITerm CLK] getNet]] ne $domain} {
    error "[$inst getName] and [$second getName] are on different clocks"
  }
  lassign [location $inst] x y
  lassign [location $second] x2 y2
  lappend pairs [list [list $x $y $inst $domain first $scan_pin $enable_pin] [list $x2 $y2 $second $domain second]]
}

# Each pair opens the chain of the nearest strip that starts in the pair's
# clock domain, so that no lockup latch follows it, or of the nearest strip
# if none does. The strips then give up as many flops as the pairs add, so
# that the chains stay equal.
set test_x [lindex [location [lindex [[$block findBTerm scan_in\[0\]] getBPins] 0]] 0]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set strips {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  lappend strips [list [lindex [centre $strip] 0] [lindex [domain_order $strip $test_x] 0 1]]
}
array unset heads
foreach pair $pairs {
  lassign [lindex $pair 0] x y inst domain
  set candidates {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $strips $chain] centre_x first_domain
    lappend candidates [list [expr {$first_domain ne $domain}] [expr {abs($centre_x - $x)}] $chain]
  }
  set best [lindex [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] 0]
  lappend heads([lindex $best 2]) {*}$pair
}
set length_total [expr {$total + 2 * [llength $pairs]}]

# chains by location
# Flops are dealt into vertical strips of equal count, one a chain. Each
# chain runs north through the west half of its strip and back south
# through the east half, so that both ends lie near the test pins on the
# south edge. A chain takes its clock domains one after the other, nearest
# to the test pins first, so that it changes tree as rarely as possible.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head {}
  if {[info exists heads($chain)]} {
    set head $heads($chain)
  }
  set length [expr {($chain + 1) * $length_total / $chain_count - $chain * $length_total / $chain_count}]
  set end [expr {$start + $length - [llength $head]}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set start $end
  set order $head
  set entries [domain_order $strip $test_x]

  # A chain with no synchronizer pair at its head, and with registers of
  # another clock than clk_core's, opens on the clk_core register nearest to
  # the test pins that receives no crossing, ahead of the other clock's run.
  # The scan inputs are timed against clk_core, and a chain that opened on
  # a ring register put its scan input through the bound from clk_core to
  # clk_ring, which has no capture latency (run r11: -9.3 ps at sign-off at
  # full rate, scan_in[12] into u_ring.config_q[4]).
  if {![llength $head] && [llength $entries] > 1 && [lindex $entries end 1] eq $::main_domain} {
    set members [lindex $entries end 2]
    set ranked {}
    foreach flop $members {
      lappend ranked [list [expr {abs([lindex $flop 0] - $test_x) + [lindex $flop 1]}] $flop]
    }
    set opening ""
    foreach entry [lsort -integer -index 0 $ranked] {
      set flop [lindex $entry 1]
      if {![crosses_in [lindex $flop 2]] && ![first_stage [lindex $flop 2]]} {
        set opening $flop
        break
      }
    }
    if {$opening ne ""} {
      set index [lsearch -exact $members $opening]
      lset entries end 2 [lreplace $members $index $index]
      lappend order $opening
    }
  }
  foreach entry $entries {
    set members [lsort -integer -index 0 [lindex $entry 2]]
    set half [expr {([llength $members] + 1) / 2}]
    set segment [concat [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $members $half end]]]

    # Hands the end of each domain's run, which feeds a lockup latch or the
    # scan output, to its nearest flop that receives no crossing, or else to
    # its nearest flop that is not a synchronizer's first stage.
    set last ""
    foreach test {crosses_in first_stage} {
      for {set i [expr {[llength $segment] - 1}]} {$i >= 0} {incr i -1} {
        if {![$test [lindex $segment $i 2]]} {
          set last $i
          break
        }
      }
      if {$last ne ""} {
        break
      }
    }
    if {$last eq ""} {
      error "chain $chain has no flop of [lindex $entry 1] to end its run on"
    }
    lappend order {*}[lreplace $segment $last $last] [lindex $segment $last]
  }
  lappend chains $order
}
if {$start != $total} {
  error "$start of $total scan flops dealt into the chains"
}

# stitching
# SDFH and DFFASRHQN have only an inverting output, so each stage inverts the
# shifted data.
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
    switch [lindex $flop 4] {
      scan {
        [$inst findITerm SI] connect $data
      }
      first {
        set scan_pin [lindex $flop 5]
        drop_tie_load $scan_pin
        $scan_pin connect $data
      }
      second {
        if {[[$inst findITerm D] getNet] ne $data} {
          error "[$inst getName] does not follow its first stage"
        }
      }
    }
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
    switch [lindex $flop 4] {
      scan {
        lappend loads [list [lindex $flop 0] [lindex $flop 1] [[lindex $flop 2] findITerm SE]]
      }
      first {
        lappend loads [list [lindex $flop 0] [lindex $flop 1] [lindex $flop 6]]
      }
    }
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

set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
set lengths [lsort -integer $lengths]
puts [format "scan stitch: %d flops in %d chains of %d to %d, %d of them in %d gated synchronizer pairs, %d lockup latches, %d enable buffers in %d levels" \
  $length_total $chain_count [lindex $lengths 0] [lindex $lengths end] [expr {2 * [llength $pairs]}] [llength $pairs] \
  $lockups $buffers $level]
foreach chain [lsort -integer [array names heads]] {
  puts "  chain $chain opens with [llength $heads($chain)] synchronizer stages"
}
