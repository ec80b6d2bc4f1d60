set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Ports of a bus come from the design, widest bit first, so that a port
# added to the RTL is placed with its interface or stops the script.
proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {[llength $bits] == 0} {
    error "port $name not found"
  }
  set ports {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
  return $ports
}

proc interleave {first second} {
  set ports {}
  foreach a $first b $second {
    if {$a ne ""} {
      lappend ports $a
    }
    if {$b ne ""} {
      lappend ports $b
    }
  }
  return $ports
}

# Pins of one stretch of an edge alternate between the two layers, evenly
# spaced from its start; place_pin moves each onto the nearest free track.
proc place_stretch {ports layers edge start end} {
  set count [llength $ports]
  set pitch [expr {($end - $start) / $count}]
  set i 0
  foreach port $ports {
    set along [expr {$start + ($i + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    switch $edge {
      east {set location [list $::pin_die_x1 $along]}
      west {set location [list 0 $along]}
      south {set location [list $along 0]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set ::placed($port) $edge
    incr i
  }
}

set die [$block getDieArea]
set ::pin_die_x1 [expr {double([$die xMax]) / $dbu}]
array unset ::placed
array set ::placed {}

# links on the east edge, link 0 northmost, a quarter each
set quarter [expr {($core_y1 - $core_y0) / 4}]
for {set link 0} {$link < 4} {incr link} {
  set ports [interleave [bus_bits $block link${link}_rx_flit] [bus_bits $block link${link}_tx_flit]]
  lappend ports {*}[interleave [bus_bits $block link${link}_rx_side] [bus_bits $block link${link}_tx_side]]
  lappend ports link${link}_rx_valid link${link}_tx_valid link${link}_rx_credit link${link}_tx_credit
  set top [expr {$core_y1 - $link * $quarter}]
  place_stretch [lreverse $ports] {M4 M6} east [expr {$top - $quarter}] $top
}

# fabric on the west edge, input and output bits side by side
set ports [interleave [bus_bits $block fab_in_tdata] [bus_bits $block fab_out_tdata]]
lappend ports fab_in_tvalid fab_out_tvalid fab_in_tlast fab_out_tlast fab_in_tready fab_out_tready
place_stretch [lreverse $ports] {M4 M6} west $core_y0 $core_y1

# clocks and resets at the southwest corner
# Clock pins get four times the pitch of the others to leave room for the
# wide clock wires.
set clock_ports {clk_a clk_b clk_scan clk_ring core_rst_n ring_rst_n}
set clock_pitch 2.0
set start [expr {$core_x0 + 2.0}]
set end [expr {$start + $clock_pitch * [llength $clock_ports]}]
place_stretch $clock_ports {M5} south $start $end

# ring, frame sync and test beside them
set ports [interleave [lreverse [bus_bits $block ring_in_data]] [lreverse [bus_bits $block ring_out_data]]]
lappend ports ring_in_valid ring_out_valid frame_sync test_mode scan_en
lappend ports {*}[interleave [lreverse [bus_bits $block scan_in]] [lreverse [bus_bits $block scan_out]]]
set start $end
set end [expr {$start + 0.5 * [llength $ports]}]
place_stretch $ports {M5} south $start $end

# every port has its place
foreach bterm [$block getBTerms] {
  if {![info exists ::placed([$bterm getName])]} {
    error "port [$bterm getName] has no side"
  }
}
puts "pins: [array size ::placed] ports placed"
