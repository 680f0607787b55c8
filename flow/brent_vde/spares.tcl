#----------------------------------------------------------------------
# spares.tcl  Spare cell groups beside the top's registers
#----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::reach 25.0

# Kind, function, master and count of each cell in a group
set group_cells {
    flop  flop  SDFHx1_ASAP7_75t_R  2
    inv1  inv   INVx1_ASAP7_75t_R   4
    inv3  inv   INVx3_ASAP7_75t_R   2
    buf2  buf   BUFx2_ASAP7_75t_R   1
    buf4  buf   BUFx4_ASAP7_75t_R   1
    nand2 nand2 NAND2x1_ASAP7_75t_R 2
    nor2  nor2  NOR2x1_ASAP7_75t_R  3
    aoi22 aoi22 AOI22x1_ASAP7_75t_R 2
    oai22 oai22 OAI22x1_ASAP7_75t_R 1
    xor2  xor2  XOR2x1_ASAP7_75t_R  1
}
set tie_cells {high {TIEHIx1_ASAP7_75t_R H} low {TIELOx1_ASAP7_75t_R L}}

# Inputs of these kinds are tied high, all others low.
set tied_high {nand2 aoi22}

# The register file's ECO takes at least this much from the groups in reach
set register_file_need {flop 4 inv 12 nor2 6 nand2 4 aoi22 3}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

#----------------------------------------------------------------------
# Row segments
#----------------------------------------------------------------------
set ::segments {}
set ::rows_by_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set segment [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
    lappend ::segments $segment
    dict lappend ::rows_by_y [$box yMin] $segment
}
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::row_base   [tcl::mathfunc::min {*}[dict keys $::rows_by_y]]

# Global placement leaves a few registers over the partitions, and the
# detailed placement then moves them to the nearest row. Such a register
# is taken at the nearest point of a row segment.
proc on_rows {x y} {
    set row_y [expr {$::row_base + ($y - $::row_base) / $::row_height * $::row_height}]
    if {[dict exists $::rows_by_y $row_y]} {
        foreach segment [dict get $::rows_by_y $row_y] {
            lassign $segment x0 x1
            if {$x >= $x0 && $x < $x1} {
                return [list $x $y]
            }
        }
    }
    set best ""
    foreach segment $::segments {
        lassign $segment x0 x1 y0 y1
        set px [expr {min(max($x, $x0), $x1 - 1)}]
        set distance [expr {abs($px - $x) + abs($y0 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $px $y0]
            set best_distance $distance
        }
    }
    return $best
}

#----------------------------------------------------------------------
# Top registers
#----------------------------------------------------------------------
set ::registers {}
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    lassign [on_rows $x $y] row_x row_y
    if {$row_x != $x || $row_y != $y} {
        incr moved
    }
    dict set ::registers [$inst getName] [list [um $row_x] [um $row_y] $inst]
}
if {![dict size $::registers]} {
    utl::error FLW 960 "spares: the top has no registers"
}

proc bucket_key {x y} {
    return "[expr {int(floor($x / $::reach))}],[expr {int(floor($y / $::reach))}]"
}

# Names of the registers in the buckets that lie within reach of (x, y)
proc within_reach {x y buckets} {
    set found {}
    lassign [split [bucket_key $x $y] ,] column row
    for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
        for {set j [expr {$row - 1}]} {$j <= $row + 1} {incr j} {
            if {![dict exists $buckets "$i,$j"]} continue
            dict for {name place} [dict get $buckets "$i,$j"] {
                lassign $place rx ry
                if {hypot($rx - $x, $ry - $y) <= $::reach} {
                    lappend found $name
                }
            }
        }
    }
    return $found
}

set all_buckets {}
dict for {name place} $::registers {
    lassign $place x y
    dict set all_buckets [bucket_key $x $y] $name $place
}
set open_buckets $all_buckets
set open_count   [dict size $::registers]

#----------------------------------------------------------------------
# Group anchors
#----------------------------------------------------------------------
# The westmost register that no group reaches yet is the seed. The group
# goes onto the register within reach of the seed that reaches the most
# registers still uncovered. Register places lie on rows in the strips and
# channels, where the top's logic is.
set order {}
dict for {name place} $::registers {
    lappend order [list $name {*}[lrange $place 0 1]]
}
set order [lsort -real -index 1 [lsort -real -index 2 $order]]

set anchors {}
set next 0
while {$open_count > 0} {
    while {![dict exists $open_buckets [bucket_key {*}[lrange [lindex $order $next] 1 2]] \
            [lindex $order $next 0]]} {
        incr next
    }
    lassign [lindex $order $next] seed seed_x seed_y

    # Large candidate lists are thinned to about 64, evenly.
    set candidates [within_reach $seed_x $seed_y $all_buckets]
    set stride [expr {max(1, [llength $candidates] / 64)}]
    set best ""
    set best_count -1
    for {set i 0} {$i < [llength $candidates]} {incr i $stride} {
        lassign [dict get $::registers [lindex $candidates $i]] x y
        set count [llength [within_reach $x $y $open_buckets]]
        if {$count > $best_count} {
            set best [list $x $y]
            set best_count $count
        }
    }
    lappend anchors $best

    foreach name [within_reach {*}$best $open_buckets] {
        lassign [dict get $::registers $name] x y
        dict unset open_buckets [bucket_key $x $y] $name
        incr open_count -1
    }
}

#----------------------------------------------------------------------
# Clocks of each group
#----------------------------------------------------------------------
# A group holds flops on every free clock that clocks a register in its
# reach, so that a change of any register nearby finds a flop of its own
# clock. The clock of a register is traced from its clock pin back through
# clock gates and buffers to the clk or clk_ref port or to the divider's
# clock buffer, which drives clk_axi.
proc clock_root {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$pin eq "" || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
            return ""
        }
        set net [$pin getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        if {[string match *u_clock_divider?u_clock_buffer [$source getName]]} {
            return clk_axi
        }
        set pin [$source findITerm CLK]
        if {$pin eq "NULL"} {
            set pin [$source findITerm A]
        }
    }
    return ""
}

set ::register_clocks {}
set untraced 0
dict for {name place} $::registers {
    set clock [clock_root [lindex $place 2]]
    if {$clock ni {clk clk_axi clk_ref}} {
        incr untraced
        continue
    }
    dict set ::register_clocks $name $clock
}
if {$untraced} {
    puts "Spares: $untraced registers have no traced clock of clk, clk_axi or clk_ref, and choose no spare flop"
}

proc region_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {[dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax]} {
                return $region
            }
        }
    }
    return ""
}

set register_file {}
set sensor_region ""
dict for {name place} $::registers {
    if {[string match u_axi_regs.* $name]} {
        dict set register_file [bucket_key {*}[lrange $place 0 1]] $name $place
    } elseif {[string match u_sensor_if.* $name] && $sensor_region eq ""} {
        set sensor_region [region_at {*}[lrange $place 0 1]]
    }
}
if {![dict size $register_file] || $sensor_region eq ""} {
    utl::error FLW 961 "spares: no register file registers, or no region around the sensor interface"
}

set groups {}
foreach anchor $anchors {
    set region [region_at {*}$anchor]
    set clocks {}
    foreach name [within_reach {*}$anchor $all_buckets] {
        if {[dict exists $::register_clocks $name]} {
            lappend clocks [dict get $::register_clocks $name]
        }
    }
    if {[llength [within_reach {*}$anchor $register_file]]} {
        lappend clocks clk_axi
    }
    if {$region ne "" && $region eq $sensor_region} {
        lappend clocks clk_ref
    }
    set clocks [lsort -unique $clocks]
    if {![llength $clocks]} {
        set clocks clk
    }
    lappend groups [list {*}$anchor $clocks $region]
}

#----------------------------------------------------------------------
# Nets the spares join
#----------------------------------------------------------------------
set divider_buffer ""
foreach inst [$block getInsts] {
    if {[string match *u_clock_divider?u_clock_buffer [$inst getName]]} {
        set divider_buffer $inst
    }
}
if {$divider_buffer eq ""} {
    utl::error FLW 962 "spares: no divider clock buffer"
}
set clock_nets [dict create \
    clk     [[$block findBTerm clk] getNet] \
    clk_axi [[$divider_buffer findITerm Y] getNet] \
    clk_ref [[$block findBTerm clk_ref] getNet]]

# Scan enable of the nearest chain flop, since scan_en is already buffered
proc scan_enable_near {x y} {
    set best ""
    foreach radius {1 4 16} {
        dict for {name place} $::registers {
            lassign $place rx ry inst
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$distance > $radius * $::reach} continue
            set pin [$inst findITerm SE]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
            if {$best eq "" || $distance < $best_distance} {
                set best [$pin getNet]
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    utl::error FLW 963 "spares: no scan flop near ($x, $y)"
}

#----------------------------------------------------------------------
# Free row space
#----------------------------------------------------------------------
# Outlines of the placed cells and the hard blockages in buckets of 5 um
set ::grain [dbu 5.0]
set ::occupied {}
proc mark {box} {
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $::grain}]} {$i <= $x1 / $::grain} {incr i} {
        for {set j [expr {$y0 / $::grain}]} {$j <= $y1 / $::grain} {incr j} {
            dict lappend ::occupied "$i,$j" $box
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    mark [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    mark [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Busy spans of one row segment between x0 and x1, sorted
proc busy_spans {x0 x1 y0 y1} {
    set spans {}
    set row [expr {($y0 + $y1) / 2 / $::grain}]
    for {set i [expr {$x0 / $::grain}]} {$i <= $x1 / $::grain} {incr i} {
        if {![dict exists $::occupied "$i,$row"]} continue
        foreach box [dict get $::occupied "$i,$row"] {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
                lappend spans [list $bx0 $bx1]
            }
        }
    }
    return [lsort -integer -index 0 [lsort -unique $spans]]
}

# Cells of a group stay inside the group's region, or outside every region.
proc allowed {x0 y0 x1 y1 region} {
    foreach other [[ord::get_db_block] getRegions] {
        foreach box [$other getBoundaries] {
            set inside  [expr {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]}]
            set touches [expr {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]}]
            if {($other eq $region && !$inside) || ($other ne $region && $touches)} {
                return 0
            }
        }
    }
    return 1
}

# The row segments within 5 um of (x, y) up and down and 20 um across,
# clipped to that window, in dbu
proc segments_near {x y} {
    set reach_y [dbu 5.0]
    set reach_x [dbu 20.0]
    set found {}
    foreach segment $::segments {
        lassign $segment x0 x1 y0 y1 orient site
        if {$y1 < $y - $reach_y || $y0 > $y + $reach_y || $x1 < $x - $reach_x || $x0 > $x + $reach_x} continue
        set start [expr {$x0 + max(0, ($x - $reach_x - $x0) / $site) * $site}]
        lappend found [list $start [expr {min($x1, $x + $reach_x)}] $y0 $y1 $orient $site]
    }
    return $found
}

# The free site nearest to (x, y) that takes the width. Gives x, y and
# the row's orientation.
proc free_site {x y width region nearby} {
    set best ""
    foreach segment $nearby {
        lassign $segment sx0 sx1 sy0 sy1 orient site
        set gap_start $sx0
        foreach span [concat [busy_spans $sx0 $sx1 $sy0 $sy1] [list [list $sx1 $sx1]]] {
            lassign $span busy_start busy_end
            set gap_end [expr {min($busy_start, $sx1)}]
            set place [expr {min(max($x - $width / 2, $gap_start), $gap_end - $width)}]
            set place [expr {$sx0 + int(ceil(double($place - $sx0) / $site)) * $site}]
            if {$place >= $gap_start && $place + $width <= $gap_end
                    && [allowed $place $sy0 [expr {$place + $width}] $sy1 $region]} {
                set cost [expr {abs($place + $width / 2 - $x) + abs(($sy0 + $sy1) / 2 - $y)}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $place $sy0 $orient]
                    set best_cost $cost
                }
            }
            set gap_start [expr {max($gap_start, $busy_end)}]
        }
    }
    return $best
}

#----------------------------------------------------------------------
# Groups
#----------------------------------------------------------------------
set report  {}
set created {}
set index   0
foreach group $groups {
    lassign $group anchor_x anchor_y clock region
    set prefix [format spare_%02d $index]

    # Tie cells
    set tie_nets {}
    dict for {level tie} $tie_cells {
        lassign $tie master_name pin
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_tie_$level]
        set net  [odb::dbNet_create $block ${prefix}_$level]
        [$inst findITerm $pin] connect $net
        dict set tie_nets $level $net
        lappend created [list $inst $prefix $region]
    }

    # Gates, and flops on each clock of the group
    set scan_enable [scan_enable_near $anchor_x $anchor_y]
    foreach {kind function master_name count} $group_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 964 "spares: no master $master_name"
        }
        set level [expr {$kind in $tied_high ? "high" : "low"}]
        set flop_clocks {}
        if {$kind eq "flop"} {
            foreach flop_clock $clock {
                lappend flop_clocks {*}[lrepeat $count $flop_clock]
            }
            set count [llength $flop_clocks]
        }
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
            foreach pin [$inst getITerms] {
                set mterm [$pin getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                switch -- [$mterm getName] {
                    CLK     { $pin connect [dict get $clock_nets [lindex $flop_clocks $i]] }
                    SE      { $pin connect $scan_enable }
                    SI      {}
                    D       { $pin connect [dict get $tie_nets low] }
                    default { $pin connect [dict get $tie_nets $level] }
                }
            }
            lappend created [list $inst $prefix $region]
        }
    }
    dict set report $prefix [list $anchor_x $anchor_y $clock $region]
    incr index
}

#----------------------------------------------------------------------
# Places
#----------------------------------------------------------------------
# Each group is packed into the free sites nearest its anchor, widest
# cells first, and detailed placement then legalizes what the global
# placement left overlapping.
dict for {prefix group} $report {
    lassign $group anchor_x anchor_y clock region
    set x [dbu $anchor_x]
    set y [dbu $anchor_y]
    set near [segments_near $x $y]
    set members {}
    foreach entry $created {
        lassign $entry inst owner
        if {$owner eq $prefix} {
            lappend members [list $inst [[$inst getMaster] getWidth]]
        }
    }
    foreach member [lsort -integer -decreasing -index 1 $members] {
        lassign $member inst width
        set site [free_site $x $y $width $region $near]
        if {$site eq ""} {
            utl::error FLW 965 "spares: no free site for [$inst getName] near ($anchor_x, $anchor_y)"
        }
        lassign $site site_x site_y orient
        $inst setOrient $orient
        $inst setLocation $site_x $site_y
        $inst setPlacementStatus PLACED
        mark [list $site_x $site_y [expr {$site_x + $width}] [expr {$site_y + [[$inst getMaster] getHeight]}]]
        if {$region ne ""} {
            foreach group [$block getGroups] {
                if {[$group getRegion] eq $region} {
                    $group addInst $inst
                }
            }
        }
    }
}

#----------------------------------------------------------------------
# Protection from sizing and repair
#----------------------------------------------------------------------
# Gates, tie cells and tie nets are held here. The flops are held only
# once the clock tree is built, because the tree builder cannot reconnect
# a held flop's clock pin (ODB-0370).
foreach entry $created {
    set inst [lindex $entry 0]
    if {[string match SDF* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

#----------------------------------------------------------------------
# Report
#----------------------------------------------------------------------
set area 0.0
set sums {}
foreach entry $created {
    set master [[lindex $entry 0] getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set worst 0.0
dict for {name place} $::registers {
    lassign $place x y
    set nearest ""
    dict for {prefix group} $report {
        set distance [expr {hypot([lindex $group 0] - $x, [lindex $group 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    set worst [expr {max($worst, $nearest)}]
}

set register_file_groups 0
set register_file_have {}
dict for {prefix group} $report {
    set clocks [lindex $group 2]
    if {"clk_axi" ni $clocks || ![llength [within_reach {*}[lrange $group 0 1] $register_file]]} continue
    incr register_file_groups
    foreach {kind function master_name count} $group_cells {
        dict incr register_file_have $function $count
    }
}
dict for {kind need} $register_file_need {
    set have [expr {[dict exists $register_file_have $kind] ? [dict get $register_file_have $kind] : 0}]
    if {$have < $need} {
        utl::error FLW 966 "spares: the groups beside the register file hold $have $kind, the ECO needs $need"
    }
}

file mkdir $::env(LEVEL_BUILD)/reports
set file [open $::env(LEVEL_BUILD)/reports/spares.txt w]
puts $file [format "%-10s %9s %9s  %-20s  %s" group x_um y_um clocks "registers in reach by module"]
dict for {prefix group} $report {
    lassign $group x y clock
    set modules {}
    foreach name [within_reach $x $y $all_buckets] {
        dict incr modules [lindex [split $name ./] 0]
    }
    puts $file [format "%-10s %9.2f %9.2f  %-20s  %s" $prefix $x $y [join $clock +] \
        [join [lmap {module count} [lsort -stride 2 -integer -decreasing -index 1 $modules] {string cat $module " " $count}] ", "]]
}
puts $file [format "groups %d, cells %d, cell area %.2f um2, worst register to group %.1f um, %d groups beside the register file" \
    [dict size $report] [llength $created] $area $worst $register_file_groups]
close $file
puts [format "Spares: %d groups, %d cells, %.2f um2, every register within %.1f um of a group, %d groups with clk_axi flops beside the register file, %d registers taken on the nearest row" \
    [dict size $report] [llength $created] $area $worst $register_file_groups $moved]
