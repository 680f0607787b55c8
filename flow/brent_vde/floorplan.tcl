#----------------------------------------------------------------------
# floorplan.tcl  Top die, partitions, sensor, keep-outs and pins
#----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

#----------------------------------------------------------------------
# Strips and channels (um)
#----------------------------------------------------------------------
set strip_west  5.0
set channel_a   12.0
set channel_b   12.0
set channel_c   12.0
set strip_north 10.0
set strip_south 12.0
set strip_east  12.0

#----------------------------------------------------------------------
# Partitions and sensor
#----------------------------------------------------------------------
set setup  [lindex [instances_of vde_setup] 0]
set lanes  [instances_of vde_lane]
set sensor [lindex [instances_of thermal_droop_sensor] 0]
if {$setup eq "" || [llength $lanes] != 4 || $sensor eq ""} {
    error "floorplan: expected one vde_setup, four vde_lane and one thermal_droop_sensor"
}

lassign [master_size $setup]      setup_width  setup_height
lassign [master_size [lindex $lanes 0]] lane_width lane_height
lassign [master_size $sensor]     sensor_width sensor_height

# The setup column spans both lane rows and channel C, so its east pins
# meet channel C at the height where the lanes' inner corners are.
set column_height [expr {2 * $lane_height + $channel_c}]
if {$setup_height > $column_height + 0.01} {
    error "floorplan: vde_setup is [format %.2f $setup_height] um tall, more than the lane column ([format %.2f $column_height] um)"
}

#----------------------------------------------------------------------
# Partition placement
#----------------------------------------------------------------------
# place_macro snaps each block so that its pins sit on tracks. A block is
# asked for again until its snapped corner is not east of x and lies on
# the side of y that the last argument names (below, or above for the
# north lanes, whose channel must hold the 12 um sensor).
proc place_block {inst x y orient {y_side below}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ask_x $x
    set ask_y $y
    for {set step 0} {$step < 40} {incr step} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location "$ask_x $ask_y" -orientation $orient
        set box [$inst getBBox]
        set over_x [expr {double([$box xMin]) / $dbu - $x}]
        set over_y [expr {double([$box yMin]) / $dbu - $y}]
        if {$y_side eq "above"} {
            set over_y [expr {-$over_y}]
        }
        if {$over_x < 0.0005 && $over_y < 0.0005} {
            return $box
        }
        if {$over_x >= 0.0005} {
            set ask_x [expr {$ask_x - 0.006}]
        }
        if {$over_y >= 0.0005} {
            set ask_y [expr {$y_side eq "above" ? $ask_y + 0.006 : $ask_y - 0.006}]
        }
    }
    error "floorplan: no track-aligned place for [$inst getName] near ($x, $y)"
}

proc edge_of {box side} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$box $side]) / $dbu}
}

# A first die large enough for every block; it is cut to size below.
set rough_width  [expr {$strip_west + $setup_width + $channel_a + 2 * $lane_width + $channel_b + $strip_east + 1}]
set rough_height [expr {$strip_south + $column_height + $strip_north + 1}]
initialize_floorplan -die_area "0 0 $rough_width $rough_height" \
    -core_area "0 0 $rough_width $rough_height" -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set setup_box [place_block $setup $strip_west $strip_south R0]

# Each lane is drawn with its inner corner at its own lower-left. The
# mirrored copies turn that corner to the centre of the array.
set lane_by_name {}
foreach lane $lanes {
    dict set lane_by_name [$lane getName] $lane
}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    if {![dict exists $lane_by_name $name]} {
        error "floorplan: no lane instance $name"
    }
}

set west_lane_x [expr {[edge_of $setup_box xMax] + $channel_a}]
set lane2_box   [place_block [dict get $lane_by_name u_lane2] $west_lane_x $strip_south R180]

set east_lane_x  [expr {[edge_of $lane2_box xMax] + $channel_b}]
set north_lane_y [expr {[edge_of $lane2_box yMax] + max($channel_c, $sensor_height)}]
set lane3_box    [place_block [dict get $lane_by_name u_lane3] $east_lane_x $strip_south  MX]
set lane0_box    [place_block [dict get $lane_by_name u_lane0] $west_lane_x $north_lane_y MY above]
set lane1_box    [place_block [dict get $lane_by_name u_lane1] $east_lane_x $north_lane_y R0 above]

# The sensor is centred on the crossing of channels B and C. Its origin
# goes on the 0.048 um M5 grid, which keeps its pins on tracks.
set cross_x  [expr {([edge_of $lane2_box xMax] + [edge_of $lane3_box xMin]) / 2}]
set cross_y  [expr {([edge_of $lane2_box yMax] + [edge_of $lane0_box yMin]) / 2}]
set sensor_x [expr {round(($cross_x - $sensor_width / 2) / 0.048) * 0.048}]
set sensor_y [expr {$cross_y - $sensor_height / 2}]
place_macro -macro_name [$sensor getName] -location "$sensor_x $sensor_y" -orientation R0 -exact

foreach inst [concat [list $setup] $lanes [list $sensor]] {
    $inst setPlacementStatus FIRM
}

#----------------------------------------------------------------------
# Die
#----------------------------------------------------------------------
# The east and north strips are counted from the placed lanes, and the
# die edge goes down to the site and row grid. The core stays one row
# inside the die at the bottom and top, so that the outer rails and the
# straps that end on them do not reach past the die edge.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set die_width  [expr {floor(([edge_of $lane1_box xMax] + $strip_east) / 0.054) * 0.054}]
set die_height [expr {floor(([edge_of $lane1_box yMax] + $strip_north) / $row_height) * $row_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "0 $row_height $die_width [expr {$die_height - $row_height}]" -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

#----------------------------------------------------------------------
# Sensor keep-out
#----------------------------------------------------------------------
# No cell within 4 um of the sensor. The lanes block their own corners.
set keepout 4.0
set sensor_box [$sensor getBBox]
set keepout_box [list \
    [expr {double([$sensor_box xMin]) / $dbu - $keepout}] \
    [expr {double([$sensor_box yMin]) / $dbu - $keepout}] \
    [expr {double([$sensor_box xMax]) / $dbu + $keepout}] \
    [expr {double([$sensor_box yMax]) / $dbu + $keepout}]]
create_blockage -region $keepout_box

#----------------------------------------------------------------------
# Pins
#----------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/common/pin_rows.tcl

# Each output stream is spread in bus order over its half of the east
# edge, so that its merge spreads along strip F and the lanes' records
# leave strips D and E over their whole length instead of at one corner.
# Valid, ready and keep go in the middle, since they reach the whole merge.
set m4_pitch    [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set stream_pins [llength [get_ports out0_*]]
set half_length [expr {min($die_height - $cross_y, $cross_y - $strip_south) - 4.0}]
set stream_step [expr {int($half_length / ($stream_pins * $m4_pitch))}]
foreach {stream start} [list out0 [expr {$cross_y + 2.0}] out1 [expr {$strip_south + 2.0}]] {
    set order {}
    for {set bit 0} {$bit < 512} {incr bit} {
        if {$bit == 256} {
            lappend order ${stream}_valid ${stream}_ready ${stream}_keep*
        }
        lappend order "${stream}_data\[$bit\]"
    }
    place_pin_row $order right M4 $start $stream_step
}

set west_ports  {}
set south_ports {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND} || $name eq "clk"} continue
    if {[string match desc_* $name] || [string match l1_* $name]} {
        lappend west_ports $name
    } elseif {![string match out0_* $name] && ![string match out1_* $name]} {
        lappend south_ports $name
    }
}

# The clock port stands at the foot of channel B, under the trunk.
set m5_offset 0.012
set m5_pitch  [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $dbu}]
set trunk_x   [expr {([edge_of $lane2_box xMax] + [edge_of $lane3_box xMin]) / 2}]
set trunk_x   [expr {$m5_offset + round(($trunk_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location "$trunk_x 0" -force_to_die_boundary

set_io_pin_constraint -pin_names $west_ports  -region left:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks \
    -corner_avoidance 1.0

#----------------------------------------------------------------------
# Record
#----------------------------------------------------------------------
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
foreach inst [concat [list $setup] $lanes [list $sensor]] {
    set box [$inst getBBox]
    puts [format "floorplan: %-9s %-5s origin (%.3f, %.3f) size %.3f x %.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
}
