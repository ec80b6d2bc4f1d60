# The constraints are read again now that the tree stands, so that each port
# delay counts from the register nearest the mean clock arrival.
set ::clock_tree_built 1
source $::env(XCH_SDC)

# early taps padded up to the latest sinks less the skew aimed at; the
# constraints are read once more, since the mean arrival moves with them
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
source $::env(XCH_SDC)

# repair behind the tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
