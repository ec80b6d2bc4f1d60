define_corners $::env(CLOCK_CORNER)
foreach file $::env(CLOCK_LIBS) {
  read_liberty -corner $::env(CLOCK_CORNER) $file
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
source $::env(CLOCK_RC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# clock path of one sink, stage by stage from the clock pin
# Each line gives a stage's input arrival, its cell, its output arrival and
# the fanout and half perimeter of the net that it drives. Arrivals are of
# the rising edge at every pin, so they read right only through buffers.
proc walk {sink} {
  set pin [get_pins $sink]
  set lines {}
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
    if {$driver eq ""} {
      lappend lines [format "%-56s %7.1f  port, fanout %d" [get_full_name $pin] [arrival $pin] $fanout]
      break
    }
    set box [[[ord::get_db_block] findNet [get_full_name $net]] getTermBBox]
    set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
    set inst [get_cells -of_objects $driver]
    lappend lines [format "%-56s %7.1f  from %-24s %7.1f  fanout %4d  net %6.1f um" [get_full_name $pin] [arrival $pin] \
      [get_property $inst ref_name] [arrival $driver] $fanout $span]
    set next ""
    foreach input [get_pins -of_objects $inst -filter "direction==input"] {
      if {[llength [get_property $input clocks]] == 0 || [get_property $input lib_pin_name] in {ENA SE}} {
        continue
      }
      if {$next eq "" || [arrival $input] > [arrival $next]} {
        set next $input
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
  foreach line [lreverse $lines] {
    puts $line
  }
}

# latest and earliest rising sinks
set latest ""
set earliest ""
set bins {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {$latest eq "" || $time > [lindex $latest 0]} {
    set latest [list $time [get_full_name $pin]]
  }
  if {$earliest eq "" || $time < [lindex $earliest 0]} {
    set earliest [list $time [get_full_name $pin]]
  }
  dict incr bins [expr {int($time / 20) * 20}]
}
puts "latest [format %.1f [lindex $latest 0]] [lindex $latest 1]"
walk [lindex $latest 1]
puts "earliest [format %.1f [lindex $earliest 0]] [lindex $earliest 1]"
walk [lindex $earliest 1]
foreach bin [lsort -integer [dict keys $bins]] {
  puts "arrivals from $bin ps: [dict get $bins $bin]"
}
