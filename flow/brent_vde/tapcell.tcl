#----------------------------------------------------------------------
# tapcell.tcl  Top rows cut to the channels, a tap in every row
#----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#----------------------------------------------------------------------
# Rows around the blocks
#----------------------------------------------------------------------
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows inside the sensor keep-out are removed as well, so that neither
# taps nor fill land within 4 um of the sensor.
set keepout 4.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "thermal_droop_sensor"} continue
    set box [$inst getBBox]
    set margin [expr {round($keepout * $dbu)}]
    set keep_x0 [expr {[$box xMin] - $margin}]
    set keep_y0 [expr {[$box yMin] - $margin}]
    set keep_x1 [expr {[$box xMax] + $margin}]
    set keep_y1 [expr {[$box yMax] + $margin}]

    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $keep_y0 || [$row_box yMin] >= $keep_y1} continue
        if {[$row_box xMax] <= $keep_x0 || [$row_box xMin] >= $keep_x1} continue

        set site       [$row getSite]
        set site_width [$site getWidth]
        set orient     [$row getOrient]
        set row_x0     [$row_box xMin]
        set row_x1     [$row_box xMax]
        set row_y      [$row_box yMin]
        set name       [$row getName]
        odb::dbRow_destroy $row

        set west_sites [expr {($keep_x0 - $row_x0) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_x0    [expr {$row_x0 + int(ceil(double($keep_x1 - $row_x0) / $site_width)) * $site_width}]
        set east_sites [expr {($row_x1 - $east_x0) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_x0 $row_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}

#----------------------------------------------------------------------
# Taps
#----------------------------------------------------------------------
# The tap command skips rows under 14 um, and most rows of the channels
# and strips are that short, so every row piece is tapped here: one tap
# at each end and one at least every 20 um between.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width  [$tap_master getWidth]
set tap_step   [expr {round(20.0 * $dbu)}]
set tap_count  0

foreach row [$block getRows] {
    set row_box    [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set orient     [$row getOrient]
    set row_x0     [$row_box xMin]
    set row_x1     [$row_box xMax]
    if {$row_x1 - $row_x0 < $tap_width} continue

    set places [list $row_x0]
    set x $row_x0
    while {$x + $tap_step < $row_x1 - $tap_width} {
        set x [expr {$x + ($tap_step / $site_width) * $site_width}]
        lappend places $x
    }
    set last [expr {$row_x0 + (($row_x1 - $tap_width - $row_x0) / $site_width) * $site_width}]
    if {$last >= [lindex $places end] + $tap_width} {
        lappend places $last
    }

    foreach x $places {
        set tap [odb::dbInst_create $block $tap_master TAP_[incr tap_count]]
        $tap setOrient $orient
        $tap setLocation $x [$row_box yMin]
        $tap setPlacementStatus LOCKED
    }
}
puts "tapcell: $tap_count taps in [llength [$block getRows]] row pieces"
