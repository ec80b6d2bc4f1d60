source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set faults {}

# constraints
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops -verbose > $::env(REPORTS_DIR)/check_setup.rpt
set stream [open $::env(REPORTS_DIR)/check_setup.rpt]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(Warning|Error): There (are|is) } $line]} {
    lappend faults "constraints: $line"
  }
}
close $stream

# placement and macros
if {[catch {check_placement -verbose} message]} {
  lappend faults "illegal placement: $message"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "illegal macro [$inst getName]"
  }
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "placement checks: clean"
