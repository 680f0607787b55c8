#------------------------------------------------------------------------------
# write_def.tcl  DEF and netlist copies of a stage database
#------------------------------------------------------------------------------
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
if {[info exists ::env(VERILOG_FILE)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG_FILE)
}
