#----------------------------------------------------------------------
# scan_stitch.tcl  Top scan chains, one per clock, by location
#----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#----------------------------------------------------------------------
# Clock of each scan flop
#----------------------------------------------------------------------
# A clock pin is traced back through clock gates and buffers to the clk
# port, the clk_ref port or the divider's buffer (clk_axi).
proc clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach term [$net getBTerms] {
            if {[$term getName] in {clk clk_ref}} {
                return [$term getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *u_clock_divider?u_clock_buffer [$inst getName]]} {
            return clk_axi
        } elseif {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set chains {clk 0 clk_axi 1 clk_ref 2}
set members {0 {} 1 {} 2 {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains $root]} {
        utl::error FLW 930 "scan flop [$inst getName] has no clock of a top chain"
    }
    lassign [$inst getLocation] x y
    dict lappend members [dict get $chains $root] [list $inst $x $y]
}

#----------------------------------------------------------------------
# Chain order
#----------------------------------------------------------------------
# Each chain starts at its scan_in pin and takes the nearest flop not yet
# taken, found in buckets of 10 um.
proc port_location {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        utl::error FLW 931 "no port $name"
    }
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_order {flops start bucket} {
    set grid {}
    foreach flop $flops {
        lassign $flop inst x y
        dict lappend grid "[expr {$x / $bucket}],[expr {$y / $bucket}]" $flop
    }
    set order {}
    lassign $start here_x here_y
    set left [llength $flops]
    while {$left > 0} {
        set home_x [expr {$here_x / $bucket}]
        set home_y [expr {$here_y / $bucket}]
        set best ""
        for {set ring 0} {$best eq "" || $ring <= $best_ring + 1} {incr ring} {
            for {set i [expr {$home_x - $ring}]} {$i <= $home_x + $ring} {incr i} {
                for {set j [expr {$home_y - $ring}]} {$j <= $home_y + $ring} {incr j} {
                    if {max(abs($i - $home_x), abs($j - $home_y)) != $ring} continue
                    if {![dict exists $grid "$i,$j"]} continue
                    foreach flop [dict get $grid "$i,$j"] {
                        lassign $flop inst x y
                        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
                        if {$best eq "" || $distance < $best_distance} {
                            set best $flop
                            set best_distance $distance
                            set best_ring $ring
                            set best_key "$i,$j"
                        }
                    }
                }
            }
        }
        set rest [lsearch -all -inline -not -exact [dict get $grid $best_key] $best]
        dict set grid $best_key $rest
        lappend order [lindex $best 0]
        lassign $best inst here_x here_y
        incr left -1
    }
    return $order
}

#----------------------------------------------------------------------
# Connections
#----------------------------------------------------------------------
proc port_net {name} {
    set block [ord::get_db_block]
    set term  [$block findBTerm $name]
    set net   [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $term connect $net
    }
    return $net
}

# The RTL ties the top's own scan outputs low; the tie gives way to the
# chain's last flop.
proc free_output {name} {
    set block [ord::get_db_block]
    set term  [$block findBTerm $name]
    set tied  [$term getNet]
    $term disconnect
    if {$tied eq "NULL"} return
    set loads 0
    foreach pin [$tied getITerms] {
        if {[$pin isInputSignal]} { incr loads }
    }
    if {$loads == 0 && ![llength [$tied getBTerms]]} {
        foreach pin [$tied getITerms] {
            set driver [$pin getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $tied
    } elseif {[$tied getName] eq $name} {
        # The tie still feeds other pins. Its net gives up the port's name,
        # which the netlist writer changes and the SPEF writer keeps, so that
        # its parasitics would land on the port's new net when read back.
        $tied rename "[string map {[ {} ] {}} $name]_tie"
    }
}

set bucket [expr {round(10.0 * $dbu)}]
foreach chain {0 1 2} {
    set flops [dict get $members $chain]
    if {![llength $flops]} {
        utl::error FLW 932 "scan chain $chain has no flops"
    }
    set order [nearest_order $flops [port_location "scan_in\[$chain\]"] $bucket]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set out_net [[$inst findITerm QN] getNet]
        if {$out_net eq "NULL"} {
            set out_net [odb::dbNet_create $block "scan_[$inst getName]"]
            [$inst findITerm QN] connect $out_net
        }
        set previous $out_net
    }

    free_output "scan_out\[$chain\]"
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {[llength [$previous getBTerms]]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out${chain}_buffer]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out${chain}_chain"]
        [$buffer findITerm Y] connect $previous
    }
    $out_term connect $previous
    puts "Scan chain $chain: [llength $order] flops on [lindex {clk clk_axi clk_ref} $chain]"
}
