#----------------------------------------------------------------------
# sensor_route.tcl  M6 booking over the sensor
#----------------------------------------------------------------------
# At most 80% of the M6 tracks over the sensor may be booked, so the
# global route gets only that share of them there.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sensor ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "thermal_droop_sensor"} {
        set sensor $inst
    }
}
if {$sensor eq ""} {
    error "sensor_route: no thermal_droop_sensor"
}
set box [$sensor getBBox]
set_global_routing_region_adjustment \
    [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \
    -layer M6 -adjustment 0.20

# The detailed router does not keep to that share, so the north and south
# tenth of the sensor are closed to M6 outright. The sensor's signal pins
# there are on M5 and are reached from beyond its edges.
set layer  [[[ord::get_db] getTech] findLayer M6]
set band   [expr {round(0.10 * ([$box yMax] - [$box yMin]))}]
odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $band}]
odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMax] - $band}] [$box xMax] [$box yMax]
