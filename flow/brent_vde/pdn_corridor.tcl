#----------------------------------------------------------------------
# pdn_corridor.tcl  Sensor supply corridor and bump source points
#----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
dict with ::bump_map {}

set die_box    [$block getDieArea]
set die_width  [um [$die_box xMax]]
set die_height [um [$die_box yMax]]

#----------------------------------------------------------------------
# Reservations
#----------------------------------------------------------------------
# The grid is built, so the room kept for the corridor is given back.
foreach reservation $::pdn_reservations {
    odb::dbObstruction_destroy $reservation
}

#----------------------------------------------------------------------
# Sensor supply corridor
#----------------------------------------------------------------------
# VDDA and VSSA each get a 3.6 um M9 strap along channel B, from their
# bump to a via stack on the sensor's M5 pin. The stacks stand in one
# east-west row and are only 0.4 um tall, so that they close about seven
# of the M6 tracks on which the feeds of lanes 1 and 3 cross the sensor.
# The cut pitch of 0.12 um keeps the spacing that the kit's rules want
# between V6 cuts (0.078 um pitch) and between V8 cuts (0.114 um pitch).
set analog_width 3.6
set analog_gap   1.0
set cut_pitch    0.12
set stack_height 0.4

proc add_box {wire layer_name x0 y0 x1 y1} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    odb::dbSBox_create $wire $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
}

proc add_stack {wire pin_box cut_pitch} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]
    lassign $pin_box x0 y0 x1 y1
    foreach layer {M6 M7 M8} {
        add_box $wire $layer $x0 $y0 $x1 $y1
    }
    set columns [expr {int(($x1 - $x0 - 0.1) / $cut_pitch) + 1}]
    set rows    [expr {int(($y1 - $y0 - 0.1) / $cut_pitch) + 1}]
    set first_x [expr {($x0 + $x1) / 2 - ($columns - 1) * $cut_pitch / 2}]
    set first_y [expr {($y0 + $y1) / 2 - ($rows - 1) * $cut_pitch / 2}]
    foreach via_name {VIA56 VIA67 VIA78 VIA89} {
        set via [$tech findVia $via_name]
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $rows} {incr j} {
                odb::dbSBox_create $wire $via \
                    [expr {round(($first_x + $i * $cut_pitch) * $dbu)}] \
                    [expr {round(($first_y + $j * $cut_pitch) * $dbu)}] STRIPE
            }
        }
    }
}

set vdda_strap_x [expr {$centre_x - $analog_gap / 2 - $analog_width / 2}]
set vssa_strap_x [expr {$centre_x + $analog_gap / 2 + $analog_width / 2}]
foreach {net_name strap_x far_y bump_y} [list \
        VDDA $vdda_strap_x [expr {$analog_up + $pad_size / 2}] $analog_up \
        VSSA $vssa_strap_x [expr {$analog_down - $pad_size / 2}] $analog_down] {
    set net     [$block findNet $net_name]
    set box     [[$sensor findITerm $net_name] getBBox]
    set pin_y   [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set pin_box [list [um [$box xMin]] [expr {$pin_y - $stack_height / 2}] \
                      [um [$box xMax]] [expr {$pin_y + $stack_height / 2}]]
    set wire    [odb::dbSWire_create $net ROUTED]
    add_stack $wire $pin_box $cut_pitch
    add_box $wire M9 [expr {$strap_x - $analog_width / 2}] [expr {min($pin_y - $stack_height / 2, $far_y)}] \
        [expr {$strap_x + $analog_width / 2}] [expr {max($pin_y + $stack_height / 2, $far_y)}]

    # Supply pin on the strap under the bump, where the package feeds it
    set port [odb::dbBTerm_create $net $net_name]
    $port setIoType INOUT
    $port setSigType [$net getSigType]
    set shape [odb::dbBPin_create $port]
    odb::dbBox_create $shape [[ord::get_db_tech] findLayer M9] \
        [expr {round(($strap_x - $analog_width / 2) * $dbu)}] [expr {round(($bump_y - $pad_size / 2) * $dbu)}] \
        [expr {round(($strap_x + $analog_width / 2) * $dbu)}] [expr {round(($bump_y + $pad_size / 2) * $dbu)}]
    $shape setPlacementStatus FIRM
}

#----------------------------------------------------------------------
# Source points for sign-off
#----------------------------------------------------------------------
# Each bump feeds its strap at three points under its pad, which keeps
# the drop near that of the real pad. A point goes on the centre line of
# the M9 strap that the pad covers, and only where that strap runs: the
# straps stop short of the die's south and north edges by different
# amounts for each net, so a bump of the edge rows loses one or two points.
proc m9_boxes {net_name} {
    set boxes {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return $boxes
}

proc feed_points {boxes strap_x bump_y} {
    set points {}
    foreach dy {-6 0 6} {
        set y [expr {$bump_y + $dy}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$strap_x >= $x0 - 1.0 && $strap_x <= $x1 + 1.0 && $y >= $y0 && $y <= $y1} {
                lappend points [list [expr {($x0 + $x1) / 2}] $y]
                break
            }
        }
    }
    if {[llength $points] == 0} {
        error "pdn: the bump at [format %.3f $bump_y] um covers no M9 strap at x [format %.3f $strap_x] um"
    }
    return $points
}

set sources {VDD {} VSS {} VDDA {} VSSA {}}
set strap_boxes [dict create]
foreach net_name {VDD VSS VDDA VSSA} {
    dict set strap_boxes $net_name [m9_boxes $net_name]
}
for {set column 0} {$column0 + $column * $pitch + $strap_offset < $die_width} {incr column} {
    set x [expr {$column0 + $column * $pitch}]
    for {set row 0} {$row0 + $row * $pitch + $pad_size / 2 < $die_height} {incr row} {
        set y [expr {$row0 + $row * $pitch}]
        if {$column == $centre_column && $row == $analog_row} {
            set net   VSSA
            set strap $vssa_strap_x
        } elseif {$column == $centre_column && $row == $analog_row + 1} {
            set net   VDDA
            set strap $vdda_strap_x
        } elseif {($column + $row) % 2 == 0} {
            set net   VDD
            set strap [expr {$x - $strap_offset}]
        } else {
            set net   VSS
            set strap [expr {$x + $strap_offset}]
        }
        foreach point [feed_points [dict get $strap_boxes $net] $strap $y] {
            dict lappend sources $net $point
        }
    }
}

set source_file $::env(POWER_SOURCES_FILE)
file mkdir [file dirname $source_file]
set out [open $source_file w]
puts $out "#[string repeat - 70]"
puts $out "# brent_vde_power.toml  Bump feed points for static IR drop"
puts $out "#[string repeat - 70]"
puts $out "# Written by flow/brent_vde/pdn_corridor.tcl in the floorplan stage."
puts $out "\[power\]"
dict for {net points} $sources {
    set entries [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }]
    puts $out "sources.$net = \[\n    [join $entries ",\n    "]\n\]"
}
close $out
puts "pdn: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points in $source_file"
