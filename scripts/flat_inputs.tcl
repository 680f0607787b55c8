#------------------------------------------------------------------------------
# flat_inputs.tcl  Netlist and parasitics of one level database
#------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set folder   $::env(OUT_DIR)
file mkdir $folder/layout $folder/parasitics

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

#==============================================================================
# Netlist
#==============================================================================
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $folder/layout/final.v

#==============================================================================
# Parasitics
#==============================================================================
# A database without detailed routing gets the placement estimate, so that
# the checks can run on a level that is not routed yet. The note file says
# which of the two was written.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

source $platform/setRC.tcl
set first [lindex $::env(CORNERS) 0]
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $folder/parasitics/$first.spef
  set source "extracted from the routed database"
} else {
  estimate_parasitics -placement -spef_file $folder/parasitics/$first.spef
  set source "estimated from placement (not routed)"
}

# The kit has one set of RC rules, so every corner gets the same file.
foreach corner [lrange $::env(CORNERS) 1 end] {
  file copy -force $folder/parasitics/$first.spef $folder/parasitics/$corner.spef
}

set note [open $folder/parasitics/source.txt w]
puts $note "$::env(ODB_FILE): $source"
close $note
puts "parasitics $source"
