# DEF (and optionally Verilog) of a saved layout database
read_db $::env(DB)
if {[info exists ::env(DEF)]} {
  write_def $::env(DEF)
}
if {[info exists ::env(VERILOG)]} {
  write_verilog $::env(VERILOG)
}
