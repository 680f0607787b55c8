#------------------------------------------------------------------------------
# scan_swap.tcl  Replace plain flops by scan flops
#------------------------------------------------------------------------------
# Every DFFHQN flop becomes the SDFH of the same drive and flavor. Both store
# the complement of D and show it on QN, so the function is unchanged while
# the scan enable is low. Scan inputs stay open until the chain is stitched.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL"} {
  utl::error FLW 910 "no scan_en port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_term connect $enable_net
}

# Flops named here are left plain (synchronizer first stages and the like).
if {![info exists ::env(SCAN_EXCLUDE)]} {
  set ::env(SCAN_EXCLUDE) ""
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} continue

  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept left plain"
