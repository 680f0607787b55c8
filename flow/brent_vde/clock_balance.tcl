#----------------------------------------------------------------------
# clock_balance.tcl  Branch delays that balance both levels
#----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::delay_cell BUFx4f_ASAP7_75t_SL
set ::hold_cell  BUFx2_ASAP7_75t_R
set tolerance    8.0
set hold_margin  15.0

#----------------------------------------------------------------------
# Partition latency from the views
#----------------------------------------------------------------------
# A partition's view carries its own tree as max_clock_tree_path on clk,
# a table over the slew at the pin.
proc view_table {master} {
    foreach lib $::env(TOP_PARTITION_LIBS_SS) {
        if {![string match ${master}_* [file tail $lib]]} continue
        set file [open $lib]
        set text [read $file]
        close $file
        set start [string first {pin("clk")} $text]
        set arc   [string first max_clock_tree_path $text $start]
        if {$start < 0 || $arc < 0 || ![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} \
                [string range $text $arc [expr {$arc + 600}]] -> template values]} {
            utl::error FLW 950 "clock balance: no clk tree latency in $lib"
        }
        set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
        if {![regexp $pattern $text -> index]} {
            utl::error FLW 951 "clock balance: no template $template in $lib"
        }
        return [list [split $index ,] [split $values ,]]
    }
    utl::error FLW 952 "clock balance: no view of $master"
}

proc view_latency {master slew} {
    lassign [dict get $::partition_tables $master] index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set ::partition_tables {}
foreach master {vde_lane vde_setup} {
    dict set ::partition_tables $master [view_table $master]
}

#----------------------------------------------------------------------
# Measurements
#----------------------------------------------------------------------
proc driver_of {pin} {
    foreach other [[$pin getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The tap, clock port or divided clock that a clock net descends from,
# found back through the tree's buffers and the clock gates.
proc clock_source {net} {
    set name [$net getName]
    if {[dict exists $::source_of $name]} {
        return [dict get $::source_of $name]
    }
    set source ""
    set ports [$net getBTerms]
    if {[llength $ports]} {
        set source [[lindex $ports 0] getName]
    }
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[dict exists $::clock_branch_roots [$inst getName]]} {
            set source [$inst getName]
        } elseif {[string match *u_clock_divider?u_clock_buffer [$inst getName]]} {
            set source clk_axi
        } else {
            foreach input {A CLK} {
                set input_pin [$inst findITerm $input]
                if {$input_pin ne "NULL" && [$input_pin getNet] ne "NULL"} {
                    set source [clock_source [$input_pin getNet]]
                }
            }
        }
    }
    dict set ::source_of $name $source
    return $source
}

# Clock pins of the top's own flops, by the tap or clock they hang on
set ::source_of {}
set ::flops_of  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict lappend ::flops_of [clock_source [$clock_pin getNet]] [sta::find_pin [$inst getName]/CLK]
}

proc flop_mean {source} {
    mean [lmap pin [dict get $::flops_of $source] { arrival $pin }]
}

proc branch_net {branch} {
    [[[ord::get_db_block] findInst $branch] findITerm Y] getNet
}

# Registers inside a partition: its clk pin arrival plus its view's tree
proc partition_arrival {branch} {
    set values {}
    foreach pin [[branch_net $branch] getITerms] {
        set inst [$pin getInst]
        if {![[$inst getMaster] isBlock]} continue
        set sta_pin [sta::find_pin [$inst getName]/clk]
        lappend values [expr {[arrival $sta_pin] + [view_latency [[$inst getMaster] getName] \
            [get_property $sta_pin slew_max_rise]]}]
    }
    mean $values
}

set ::partition_branches {clock_lanes_south clock_lanes_north clock_setup}
set ::tap_branches       {}
dict for {branch root} $::clock_branch_roots {
    if {[string match clock_top_* $branch]} {
        lappend ::tap_branches $branch
    }
}

proc branch_arrivals {} {
    set arrivals {}
    foreach branch $::partition_branches {
        dict set arrivals $branch [partition_arrival $branch]
    }
    foreach branch $::tap_branches {
        dict set arrivals $branch [flop_mean $branch]
    }
    return $arrivals
}

proc top_clk_mean {} {
    set values {}
    foreach branch $::tap_branches {
        lappend values {*}[lmap pin [dict get $::flops_of $branch] { arrival $pin }]
    }
    mean $values
}

# One delay buffer ahead of a branch's first buffer
set ::clock_trunk_delays {}
proc add_delay {branch} {
    set root [[ord::get_db_block] findInst [dict get $::clock_branch_roots $branch]]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$root getLocation] x y
    lappend ::clock_trunk_delays [insert_buffer -buffer_cell $::delay_cell -load_pins [sta::find_pin [$root getName]/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${branch}_delay -net_name ${branch}_delay]
}

#----------------------------------------------------------------------
# Branches against the latest one
#----------------------------------------------------------------------
# Delay can only be added, so every branch is brought up to the latest
# of the partition branches and the top taps, one buffer at a time. The
# goal stays fixed, and a branch gets a buffer only while it lies more
# than half a buffer's delay short of it, so that no branch overshoots
# the goal by more than that.
estimate_parasitics -placement
set before [branch_arrivals]
set goal   [tcl::mathfunc::max {*}[dict values $before]]
for {set round 0} {$round < 80} {incr round} {
    set late ""
    set late_gap $tolerance
    dict for {branch value} [branch_arrivals] {
        if {$goal - $value > $late_gap} {
            set late $branch
            set late_gap [expr {$goal - $value}]
        }
    }
    if {$late eq ""} break
    add_delay $late
    estimate_parasitics -placement
}
set after [branch_arrivals]

# The divided clock's flops follow the clk flops of the top.
set axi_before [flop_mean clk_axi]
for {set round 0} {$round < 40} {incr round} {
    if {[top_clk_mean] - [flop_mean clk_axi] <= $tolerance} break
    add_delay clock_divider
    estimate_parasitics -placement
}

#----------------------------------------------------------------------
# Divider data
#----------------------------------------------------------------------
# The toggle flop is clocked about 300 ps ahead of the clk flops, so its
# path into the phase flop misses hold by far. Its data loads are split
# off the cells that form clk_axi and delayed here. Left to the timing
# repair, the hold buffers went behind the gate that the phase shares
# with the reset path, whose setup slack then ran out.
set divider_buffer ""
foreach inst [$block getInsts] {
    if {[string match *u_clock_divider?u_clock_buffer [$inst getName]]} {
        set divider_buffer $inst
    }
}
set clock_cells [list $divider_buffer]
set inst [driver_of [$divider_buffer findITerm A]]
while {$inst ne "" && [$inst findITerm CLK] eq "NULL"} {
    lappend clock_cells $inst
    set inst [driver_of [$inst findITerm A]]
}
set divider_flop $inst

# Data loads on each net of the clock path, by net
set data_loads {}
foreach net [concat [list [[$divider_flop findITerm QN] getNet]] \
        [lmap inst [lrange $clock_cells 1 end] { [$inst findITerm Y] getNet }]] {
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal] && [$pin getInst] ni $clock_cells} {
            dict lappend data_loads [$net getName] [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        }
    }
}

proc divider_hold {flop} {
    set paths [find_timing_paths -from [sta::find_pin [$flop getName]/CLK] -path_delay min -group_path_count 10]
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

set data_nets {}
dict for {net loads} $data_loads {
    set buffer [insert_buffer -buffer_cell $::hold_cell -load_pins $loads \
        -buffer_name clock_divider_data -net_name clock_divider_data]
    lappend ::clock_trunk_delays $buffer
    lappend data_nets [[[$buffer findITerm Y] getNet] getName]
}
estimate_parasitics -placement
set data_delays 0
while {[llength $data_nets] && [divider_hold $divider_flop] < $hold_margin && $data_delays < 30} {
    foreach net $data_nets {
        lappend ::clock_trunk_delays [insert_buffer -buffer_cell $::hold_cell -net $net \
            -buffer_name clock_divider_data -net_name clock_divider_data]
    }
    incr data_delays
    estimate_parasitics -placement
}
puts "clock balance: $data_delays delay stages on the divider's data loads, hold [format %.1f [divider_hold $divider_flop]] ps"

detailed_placement
foreach inst [concat $::clock_trunk_cells $::clock_trunk_delays] {
    $inst setPlacementStatus FIRM
    set_dont_touch [$inst getName]
    set_dont_touch [[[$inst findITerm A] getNet] getName]
}
estimate_parasitics -placement

#----------------------------------------------------------------------
# Report
#----------------------------------------------------------------------
set report_dir $::env(LEVEL_BUILD)/reports
file mkdir $report_dir
set out [open $report_dir/clock_trunk.txt w]
puts $out "Clock arrivals after the tree on estimated wires, slow corner, ps"
puts $out ""
puts $out [format "%-24s %9s %9s %9s" "Partition pin" pin view registers]
foreach branch $::partition_branches {
    foreach pin [[branch_net $branch] getITerms] {
        set inst [$pin getInst]
        if {![[$inst getMaster] isBlock]} continue
        set sta_pin [sta::find_pin [$inst getName]/clk]
        set view [view_latency [[$inst getMaster] getName] [get_property $sta_pin slew_max_rise]]
        puts $out [format "%-24s %9.1f %9.1f %9.1f" [$inst getName]/clk [arrival $sta_pin] $view \
            [expr {[arrival $sta_pin] + $view}]]
    }
}
puts $out ""
puts $out [format "%-24s %9s %9s %9s %9s" "Top flops" count mean least most]
foreach source [concat $::tap_branches clk_axi clk_ref] {
    set values [lmap pin [dict get $::flops_of $source] { arrival $pin }]
    puts $out [format "%-24s %9d %9.1f %9.1f %9.1f" $source [llength $values] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $out ""
puts $out [format "%-24s %9s %9s %9s" Branch before after delays]
foreach branch [concat $::partition_branches $::tap_branches] {
    puts $out [format "%-24s %9.1f %9.1f %9d" $branch [dict get $before $branch] [dict get $after $branch] \
        [llength [lsearch -all -glob [lmap inst $::clock_trunk_delays { $inst getName }] ${branch}_delay*]]]
}
puts $out [format "%-24s %9.1f %9.1f %9d" "clock_divider (clk_axi)" $axi_before [flop_mean clk_axi] \
    [llength [lsearch -all -glob [lmap inst $::clock_trunk_delays { $inst getName }] clock_divider_delay*]]]
close $out
puts "clock balance: [llength $::clock_trunk_delays] delay buffers, report in $report_dir/clock_trunk.txt"
