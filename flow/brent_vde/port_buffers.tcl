#----------------------------------------------------------------------
# port_buffers.tcl  Port buffers moved beside their pins
#----------------------------------------------------------------------
# The strips are narrower than the placer's density bins, so global
# placement pushes the port buffers out of strip G and into the corners.
# Each buffer is moved to the row next to its own pin here, and detailed
# placement then legalizes it there.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set inset [expr {round(1.0 * $dbu)}]
set moved 0

foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] != 1} continue
    set buffer [[lindex $pins 0] getInst]
    set master [$buffer getMaster]
    if {[$master isBlock] || [$buffer isFixed]} continue

    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset - [$master getWidth])}]
    set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset - [$master getHeight])}]
    $buffer setLocation $x $y
    incr moved
}
puts "Port buffers: $moved moved beside their pins"
