# Balance of the clk_core taps, after the tree is built and legalised and the
# constraints are read with propagated clocks.
#
# The taps that sit near their spine's feed drive the earliest sinks: run r13
# read the fabric band's middle taps 35 to 55 ps ahead of its end taps, and
# the registers under them set both the skew (262.8 ps against 391.8 ps) and
# the port skew at full rate (260.9 ps against a mean of 315.8 ps). Two floors
# are set from the latest arrivals: the latest sink less balance_skew, and
# the latest port register less balance_port_spread. Each tap whose earliest
# sink lies more than balance_tolerance under the first floor, or whose
# earliest port register lies that much under the second, gets a pad buffer
# between its spine and its input, one a round, until no tap is early or the
# rounds run out. The latest sinks are not moved, so the insertion delay does
# not grow. A pad adds 16 to 18 ps at SS, and the tolerance, about half a
# pad, keeps a tap from being pushed far past its floor. The skew then comes
# to at most balance_skew and the tolerance on estimates (74 ps). A tighter
# trial, 63 ps and a tolerance of 3 ps, read 64.6 ps on estimates but 82.1
# ps routed, against 83.1 ps with these settings, since the taps beside the
# crossbar channel's feed read 15 to 22 ps earlier routed than estimated, and
# it left the timing ECO 21 ps short of its hold margin (runs/r14.rst).
#
# Port registers are the ends of the link and fabric data inputs and the
# starts of their data outputs. Their spread is held to 60 ps on estimates:
# sign-off reads the port skew from its own extraction as the largest gap
# from the mean, at the midpoint of early and late arrivals, and run r13's
# 54.9 ps there was 39.2 ps in the flow's own reading.
#
# Arrivals come from placement estimates with every clock net priced at
# balance_layer and at the least width, since the router writes the lines and
# spines at least width whatever their rule (runs/clock_trials.rst, "Routed
# wires of the upper tree"). Priced so, run r13's placed tree read within
# 3.7 ps of its routed and extracted arrivals on average over the taps (6.6 ps
# standard deviation). Each tap's figures go to the log, before and after.

set balance_skew 66.0
set balance_port_spread 60.0
set balance_tolerance 8.0
set balance_rounds 4
set balance_layer M6
set ::balance_pad_cell BUFx2_ASAP7_75t_SL

proc balance_fail {message} {
  error "clock balance: $message"
}

# the tap above an instance of the tree, found by walking up its clock input
proc balance_tap_of {inst} {
  global balance_tap_memo
  set chain {}
  set current $inst
  set found ""
  for {set depth 0} {$depth < 12} {incr depth} {
    set name [$current getName]
    if {[info exists balance_tap_memo($name)]} {
      set found $balance_tap_memo($name)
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
    set balance_tap_memo($name) $found
  }
  return $found
}

# {tap {earliest latest sinks}} and the latest sink of the whole tree
proc balance_measure {} {
  global balance_tap_memo
  array unset balance_tap_memo
  set block [ord::get_db_block]
  set clock [get_clocks clk_core]
  if {[llength $clock] != 1} {
    balance_fail "no clock clk_core"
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
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        balance_fail "no $edge arrival at [get_full_name $pin]"
      }
      set arrival [expr {$arrival - $offset($edge)}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
      }
      set name [get_name [get_property $pin instance]]
      set tap [balance_tap_of [$block findInst $name]]
      if {$tap eq ""} {
        incr outside
        continue
      }
      set port_arrival [expr {[info exists ::balance_port_registers($name)] ? $arrival : ""}]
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

proc balance_pad {tap_name index} {
  global balance_pad_cell
  set block [ord::get_db_block]
  set tap [$block findInst $tap_name]
  set input [$tap findITerm A]
  set feed [$input getNet]
  set name clock_pad_[string range $tap_name 10 end]_$index
  set master [[ord::get_db] findMaster $balance_pad_cell]
  if {$master eq "NULL"} {
    balance_fail "no cell $balance_pad_cell"
  }
  set pad [odb::dbInst_create $block $master $name]
  set box [$tap getBBox]
  $pad setLocation [$box xMin] [$box yMin]
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $input disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm Y] connect $net
  $input connect $net
}

proc balance_table {taps} {
  set rows {}
  dict for {tap figures} $taps {
    lappend rows [list $tap {*}$figures]
  }
  return [lsort -real -index 1 $rows]
}

# price the clock nets as routed: one layer, least width
set balance_block [ord::get_db_block]
set balance_rules {}
foreach net [$balance_block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend balance_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
set_wire_rc -layer $balance_layer

# port registers: the ends of the data inputs and the starts of the data
# outputs on clk_core's link and fabric ports
array unset ::balance_port_registers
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
  set ::balance_port_registers([get_name [get_property $pin instance]]) 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {![catch {get_property $pin instance} inst] && $inst ne ""} {
    set ::balance_port_registers([get_name $inst]) 1
  }
}
if {[array size ::balance_port_registers] == 0} {
  balance_fail "no port register found"
}

proc balance_row {row} {
  lassign $row tap early late count port_early
  return [format "%-14s earliest %.1f latest %.1f sinks %d earliest port register %s" $tap $early $late $count \
    [expr {$port_early eq "" ? "-" : [format %.1f $port_early]}]]
}

set balance_pads [dict create]
for {set round 0} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [balance_measure] taps latest latest_pin outside port_latest
  if {[dict size $taps] == 0 || $port_latest eq ""} {
    balance_fail "no sink or no port register under a tap"
  }
  set floor [expr {$latest - $balance_skew}]
  set port_floor [expr {$port_latest - $balance_port_spread}]
  set earliest [lindex [balance_table $taps] 0 1]
  puts [format "clock balance: round %d, latest sink %.1f ps (%s), earliest %.1f ps, floor %.1f ps, latest port register %.1f ps, port floor %.1f ps, %d sinks off the taps" \
    $round $latest $latest_pin $earliest $floor $port_latest $port_floor $outside]
  if {$round == 0} {
    puts "clock balance: [array size ::balance_port_registers] port registers"
    foreach row [balance_table $taps] {
      puts "clock balance: before [balance_row $row]"
    }
  }
  if {$round == $balance_rounds} {
    break
  }
  set padded 0
  dict for {tap figures} $taps {
    lassign $figures early late count port_early
    set need [expr {$floor - $early}]
    if {$port_early ne ""} {
      set need [expr {max($need, $port_floor - $port_early)}]
    }
    if {$need > $balance_tolerance} {
      set index [expr {[dict exists $balance_pads $tap] ? [dict get $balance_pads $tap] : 0}]
      balance_pad $tap $index
      dict set balance_pads $tap [incr index]
      incr padded
    }
  }
  puts "clock balance: round $round padded $padded taps"
  if {$padded == 0} {
    break
  }
}
foreach row [balance_table $taps] {
  set tap [lindex $row 0]
  set count [expr {[dict exists $balance_pads $tap] ? [dict get $balance_pads $tap] : 0}]
  puts "clock balance: after [balance_row $row] pads $count"
}

# the rules and the platform's wire prices back as they were
foreach {net rule} $balance_rules {
  $net setNonDefaultRule $rule
}
source $::env(PLATFORM_DIR)/setRC.tcl
