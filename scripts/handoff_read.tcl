#------------------------------------------------------------------------------
# handoff_read.tcl  Read back the hand-off abstracts and timing views
#------------------------------------------------------------------------------
# The views are read in OpenROAD, as the cluster's flow reads them, and not in
# the tool that wrote them. Each file must define the block it is named after.
set folder $::env(HANDOFF_DIR)
set count  0
set failed 0

proc miss {file reason} {
  global folder failed
  puts "FAIL read: [string range $file [string length $folder/] end]: $reason"
  incr failed
}

read_lef $::env(TECH_LEF)

#==============================================================================
# Abstracts
#==============================================================================
foreach lef [lsort [glob -nocomplain $folder/*/*.lef]] {
  incr count
  set name [file rootname [file tail $lef]]
  if {[catch {read_lef $lef} message]} {
    miss $lef "does not read ([lindex [split $message "\n"] 0])"
    continue
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    miss $lef "no macro $name"
  } elseif {[llength [$master getMTerms]] == 0} {
    miss $lef "macro $name has no pins"
  }
}

#==============================================================================
# Timing views
#==============================================================================
foreach lib [lsort [glob -nocomplain $folder/*/*.lib]] {
  incr count
  regsub {_(ss|tt|ff)$} [file rootname [file tail $lib]] {} name
  set before [llength [get_lib_cells -quiet */$name]]
  if {[catch {read_liberty $lib} message]} {
    miss $lib "does not read ([lindex [split $message "\n"] 0])"
    continue
  }
  if {[llength [get_lib_cells -quiet */$name]] != $before + 1} {
    miss $lib "no cell $name"
  }
}

#==============================================================================
# Verdict
#==============================================================================
if {$count == 0} {
  puts "FAIL read: no LEF or Liberty file in $folder"
  exit 1
}
if {$failed} {
  puts "FAIL read: $failed of $count LEF and Liberty files"
  exit 1
}
puts "PASS read: $count LEF and Liberty files"
