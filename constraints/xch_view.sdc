# Timing views leave the clock ports undriven, since the integrator's own clock driver would otherwise count twice.
# view_mode names the mode (full, compat or shift).
set clock_port_drivers 0
if {![info exists view_mode]} {
    set view_mode full
}
source [file join [file dirname [info script]] xch_$view_mode.sdc]
