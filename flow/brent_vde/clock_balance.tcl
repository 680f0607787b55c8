#----------------------------------------------------------------------
# clock_balance.tcl  Branch delays that balance both levels
#----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::delay_cell BUFx4f_ASAP7_75t_SL
set ::hold_cell  BUFx2_ASAP7_75t_R
set tolerance    8.0
set hold_margin  15.0

source $::env(PROJECT_ROOT)/flow/brent_vde/clock_measure.tcl

# One delay buffer ahead of a branch's first buffer
set ::clock_trunk_delays {}
proc add_delay {branch} {
    set root [[ord::get_db_block] findInst [dict get $::clock_branch_roots $branch]]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$root getLocation] x y
    lappend ::clock_trunk_delays [insert_buffer -buffer_cell $::delay_cell -load_pins [sta::find_pin [$root getName]/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${branch}_delay -net_name ${branch}_delay_net]
}

#----------------------------------------------------------------------
# Branches against the latest one
#----------------------------------------------------------------------
# Delay can only be added, so every branch is brought up to the latest
# of the partition branches and the top taps, one buffer at a time. The
# goal stays fixed, and a branch gets a buffer only while it lies more
# than half a buffer's delay short of it, so that no branch overshoots
# the goal by more than that.
#
# The registers that take the ports' inputs aim later than the rest: the
# setup partition by 24 ps and the east tap, which holds the merges that
# take out0_ready and out1_ready, by 10 ps. Those inputs spend their whole
# budget outside, and missed by 2 to 6 ps with every branch balanced,
# while the outputs of both kept more than 80 ps. With the setup partition
# aiming 12 ps later, the other branches overshot the goal by up to 8 ps
# (half a delay buffer), its clock pin came only 2 ps after theirs, and
# desc_valid missed by 15 ps at SS; hence the 24 ps.
set offset {clock_setup 24.0 clock_top_east 10.0}

estimate_parasitics -placement
set before [branch_arrivals]
set goal   [tcl::mathfunc::max {*}[lmap {branch value} $before {
    expr {$value - ([dict exists $offset $branch] ? [dict get $offset $branch] : 0.0)}
}]]
for {set round 0} {$round < 80} {incr round} {
    set late ""
    set late_gap $tolerance
    dict for {branch value} [branch_arrivals] {
        set aim [expr {$goal + ([dict exists $offset $branch] ? [dict get $offset $branch] : 0.0)}]
        if {$aim - $value > $late_gap} {
            set late $branch
            set late_gap [expr {$aim - $value}]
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
        -buffer_name clock_divider_data -net_name clock_divider_data_net]
    lappend ::clock_trunk_delays $buffer
    lappend data_nets [[[$buffer findITerm Y] getNet] getName]
}
estimate_parasitics -placement
set data_delays 0
while {[llength $data_nets] && [divider_hold $divider_flop] < $hold_margin && $data_delays < 30} {
    foreach net $data_nets {
        lappend ::clock_trunk_delays [insert_buffer -buffer_cell $::hold_cell -net $net \
            -buffer_name clock_divider_data -net_name clock_divider_data_net]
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
dict set before clock_divider $axi_before
dict set after  clock_divider [flop_mean clk_axi]
set delays {}
foreach branch [dict keys $before] {
    dict set delays $branch [llength [lsearch -all -glob \
        [lmap inst $::clock_trunk_delays { $inst getName }] ${branch}_delay*]]
}
file mkdir $::env(LEVEL_BUILD)/reports
write_clock_report $::env(LEVEL_BUILD)/reports/clock_trunk.txt \
    "Clock arrivals after the tree on estimated wires, slow corner, ps" $before $after $delays
puts "clock balance: [llength $::clock_trunk_delays] delay buffers"
