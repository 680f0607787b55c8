#----------------------------------------------------------------------
# clock_post.tcl  Branch balance, then the common timing repair
#----------------------------------------------------------------------

# The spare flops are held from here on, once the tree has reached their
# clock pins, so that no repair resizes or removes them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

source $::env(PROJECT_ROOT)/flow/brent_vde/clock_balance.tcl
source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
