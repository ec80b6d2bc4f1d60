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

# kept flops
# The clock mux's own flops stay plain so that scan can't stop clk_core, and
# flops with an asynchronous reset have no scan twin in the kit. Only the
# reset synchronizers may hold those.
set mux_pattern {u_clocks\W+u_core_mux\W}
set kept_mux 0
set kept_async {}
set swaps {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $name]} {
    lappend kept_async [$inst getName]
    continue
  }
  set twin [scan_master $db $name]
  if {$twin eq ""} {
    continue
  }
  if {[regexp $mux_pattern [$inst getName]]} {
    incr kept_mux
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

puts "scan swap: [llength $swaps] flops swapped, $kept_mux kept in the clock mux, [llength $kept_async] with asynchronous reset"
foreach name $kept_async {
  puts "  asynchronous reset: $name"
}
