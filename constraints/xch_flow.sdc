# The flow times full rate with scan_en free, so that shift paths get hold repair as well.
# It reads a copy of this file, so the full-rate file is found beside the original that XCH_SDC names.
set scan_free 1
if {[info exists ::env(XCH_SDC)]} {
    set constraints_dir [file dirname $::env(XCH_SDC)]
} else {
    set constraints_dir [file dirname [info script]]
}
source [file join $constraints_dir xch_full.sdc]
