#------------------------------------------------------------------------------
# power_netlist.tcl  Netlist with supply connections of a database
#------------------------------------------------------------------------------
# Taps, fillers and decaps stay in, since LVS compares their supply pins too.
read_db $::env(ODB_FILE)
write_verilog -include_pwr_gnd $::env(VERILOG_FILE)
