# Wire prices for clock estimates on placement: every net at M6 and least
# width. The router writes the lines and spines at least width whatever their
# rule, so the rules are taken off the nets before the estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_wire_rc -layer M6
