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

puts [format "clock_insertion corner=%s sinks=%d insertion=%.1f earliest=%.1f skew=%.1f other_edge=%.1f latest_pin=%s earliest_pin=%s" \
  $corner $sinks [lindex $late 0] [lindex $early 0] [expr {[lindex $late 0] - [lindex $early 0]}] $other_latest \
  [lindex $late 1] [lindex $early 1]]
