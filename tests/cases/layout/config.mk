#----------------------------------------------------------------------
# config.mk  Flow settings of the broken layout case
#----------------------------------------------------------------------
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
