#----------------------------------------------------------------------
# clock_measure.tcl  Clock arrivals of partitions, taps and clocks
#----------------------------------------------------------------------
# Shared by the balance step after the tree and the report after routing.
# Needs the design, its clocks and its parasitics loaded.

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
        if {[$inst getName] in $::branch_names} {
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

# Branches by the names that the trunk script gives their last buffers
set ::partition_branches {clock_lanes_south clock_lanes_north clock_setup}
set ::tap_branches       {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_top_[a-z]+$} [$inst getName]]} {
        lappend ::tap_branches [$inst getName]
    }
}
set ::tap_branches [lsort $::tap_branches]
set ::branch_names [concat $::partition_branches $::tap_branches clock_divider]

# Clock pins of the top's own flops, by the tap or clock they hang on
set ::source_of {}
set ::flops_of  {}
foreach inst [[ord::get_db_block] getInsts] {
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


# Table of the partitions' pins, the top's flops by tap and clock, and the
# branches before and after, if given
proc write_clock_report {file title {before {}} {after {}} {delays {}}} {
    set block [ord::get_db_block]
    set out [open $file w]
    puts $out $title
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
    if {[dict size $before]} {
        puts $out ""
        puts $out [format "%-24s %9s %9s %9s" Branch before after delays]
        dict for {branch value} $before {
            puts $out [format "%-24s %9.1f %9.1f %9d" $branch $value [dict get $after $branch] \
                [dict get $delays $branch]]
        }
    }
    close $out
}
