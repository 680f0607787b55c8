#----------------------------------------------------------------------
# pdn.tcl  Top power grid, bump map and sensor supply corridor
#----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set sensor ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "thermal_droop_sensor"} {
        set sensor $inst
    }
}
if {$sensor eq ""} {
    error "pdn: no thermal_droop_sensor instance"
}
set sensor_box [$sensor getBBox]
set sensor_x0  [um [$sensor_box xMin]]
set sensor_y0  [um [$sensor_box yMin]]
set sensor_x1  [um [$sensor_box xMax]]
set sensor_y1  [um [$sensor_box yMax]]

#----------------------------------------------------------------------
# Global connections
#----------------------------------------------------------------------
add_global_connection -net VDD  -inst_pattern {.*} -pin_pattern {^VDD$}  -power
add_global_connection -net VSS  -inst_pattern {.*} -pin_pattern {^VSS$}  -ground
add_global_connection -net VDDA -inst_pattern {.*} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {.*} -pin_pattern {^VSSA$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#----------------------------------------------------------------------
# Bump map
#----------------------------------------------------------------------
# Bump sites lie on a 25 um grid with VDD and VSS in a checkerboard, so
# each net has a 50 um pitch. The grid is anchored on the centre of
# channel B, and the two sites north and south of the sensor carry
# VDDA and VSSA.
set bump_pitch  25.0
set pad_size    16.0
set die_box     [$block getDieArea]
set die_width   [um [$die_box xMax]]
set die_height  [um [$die_box yMax]]
set centre_x    [expr {($sensor_x0 + $sensor_x1) / 2}]
set centre_y    [expr {($sensor_y0 + $sensor_y1) / 2}]
set analog_up   [expr {$centre_y + $bump_pitch / 2}]
set analog_down [expr {$centre_y - $bump_pitch / 2}]
set column0     [expr {$centre_x - floor(($centre_x - $pad_size / 2) / $bump_pitch) * $bump_pitch}]
set row0        [expr {$analog_down - floor(($analog_down - $pad_size / 2) / $bump_pitch) * $bump_pitch}]
set column_of_centre [expr {round(($centre_x - $column0) / $bump_pitch)}]
set row_of_down      [expr {round(($analog_down - $row0) / $bump_pitch)}]

# VDD and VSS straps on M9 run in pairs, one each side of a bump column,
# and M8 pairs likewise along the bump rows, so that every pad covers a
# strap of its own net.
set strap_width  1.6
set strap_offset 4.0

# Kept for the corridor and the source points, drawn after the grid.
set ::bump_map [dict create sensor $sensor pitch $bump_pitch pad_size $pad_size \
    column0 $column0 row0 $row0 centre_column $column_of_centre analog_row $row_of_down \
    strap_offset $strap_offset centre_x $centre_x analog_up $analog_up analog_down $analog_down]

#----------------------------------------------------------------------
# Reservations
#----------------------------------------------------------------------
# The VDD and VSS grid stays 4 um clear of the sensor on every layer, so
# no VDD or VSS strap crosses it on M6, and its M9 straps stay out of the
# column between the two analog bumps, where the VDDA and VSSA straps
# run. The reservations are removed once the grid is built (pdn_corridor.tcl).
set keep_x0     [expr {$sensor_x0 - 4.0}]
set keep_x1     [expr {$sensor_x1 + 4.0}]
set corridor_y0 [expr {$analog_down - $pad_size / 2 - 1.0}]
set corridor_y1 [expr {$analog_up + $pad_size / 2 + 1.0}]

proc reserve {layer_name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

set ::pdn_reservations {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    lappend ::pdn_reservations [reserve $layer $keep_x0 [expr {$sensor_y0 - 4.0}] $keep_x1 [expr {$sensor_y1 + 4.0}]]
}
lappend ::pdn_reservations [reserve M9 $keep_x0 $corridor_y0 $keep_x1 $corridor_y1]

#----------------------------------------------------------------------
# Channel and strip grid
#----------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300 -nets {VDD VSS}
# The M6 pairs are set between the partitions' edges. At an offset of
# 0.513 um a pair straddled the lanes' south and north edges, where the
# partitions' open edge lets it in, and its M6-M7 vias landed beside the
# partition grid's own (16 V6 cut spacing markers).
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.700 -nets {VDD VSS}

# M7 runs over the partitions too and lands on their M6 supply pins.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -nets {VDD VSS}

# The M8 and M9 pairs repeat at half the bump pitch: one pair under each
# bump row or column and one midway. With one pair a bump pitch the east
# output strip, 15 um beyond the last VDD column, dropped 2.09% on VDD at
# its clock buffers (run r15). The midway pairs bring a VDD M9 strap into
# the strip and an M8 row within 6.25 um of every cell, and the source
# points stay on the straps under the bumps. The grid builder wants a
# pitch of at least 16 um for a pair this wide and far apart, so the
# midway pairs are a second set of stripes at the bump pitch. Offsets are
# taken modulo the bump pitch, so that the sets start at the die's west
# and south edges.
set pair_spacing [expr {2 * $strap_offset - $strap_width}]
foreach shift [list 0.0 [expr {$bump_pitch / 2}]] {
    add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $pair_spacing -pitch $bump_pitch \
        -offset [expr {fmod($row0 - $strap_offset - $strap_width / 2 + $shift, $bump_pitch)}] -nets {VDD VSS}
    add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $pair_spacing -pitch $bump_pitch \
        -offset [expr {fmod($column0 - $strap_offset - $strap_width / 2 + $shift, $bump_pitch)}] -nets {VDD VSS}
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

#----------------------------------------------------------------------
# Partitions
#----------------------------------------------------------------------
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {vde_lane vde_setup} \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
