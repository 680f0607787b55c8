#----------------------------------------------------------------------
# eco_read.tcl  The spliced ECO DEF as the ECO top's routed database
#----------------------------------------------------------------------
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG_FILE)
