# Spare cell groups after the power grid

source $::env(FLOW_COMMON)/spares.tcl
spare::place_all $::env(SPARE_COLUMNS) $::env(SPARE_ROWS) $::env(SPARE_MAX_DISTANCE_UM) \
  $::env(SPARE_CLOCK_PORT)
global_connect
