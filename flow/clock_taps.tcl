# Clock arrivals by tap of the clk_core tree, shared by the tap balance after
# the tree and the trim on the routed block.

proc tap_fail {message} {
  error "clock taps: $message"
}

# the tap above an instance of the tree, found by walking up its clock input
proc tap_of {inst} {
  global tap_memo
  set chain {}
  set current $inst
  set found ""
  for {set depth 0} {$depth < 12} {incr depth} {
    set name [$current getName]
    if {[info exists tap_memo($name)]} {
      set found $tap_memo($name)
      break
    }
    if {[regexp {^clock_tap_\d+$} $name]} {
      set found $name
      break
    }
    lappend chain $name
    set input ""
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK clk}} {
        set input $iterm
        break
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set current $driver
  }
  foreach name $chain {
    set tap_memo($name) $found
  }
  return $found
}

# The late arrival of a clock edge at a pin: the extreme over every scene, or
# that of one scene, read from its arrival report.
proc tap_arrival {pin edge scene} {
  if {$scene eq ""} {
    return [get_property $pin arrival_max_$edge]
  }
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set mark [expr {$edge eq "rise" ? "r" : "f"}]
  set arrow [expr {$edge eq "rise" ? "^" : "v"}]
  foreach line [split $text "\n"] {
    if {[string first "(clk_core $arrow)" $line] == 0 && [regexp " $mark \\S+:(\\S+)" $line -> late]} {
      return $late
    }
  }
  return ""
}

# {tap {earliest latest sinks}} and the latest sink of the whole tree
proc tap_measure {{scene ""}} {
  global tap_memo
  array unset tap_memo
  set block [ord::get_db_block]
  # each mode has its own clk_core, and the falling edge sits at its half period
  if {$scene ne ""} {
    set_scene $scene
  }
  set clock [get_clocks clk_core]
  if {[llength $clock] != 1} {
    tap_fail "no clock clk_core"
  }
  set offset(rise) 0.0
  set offset(fall) [expr {[get_property $clock period] / 2}]
  set taps [dict create]
  set latest ""
  set latest_pin ""
  set port_latest ""
  set outside 0
  foreach edge {rise fall} {
    foreach pin [all_registers -clock clk_core -${edge}_clock clk_core -clock_pins] {
      set arrival [tap_arrival $pin $edge $scene]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        tap_fail "no $edge arrival at [get_full_name $pin] $scene"
      }
      set arrival [expr {$arrival - $offset($edge)}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
      }
      set name [get_name [get_property $pin instance]]
      set tap [tap_of [$block findInst $name]]
      if {$tap eq ""} {
        incr outside
        continue
      }
      set port_arrival [expr {[info exists ::tap_port_registers($name)] ? $arrival : ""}]
      if {$port_arrival ne "" && ($port_latest eq "" || $port_arrival > $port_latest)} {
        set port_latest $port_arrival
      }
      if {[dict exists $taps $tap]} {
        lassign [dict get $taps $tap] early late count port_early
        if {$port_arrival ne "" && ($port_early eq "" || $port_arrival < $port_early)} {
          set port_early $port_arrival
        }
        dict set taps $tap [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}] [incr count] $port_early]
      } else {
        dict set taps $tap [list $arrival $arrival 1 $port_arrival]
      }
    }
  }
  return [list $taps $latest $latest_pin $outside $port_latest]
}

proc tap_table {taps} {
  set rows {}
  dict for {tap figures} $taps {
    lappend rows [list $tap {*}$figures]
  }
  return [lsort -real -index 1 $rows]
}

proc tap_row {row} {
  lassign $row tap early late count port_early
  return [format "%-14s earliest %.1f latest %.1f sinks %d earliest port register %s" $tap $early $late $count \
    [expr {$port_early eq "" ? "-" : [format %.1f $port_early]}]]
}

# port registers: the ends of the data inputs and the starts of the data
# outputs on clk_core's link and fabric ports
proc tap_find_port_registers {} {
  array unset ::tap_port_registers
  set inputs {}
  set outputs {}
  foreach port [get_ports {link* fab_*}] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set ::tap_port_registers([get_name [get_property $pin instance]]) 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![catch {get_property $pin instance} inst] && $inst ne ""} {
      set ::tap_port_registers([get_name $inst]) 1
    }
  }
  if {[array size ::tap_port_registers] == 0} {
    tap_fail "no port register found"
  }
}
