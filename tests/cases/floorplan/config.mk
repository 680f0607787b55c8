#----------------------------------------------------------------------
# config.mk  Flow settings of the broken floorplan case
#----------------------------------------------------------------------
export MAX_ROUTING_LAYER = M8
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
