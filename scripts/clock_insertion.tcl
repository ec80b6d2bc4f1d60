proc fail {message} {
  puts stderr "clock_insertion: $message"
  exit 1
}

foreach name {CLOCK_CORNER CLOCK_LIBS CLOCK_DB CLOCK_SDC CLOCK_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)

# one corner a session
# With several corners loaded, a generated clock's latency can mix them.
define_corners $corner
foreach file $::env(CLOCK_LIBS) {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  read_liberty -corner $corner $file
}
if {![file readable $::env(CLOCK_DB)]} {
  fail "cannot read $::env(CLOCK_DB)"
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
source $::env(CLOCK_RC)

# non-default rules
# The estimator prices a rule's width only for rules made in the session, so
# each rule found on a net of the database is made again under a new name,
# with the same widths and spacings, and given to its nets.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
array set copies {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  set name [$rule getName]
  if {![info exists copies($name)]} {
    set widths {}
    set spacings {}
    foreach layer_rule [$rule getLayerRules] {
      set layer [[$layer_rule getLayer] getName]
      lappend widths $layer [expr {[$layer_rule getWidth] / double($dbu)}]
      if {[$layer_rule getSpacing] > 0} {
        lappend spacings $layer [expr {[$layer_rule getSpacing] / double($dbu)}]
      }
    }
    set copies($name) ${name}_session
    create_ndr -name $copies($name) -width $widths -spacing $spacings
  }
  assign_ndr -ndr $copies($name) -net [$net getName]
}

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# every register without a clock fails, since a cut tree shows as one
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    if {$unclocked < 10} {
      puts stderr "clock_insertion: no clock at [get_full_name $pin]"
    }
    incr unclocked
  }
}
if {$unclocked} {
  fail "$unclocked register clock pins have no clock"
}

# arrivals at the edge on which each sink acts
# A falling edge comes half a period after the rising one, as no clock here
# has a waveform of its own, and that half period is taken off its arrival.
set clock [get_clocks clk_core]
if {[llength $clock] != 1} {
  fail "no clock clk_core"
}
set offset(rise) 0.0
set offset(fall) [expr {[get_property $clock period] / 2}]
set sinks 0
set late ""
set early ""
set other_latest ""
foreach edge {rise fall} other {fall rise} {
  foreach pin [all_registers -clock clk_core -${edge}_clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no $edge arrival at [get_full_name $pin]"
    }
    set latency [expr {$arrival - $offset($edge)}]
    set name [get_full_name $pin]
    if {$late eq "" || $latency > [lindex $late 0]} {
      set late [list $latency $name]
    }
    if {$early eq "" || $latency < [lindex $early 0]} {
      set early [list $latency $name]
    }
    set latency [expr {[get_property $pin arrival_max_$other] - $offset($other)}]
    if {$other_latest eq "" || $latency > $other_latest} {
      set other_latest $latency
    }
    incr sinks
  }
}
if {$sinks == 0} {
  fail "no clk_core sink"
}

# port registers
# A register on a path from or to a data port of clk_core takes the midpoint
# of its early and late arrival, and the figure is its largest distance from
# the mean over all of them.
set clock_ports [get_ports {clk_*}]
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0 && ![string match *_rst_n [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
array set core_registers {}
foreach edge {rise fall} {
  foreach pin [all_registers -clock clk_core -${edge}_clock clk_core -clock_pins] {
    set core_registers([get_full_name [get_cells -of_objects $pin]]) [list $pin $edge]
  }
}
array set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} {
    continue
  }
  set name [get_full_name $inst]
  if {[info exists core_registers($name)]} {
    set port_registers($name) $core_registers($name)
  }
}
if {[array size port_registers] == 0} {
  fail "no port register"
}
set total 0.0
array set middle {}
foreach name [array names port_registers] {
  lassign $port_registers($name) pin edge
  set late_arrival [get_property $pin arrival_max_$edge]
  set early_arrival [get_property $pin arrival_min_$edge]
  if {![string is double -strict $early_arrival] || abs($early_arrival) > 1e6} {
    fail "no early $edge arrival at [get_full_name $pin]"
  }
  set middle($name) [expr {($late_arrival + $early_arrival) / 2 - $offset($edge)}]
  set total [expr {$total + $middle($name)}]
}
set mean [expr {$total / [array size port_registers]}]
set port_skew ""
foreach name [array names middle] {
  set gap [expr {abs($middle($name) - $mean)}]
  if {$port_skew eq "" || $gap > [lindex $port_skew 0]} {
    set port_skew [list $gap $name]
  }
}

puts [format "clock_insertion corner=%s sinks=%d insertion=%.1f earliest=%.1f skew=%.1f other_edge=%.1f latest_pin=%s earliest_pin=%s port_registers=%d port_mean=%.1f port_skew=%.1f port_skew_register=%s period=%.1f" \
  $corner $sinks [lindex $late 0] [lindex $early 0] [expr {[lindex $late 0] - [lindex $early 0]}] $other_latest \
  [lindex $late 1] [lindex $early 1] [array size port_registers] $mean [lindex $port_skew 0] [lindex $port_skew 1] \
  [get_property $clock period]]
