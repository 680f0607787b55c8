#----------------------------------------------------------------------
# fastroute.tcl  Top routing layers and global route margins
#----------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Over the sensor only M6 runs east-west, and the feed, credit and record
# wires of lanes 1 and 3 take about 140 of its 187 tracks there. With the
# usual 25% margin the global route overflows on M6 over the sensor, so M6
# keeps a 10% margin; it holds few pins in the channels.
set_global_routing_layer_adjustment M6 0.10
