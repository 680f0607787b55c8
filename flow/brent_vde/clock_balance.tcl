#----------------------------------------------------------------------
# clock_balance.tcl  Branch delays that balance both levels
#----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::delay_cell BUFx4f_ASAP7_75t_SL
set tolerance    8.0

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
