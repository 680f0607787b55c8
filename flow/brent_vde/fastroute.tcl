#----------------------------------------------------------------------
# fastroute.tcl  Top routing layers and global route margins
#----------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# M6 holds few pins in the channels and keeps a 10% margin. Over the
# sensor, where only M6 runs east-west, its share is set before the global
# route (sensor_route.tcl).
set_global_routing_layer_adjustment M6 0.10
