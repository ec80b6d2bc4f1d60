# Detailed routing again while the router's markers remain.
#
# Sourced after the flow's detailed_route call (POST_DETAIL_ROUTE_TCL). The
# router ends a call once its marker count stops falling, and a further call
# goes on from the wires that the last one left. Run r11 ended its first call
# with 97 markers, most over the second schedule macro. Up to
# XCH_ROUTE_CALLS further calls are made, with the flow's own arguments,
# and each call's count is printed; the stage's marker report is the last
# call's.
proc xch_route_markers {report} {
  if {![file exists $report]} {
    error "route again: no marker report $report"
  }
  set markers 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $stream
  return $markers
}

if {![info exists ::all_args]} {
  error "route again: the flow's detailed routing arguments are not set"
}
set xch_report $::env(REPORTS_DIR)/5_route_drc.rpt
set xch_calls $::env(XCH_ROUTE_CALLS)
for {set xch_call 1} {$xch_call <= $xch_calls} {incr xch_call} {
  set xch_markers [xch_route_markers $xch_report]
  puts "route again: $xch_markers markers before further call $xch_call of $xch_calls"
  if {$xch_markers == 0} {
    break
  }
  detailed_route {*}$::all_args
}
puts "route again: [xch_route_markers $xch_report] markers at the end"
