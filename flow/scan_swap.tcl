set db [ord::get_db]
set block [ord::get_db_block]

# Flops are rebuilt as scan flops of the same drive, edge and threshold
# voltage, because swapMaster refuses masters with other pins. SE and SI stay
# open until the chains are stitched after placement.
proc scan_master {db name} {
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $name -> edge complement drive vt]} {
    return ""
  }
  return [list [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}] [expr {$complement eq ""}] $vt]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A reset synchronizer's first stage takes the chain through an AND2 of
# scan_en and its scan input, since the kit has no scan flop with an
# asynchronous set or reset. Its second stage takes D from the first.
proc gated_stage {inst} {
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver eq ""} {
    return ""
  }
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  if {[regexp {^AND2x} $master]} {
    foreach pin {A B} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_en"} {
        return first
      }
    }
    return ""
  }
  if {[regexp {^DFFASRHQN} $master] && [gated_stage $gate] eq "first"} {
    return second
  }
  return ""
}

# kept flops
# The clock mux's own flops stay plain so that scan can't stop clk_core.
# Flops with an asynchronous set or reset have no scan twin in the kit, so
# only the gated reset synchronizer stages may hold those.
set mux_pattern {u_clocks\W+u_core_mux\W}
set kept_mux 0
set gated {}
set swaps {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp $mux_pattern [$inst getName]] && [regexp {^(DFF|SDF)} $name]} {
    incr kept_mux
    continue
  }
  if {[regexp {^DFFASRHQN} $name]} {
    set stage [gated_stage $inst]
    if {$stage eq ""} {
      error "[$inst getName] has an asynchronous set or reset and no scan gate on D"
    }
    lappend gated "[$inst getName] ($stage stage)"
    continue
  }
  set twin [scan_master $db $name]
  if {$twin eq ""} {
    continue
  }
  lappend swaps [list $inst {*}$twin]
}

foreach swap $swaps {
  lassign $swap inst twin true_output vt
  set name [$inst getName]
  set d [[$inst findITerm D] getNet]
  set clk [[$inst findITerm CLK] getNet]
  if {$true_output} {
    set q [[$inst findITerm Q] getNet]
  } else {
    set q [[$inst findITerm QN] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D] connect $d
  [$flop findITerm CLK] connect $clk

  # A flop with a true output gets an inverter behind the scan flop's QN.
  if {$true_output} {
    set qn [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $qn
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $qn
    if {$q ne "NULL"} {
      [$inverter findITerm Y] connect $q
    }
  } elseif {$q ne "NULL"} {
    [$flop findITerm QN] connect $q
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
}

puts "scan swap: [llength $swaps] flops swapped, $kept_mux kept in the clock mux, [llength $gated] scanned through a gate on D"
foreach name $gated {
  puts "  gated: $name"
}
