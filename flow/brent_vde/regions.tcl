#----------------------------------------------------------------------
# regions.tcl  Sensor interface region north of the keep-out
#----------------------------------------------------------------------
# The sensor interface, its bridge from the AXI side and the alarm
# synchronizer are kept in channel B just north of the sensor's keep-out,
# next to the sensor's register pins and alarm pin. The placer closes a
# region that holds cells to all other cells and counts only the row pieces
# that lie wholly inside it, so the region spans channel B from lane to lane
# and stays 30 um tall.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set sensor ""
set lane0  ""
set lane1  ""
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] {
        thermal_droop_sensor { set sensor $inst }
        vde_lane {
            if {[$inst getName] eq "u_lane0"} { set lane0 $inst }
            if {[$inst getName] eq "u_lane1"} { set lane1 $inst }
        }
    }
}
if {$sensor eq "" || $lane0 eq "" || $lane1 eq ""} {
    error "regions: the sensor, u_lane0 or u_lane1 is missing"
}

set region_x0 [[$lane0 getBBox] xMax]
set region_x1 [[$lane1 getBBox] xMin]
set region_y0 [expr {[[$sensor getBBox] yMax] + round(4.0 * $dbu)}]
set region_y1 [expr {$region_y0 + round(30.0 * $dbu)}]

set region [odb::dbRegion_create $block sensor_side]
odb::dbBox_create $region $region_x0 $region_y0 $region_x1 $region_y1
set group [odb::dbGroup_create $region sensor_side]

set members 0
set cluster [dict create [$sensor getName] 1]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_alarm.* $name] || [string match u_sensor_if.* $name]
            || [string match u_sensor_bridge.* $name]} {
        $group addInst $inst
        dict set cluster $name 1
        incr members
    }
}

# Synthesis names the glue logic of these registers after no module. A cell
# whose every net stays inside the cluster joins it, three levels deep, so
# that the placer does not spread it to both sides of the sensor, whose M6
# tracks the feed wires need.
for {set depth 0} {$depth < 3} {incr depth} {
    set joined {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cluster $name] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set inside 1
        set nets 0
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            incr nets
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name ne $name && ![dict exists $cluster $other_name]} {
                    set inside 0
                    break
                }
            }
            if {!$inside || [llength [$net getBTerms]]} {
                set inside 0
                break
            }
        }
        if {$inside && $nets} {
            lappend joined $inst
        }
    }
    foreach inst $joined {
        $group addInst $inst
        dict set cluster [$inst getName] 1
        incr members
    }
}
puts [format "Region sensor_side: %d cells in x %.2f .. %.2f, y %.2f .. %.2f um" $members \
    [expr {double($region_x0) / $dbu}] [expr {double($region_x1) / $dbu}] \
    [expr {double($region_y0) / $dbu}] [expr {double($region_y1) / $dbu}]]
