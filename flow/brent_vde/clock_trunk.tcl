#----------------------------------------------------------------------
# clock_trunk.tcl  Placed clk trunk, branches and tap nets
#----------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/pre_cts.tcl

# Estimates follow the extraction rules from here on, so that branches
# balanced on them stay balanced once routed. On the platform's wire
# values alone the trunk read 134 ps to the hub against 125 extracted.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spares keep the places that detailed placement gave them, so that the
# ECO finds them where the placed database shows them.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

set ::trunk_cell BUFx12f_ASAP7_75t_SL
set trunk_step   65.0

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer driven by the given net, placed at (x, y) um. Its output net
# takes the buffer's name with _net appended: a net that shares its name
# with an instance lost its parasitics in the sign-off's SPEF, whose name
# map then lists the name twice.
proc add_clock_buffer {name input_net x y} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::trunk_cell]
    set inst   [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    set site_x [expr {round(0.054 * $dbu)}]
    set row_y  [expr {round(0.270 * $dbu)}]
    $inst setLocation [expr {round($x * $dbu / $site_x) * $site_x}] [expr {round($y * $dbu / $row_y) * $row_y}]
    $inst setPlacementStatus PLACED
    lappend ::clock_trunk_cells $inst
    return $output
}

# A chain of buffers through the given points. The last one takes the
# branch's name, and the first is recorded as the branch's root, where
# the balance step adds delay.
proc add_branch {name net points} {
    set remaining [llength $points]
    foreach point $points {
        incr remaining -1
        set label [expr {$remaining == 0 ? $name : "${name}_$remaining"}]
        set net [add_clock_buffer $label $net {*}$point]
        if {![dict exists $::clock_branch_roots $name]} {
            dict set ::clock_branch_roots $name $label
        }
    }
    return $net
}

# Points from (x0, y0) to (x1, y1) at most step apart, the end included
proc span {x0 y0 x1 y1 step} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count  [expr {max(1, int(ceil($length / $step)))}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]]
    }
    return $points
}

proc move_loads {pins net} {
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

proc driver_of {pin} {
    foreach other [[$pin getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

#----------------------------------------------------------------------
# Sinks of the clk port
#----------------------------------------------------------------------
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
lassign [centre [$clock_port getBBox]] trunk_x port_y

# The divider's clock gate is the only divider cell on the clk branch of
# its own; its enable register sits on the top taps like any other.
set divider_gate   ""
set divider_buffer ""
foreach inst [$block getInsts] {
    if {[string match *u_clock_divider?u_gate?u_icg [$inst getName]]} {
        set divider_gate $inst
    } elseif {[string match *u_clock_divider?u_clock_buffer [$inst getName]]} {
        set divider_buffer $inst
    }
}
if {$divider_gate eq "" || $divider_buffer eq ""} {
    utl::error FLW 941 "clock trunk: no divider clock gate or clock buffer"
}

set lane_pins    {}
set setup_pins   {}
set divider_pins {}
set top_pins     {}
foreach pin [$clock_net getITerms] {
    set inst   [$pin getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "vde_lane"} {
        lappend lane_pins $pin
    } elseif {$master eq "vde_setup"} {
        lappend setup_pins $pin
    } elseif {$inst eq $divider_gate} {
        lappend divider_pins $pin
    } else {
        lappend top_pins $pin
    }
}
if {[llength $lane_pins] != 4 || [llength $setup_pins] != 1 || [llength $divider_pins] != 1} {
    utl::error FLW 942 "clock trunk: expected four lane pins, one setup pin and the divider gate on clk"
}

#----------------------------------------------------------------------
# Floorplan landmarks
#----------------------------------------------------------------------
set sensor ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "thermal_droop_sensor"} {
        set sensor $inst
    }
}
set keepout       4.0
set sensor_box    [$sensor getBBox]
set keepout_west  [expr {[um [$sensor_box xMin]] - $keepout}]
set keepout_east  [expr {[um [$sensor_box xMax]] + $keepout}]
set keepout_south [expr {[um [$sensor_box yMin]] - $keepout}]
set keepout_north [expr {[um [$sensor_box yMax]] + $keepout}]
set channel_c_y   [expr {([um [$sensor_box yMin]] + [um [$sensor_box yMax]]) / 2}]

set die_box       [$block getDieArea]
set die_width     [um [$die_box xMax]]
set die_height    [um [$die_box yMax]]
set lanes_east    0.0
set lanes_south_y $die_height
set lanes_north_y 0.0
set south_lanes   {}
set north_lanes   {}
foreach pin $lane_pins {
    set box [[$pin getInst] getBBox]
    set lanes_east    [expr {max($lanes_east, [um [$box xMax]])}]
    set lanes_south_y [expr {min($lanes_south_y, [um [$box yMin]])}]
    set lanes_north_y [expr {max($lanes_north_y, [um [$box yMax]])}]
    lassign [centre [$pin getBBox]] x y
    if {$y < $channel_c_y} {
        lappend south_lanes $pin
    } else {
        lappend north_lanes $pin
    }
}
if {[llength $south_lanes] != 2 || [llength $north_lanes] != 2} {
    utl::error FLW 943 "clock trunk: the lane clock pins are not two south and two north of channel C"
}

set setup_pin [lindex $setup_pins 0]
set setup_box [[$setup_pin getInst] getBBox]
lassign [centre [$setup_pin getBBox]] setup_pin_x setup_pin_y

#----------------------------------------------------------------------
# Trunk up channel B
#----------------------------------------------------------------------
# The hub is the distribution point just south of the sensor keep-out.
set ::clock_trunk_cells  {}
set ::clock_branch_roots {}
foreach pin [$clock_net getITerms] {
    $pin disconnect
}

set hub_y    [expr {$keepout_south - 3.0}]
set root_net [add_clock_buffer clock_trunk_root $clock_net $trunk_x [expr {$port_y + 1.0}]]
set hub_net  [add_branch clock_hub $root_net [span $trunk_x [expr {$port_y + 1.0}] $trunk_x $hub_y $trunk_step]]

#----------------------------------------------------------------------
# Lane branches
#----------------------------------------------------------------------
# The lanes' clock pins lie at their inner corners, 1 um from the
# keep-out, so one buffer south and one north of it serve two lanes each.
set net [add_branch clock_lanes_south $hub_net [list [list $trunk_x [expr {$keepout_south - 1.0}]]]]
move_loads $south_lanes $net
set net [add_branch clock_lanes_north $hub_net [list [list $trunk_x [expr {$keepout_north + 0.5}]]]]
move_loads $north_lanes $net

#----------------------------------------------------------------------
# Setup branch
#----------------------------------------------------------------------
# West along channel C to channel A, then south to the pin on the
# partition's east edge. Its buffers stand farther apart than the
# trunk's, so that it adds little to the lanes' latency.
set setup_step 80.0
set channel_a [expr {[um [$setup_box xMax]] + 6.0}]
set branch_y  [expr {$channel_c_y - 3.0}]
set points    [span $trunk_x $branch_y $channel_a $branch_y $setup_step]
lset points end 1 [expr {($branch_y + $setup_pin_y) / 2}]
set net [add_branch clock_setup $hub_net $points]
move_loads $setup_pins $net

#----------------------------------------------------------------------
# Divider branch
#----------------------------------------------------------------------
# The divider gate is clocked off the foot of the trunk, ahead of the
# hub, so that clk_axi and its tree can arrive with the clk registers.
lassign [$divider_gate getLocation] divider_x divider_y
set net [add_branch clock_divider $root_net [list [list [um $divider_x] [um $divider_y]]]]
move_loads $divider_pins $net

#----------------------------------------------------------------------
# Top taps
#----------------------------------------------------------------------
# The top's own registers lie along the die edges and in channel C, up to
# 370 um from the hub, so four taps near them replace one tree from the
# hub: east at the end of channel C for strip F, west in channel C, south
# in strip E and north in strip D. The south and north branches run down
# and up channel B beside the trunk, 3 um off its line.
set east_x  [expr {($lanes_east + $die_width) / 2}]
set west_x  [expr {([um [$setup_box xMax]] + $keepout_west) / 2}]
set south_y [expr {$lanes_south_y / 2}]
set north_y [expr {($lanes_north_y + $die_height) / 2}]
set east_start  [list [expr {$keepout_east + 2.0}] $channel_c_y]
set west_start  [list [expr {$keepout_west - 2.0}] [expr {$channel_c_y + 3.0}]]
set north_start [list [expr {$trunk_x + 3.0}] [expr {$keepout_north + 2.0}]]

set taps [dict create \
    clock_top_east  [concat [list $east_start] [span {*}$east_start $east_x $channel_c_y $trunk_step]] \
    clock_top_west  [concat [list $west_start] [span {*}$west_start $west_x [expr {$channel_c_y + 3.0}] $trunk_step]] \
    clock_top_south [span [expr {$trunk_x - 3.0}] $hub_y [expr {$trunk_x - 3.0}] $south_y $trunk_step] \
    clock_top_north [concat [list $north_start] [span {*}$north_start [expr {$trunk_x + 3.0}] $north_y $trunk_step]]]

# Each register or clock gate of the top goes to its nearest tap.
set tap_sinks {}
foreach pin $top_pins {
    lassign [[$pin getInst] getLocation] x y
    set nearest ""
    dict for {tap points} $taps {
        lassign [lindex $points end] tap_x tap_y
        set distance [expr {abs([um $x] - $tap_x) + abs([um $y] - $tap_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $tap
            set nearest_distance $distance
        }
    }
    dict lappend tap_sinks $nearest $pin
}

set tap_nets {}
dict for {tap points} $taps {
    set net [add_branch $tap $hub_net $points]
    move_loads [dict get $tap_sinks $tap] $net
    lappend tap_nets [$net getName]
    puts "clock trunk: $tap with [llength [dict get $tap_sinks $tap]] sinks"
}

#----------------------------------------------------------------------
# Legal places
#----------------------------------------------------------------------
detailed_placement
foreach inst $::clock_trunk_cells {
    $inst setPlacementStatus FIRM
}
puts "clock trunk: [llength $::clock_trunk_cells] buffers, hub at ([format %.2f $trunk_x], [format %.2f $hub_y])"

#----------------------------------------------------------------------
# Tap nets for the tree builder
#----------------------------------------------------------------------
# Only the listed nets get trees. The nets behind the clock gates get
# theirs first, in a pass of their own, so that the trees above the
# gates are built knowing the delay behind them and balance gated
# against free registers. In one pass the free registers of each tap
# came out 100 to 130 ps early.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tree_args [list -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW)]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_args

lappend tap_nets [[[$divider_buffer findITerm Y] getNet] getName] [[[$block findBTerm clk_ref] getNet] getName]
set ::env(CTS_ARGS) [concat [list -clk_nets $tap_nets] $tree_args]
puts "clock trunk: trees on [llength $gated_nets] gated nets, then on [llength $tap_nets] tap nets"
