read_db $::env(PNR_DB)
if {[info exists ::env(PNR_DEF)]} {
  write_def $::env(PNR_DEF)
}
if {[info exists ::env(PNR_VERILOG)]} {
  write_verilog $::env(PNR_VERILOG)
}
