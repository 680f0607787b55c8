#------------------------------------------------------------------------------
# port_buffers.tcl  A buffer at every data input, kept there by the repairs
#------------------------------------------------------------------------------
# The timing repairs can move a critical load, such as a clock gate's
# enable, onto an input port's own net, so that the port meets logic with
# no buffer between. Such loads get a fast buffer of their own at the port,
# and the port nets are then kept from the repairs, which time every path
# with its port buffer in place. Buffers and the hold buffers (HB) count.

proc port_buffer_clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set clock_ports [port_buffer_clock_ports]
  set count 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set net [get_nets -quiet -of_objects $port]
    if {![llength $net]} continue
    set bare {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![regexp {^(BUF|HB)} [get_property [get_cells -of $pin] ref_name]]} {
        lappend bare $pin
      }
    }
    if {![llength $bare]} continue
    set box [[$block findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    unset_dont_touch $net
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $bare -location [list $x $y] \
      -buffer_name port_buffer -net_name port_buffer
    puts "port buffer at $name for [llength $bare] loads"
    incr count
  }
  return $count
}

proc keep_port_nets {} {
  set clock_ports [port_buffer_clock_ports]
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set net [get_nets -quiet -of_objects $port]
    if {[llength $net]} {
      set_dont_touch $net
    }
  }
}
