#------------------------------------------------------------------------------
# pin_rows.tcl  Places port rows along one edge of a block
#------------------------------------------------------------------------------

# Ports go on every step-th track of the layer, starting at start (um) along
# the edge, in the order given; bus bits are sorted by index. Tracks under the
# layer's supply straps, given as {pitch offset width} in um, are skipped.
# Ports that match the patterns in centre go in the middle of the row, with
# four empty steps on either side: a buffer at such a port wires up to the
# edge and left its neighbours without an access point at the top.
proc place_pin_row {patterns edge layer start step {straps {}} {centre {}}} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set width  [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]

  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports -quiet $pattern] {
      lappend found [get_name $port]
    }
    lappend names {*}[lsort -dictionary $found]
  }
  set middle {}
  if {[llength $centre]} {
    foreach pattern $centre {
      foreach port [get_ports -quiet $pattern] {
        lappend middle [get_name $port]
      }
    }
    set rest [lmap name $names {expr {$name in $middle ? [continue] : $name}}]
    set half [expr {[llength $rest] / 2}]
    set names [concat [lrange $rest 0 [expr {$half - 1}]] $middle [lrange $rest $half end]]
  }

  # Track pitch and offset of the layer
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {bottom top}} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  set origin [expr {double($origin) / $dbu}]
  set pitch  [expr {double($pitch) / $dbu}]
  set length [expr {4 * $pitch}]
  set wire   [expr {double([$tech_layer getWidth]) / $dbu}]

  set track [expr {int(ceil(($start - $origin) / $pitch))}]
  foreach name $names {
    if {[llength $middle] && $name eq [lindex $middle 0]} {
      incr track [expr {4 * $step}]
    }
    set along [expr {$origin + $track * $pitch}]
    if {[llength $straps]} {
      lassign $straps strap_pitch strap_offset strap_width
      set margin [expr {$pitch}]
      while {fmod($along - $strap_offset + $margin, $strap_pitch) < $strap_width + 2 * $margin} {
        incr track
        set along [expr {$origin + $track * $pitch}]
      }
    }
    switch $edge {
      bottom { set location [list $along 0];       set size [list $wire $length] }
      top    { set location [list $along $height]; set size [list $wire $length] }
      left   { set location [list 0 $along];       set size [list $length $wire] }
      right  { set location [list $width $along];  set size [list $length $wire] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr track $step
    if {[llength $middle] && $name eq [lindex $middle end]} {
      incr track [expr {4 * $step}]
    }
  }
  return [llength $names]
}
