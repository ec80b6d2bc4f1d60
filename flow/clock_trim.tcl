# Trim of the clk_core taps on the routed and extracted block, ahead of the
# timing repair of the ECO.
#
# The tap balance after the tree works from placement estimates, and the taps
# beside the crossbar channel's feed read 15 to 22 ps earlier routed than
# estimated: run r16 measured 83.1 ps of skew at SS and 86.8 ps at FF, with
# taps 35, 32, 36 and 3 holding the earliest sinks 4 to 11 ps under the latest
# sink less 72 ps. Here the taps are read from the routed extraction, and
# each tap whose earliest sink lies under the latest sink less trim_skew, or
# whose earliest port register lies under the latest port register less
# trim_port_spread, is slowed by a threshold swap, one step a round: first
# the tap buffer, then every mid buffer under it, from SLVT to LVT to RVT.
# A swap keeps the footprint and the pins, so no wire changes. A step that
# would make its tap's latest sink later than the latest sink of the tree is
# undone, so the insertion delay does not grow. Arrivals are the late ones,
# read in each scene of trim_scenes (full rate at SS and at FF by default),
# since the taps near the mux that are early at FF are not the earliest at
# SS: after a trim at SS alone, run r16 read 71.2 ps at SS but 85.6 ps at FF.

set trim_skew 72.0
set trim_port_spread 60.0
set trim_tolerance 1.0
set trim_rounds 8
set trim_flavors {SL L R}
if {![info exists trim_scenes]} {
  set trim_scenes {full_slow full_fast}
}

source [file join [file dirname [info script]] clock_taps.tcl]

# the next slower threshold of a cell, or "" at the last
proc trim_slower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem flavor]} {
    return ""
  }
  set index [lsearch -exact $::trim_flavors $flavor]
  if {$index < 0 || $index + 1 >= [llength $::trim_flavors]} {
    return ""
  }
  set slower [[ord::get_db] findMaster $stem[lindex $::trim_flavors [expr {$index + 1}]]]
  return [expr {$slower eq "NULL" ? "" : $slower}]
}

# the mid buffers that a tap drives
proc trim_mids {tap} {
  set mids {}
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $tap && [regexp {^clock_mid_\d+$} [$inst getName]]} {
      lappend mids $inst
    }
  }
  return $mids
}

# one step slower for a tap: {inst old_master} pairs to undo it, or {}
proc trim_step {tap_name} {
  set tap [[ord::get_db_block] findInst $tap_name]
  set slower [trim_slower_master [$tap getMaster]]
  if {$slower ne ""} {
    set undo [list $tap [$tap getMaster]]
    $tap swapMaster $slower
    return $undo
  }
  set undo {}
  foreach mid [trim_mids $tap] {
    set slower [trim_slower_master [$mid getMaster]]
    if {$slower ne ""} {
      lappend undo $mid [$mid getMaster]
      $mid swapMaster $slower
    }
  }
  return $undo
}

# {tap need} over every scene, and the figures of each scene to the log
proc trim_needs {label} {
  set needs [dict create]
  foreach scene $::trim_scenes {
    lassign [tap_measure $scene] taps latest latest_pin outside port_latest
    if {[dict size $taps] == 0 || $port_latest eq ""} {
      tap_fail "no sink or no port register under a tap in scene $scene"
    }
    if {![info exists ::trim_latest($scene)]} {
      set ::trim_latest($scene) $latest
      set ::trim_port_latest($scene) $port_latest
    }
    set floor [expr {$::trim_latest($scene) - $::trim_skew}]
    set port_floor [expr {$::trim_port_latest($scene) - $::trim_port_spread}]
    set table [tap_table $taps]
    puts [format "clock trim: %s %s, latest sink %.1f ps (%s), earliest %.1f ps, floor %.1f ps, latest port register %.1f ps, port floor %.1f ps" \
      $label $scene $latest $latest_pin [lindex $table 0 1] $floor $port_latest $port_floor]
    dict for {tap figures} $taps {
      lassign $figures early late count port_early
      set need [expr {$floor - $early}]
      if {$port_early ne ""} {
        set need [expr {max($need, $port_floor - $port_early)}]
      }
      if {$late > $::trim_latest($scene)} {
        set need late
      }
      if {![dict exists $needs $tap] || [dict get $needs $tap] ne "late" && ($need eq "late" || $need > [dict get $needs $tap])} {
        dict set needs $tap $need
      }
    }
    set ::trim_table($scene) $table
  }
  return $needs
}

tap_find_port_registers
set trim_done [dict create]
set trim_steps [dict create]
set needs [trim_needs before]
foreach scene $trim_scenes {
  foreach row $trim_table($scene) {
    puts "clock trim: before $scene [tap_row $row]"
  }
}

set trim_last [dict create]
for {set round 0} {$round < $trim_rounds} {incr round} {
  set undo [dict create]
  dict for {tap need} $needs {
    if {$need eq "late" || $need <= $trim_tolerance || [dict exists $trim_done $tap]} {
      continue
    }
    set step [trim_step $tap]
    if {$step eq {}} {
      dict set trim_done $tap "no slower cell left"
      continue
    }
    dict set undo $tap $step
  }
  puts "clock trim: round $round slowed [dict size $undo] taps: [dict keys $undo]"
  if {[dict size $undo] == 0} {
    break
  }

  set needs [trim_needs "round $round"]
  set undone 0
  dict for {tap step} $undo {
    if {[dict get $needs $tap] eq "late"} {
      foreach {inst master} $step {
        $inst swapMaster $master
      }
      dict set trim_done $tap "a further step would make a sink later than the latest"
      incr undone
      continue
    }
    dict incr trim_steps $tap
  }
  if {$undone} {
    set needs [trim_needs "round $round undone"]
  }
}

trim_needs after
foreach scene $trim_scenes {
  foreach row $trim_table($scene) {
    set tap [lindex $row 0]
    set steps [expr {[dict exists $trim_steps $tap] ? [dict get $trim_steps $tap] : 0}]
    set note [expr {[dict exists $trim_done $tap] ? ", [dict get $trim_done $tap]" : ""}]
    puts "clock trim: after $scene [tap_row $row] steps $steps$note"
  }
}
