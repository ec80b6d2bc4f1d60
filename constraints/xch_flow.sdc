# The flow times full rate with scan_en free, so that shift paths get hold repair as well.
# It reads a copy of this file, so the full-rate file is found beside the original that XCH_SDC names.
set scan_free 1
if {[info exists ::env(XCH_SDC)]} {
    set constraints_dir [file dirname $::env(XCH_SDC)]
} else {
    set constraints_dir [file dirname [info script]]
}
source [file join $constraints_dir xch_full.sdc]

# scan_en fans out to every scan flop. In the sign-off modes it is held at 0
# (full, compat) or at 1 (shift) by case analysis, and shift times its own
# paths at clk_scan's period. Here it is free only so that the shift paths get
# hold repair; its setup at the full rate is no case of any mode, and with the
# port budget of the other core inputs it was the worst end of every repair
# (scan_en to u_ring.sched_data[32] SE, -106.6 ps at global route, run r3),
# which the repair then chased in place of the real paths. The flow therefore
# gives it the whole cycle: no exception, only a budget of 0 from the port.
set_input_delay {*}$core -max 0 [get_ports scan_en]
