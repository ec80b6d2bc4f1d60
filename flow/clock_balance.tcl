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
# balance_layer, the lines and spines at their rule's width. Priced so, run
# r19's placed tree read 283.2 ps at its latest sink and 232.4 ps at its
# earliest, against 317.1 ps and 257.5 ps routed and extracted: the
# estimate is early by about 30 ps on every tap, and its skew within 9 ps.
# Each tap's figures go to the log, before and after.

set balance_skew 66.0
set balance_port_spread 60.0
set balance_tolerance 8.0
set balance_rounds 4
set balance_layer M6
set ::balance_pad_cell BUFx2_ASAP7_75t_SL

source [file join [file dirname [info script]] clock_taps.tcl]

proc balance_pad {tap_name index} {
  global balance_pad_cell
  set block [ord::get_db_block]
  set tap [$block findInst $tap_name]
  set input [$tap findITerm A]
  set feed [$input getNet]
  set name clock_pad_[string range $tap_name 10 end]_$index
  set master [[ord::get_db] findMaster $balance_pad_cell]
  if {$master eq "NULL"} {
    tap_fail "no cell $balance_pad_cell"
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

# price the clock nets on one layer
set_wire_rc -layer $balance_layer

tap_find_port_registers

set balance_pads [dict create]
for {set round 0} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [tap_measure] taps latest latest_pin outside port_latest
  if {[dict size $taps] == 0 || $port_latest eq ""} {
    tap_fail "no sink or no port register under a tap"
  }
  set floor [expr {$latest - $balance_skew}]
  set port_floor [expr {$port_latest - $balance_port_spread}]
  set earliest [lindex [tap_table $taps] 0 1]
  puts [format "clock balance: round %d, latest sink %.1f ps (%s), earliest %.1f ps, floor %.1f ps, latest port register %.1f ps, port floor %.1f ps, %d sinks off the taps" \
    $round $latest $latest_pin $earliest $floor $port_latest $port_floor $outside]
  if {$round == 0} {
    puts "clock balance: [array size ::tap_port_registers] port registers"
    foreach row [tap_table $taps] {
      puts "clock balance: before [tap_row $row]"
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
foreach row [tap_table $taps] {
  set tap [lindex $row 0]
  set count [expr {[dict exists $balance_pads $tap] ? [dict get $balance_pads $tap] : 0}]
  puts "clock balance: after [tap_row $row] pads $count"
}

# the platform's wire prices back
source $::env(PLATFORM_DIR)/setRC.tcl

