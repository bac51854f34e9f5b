# Top repair on the global routes

# Repair slew, capacitance and fanout only when a net breaks its limit. The
# step's own design repair also buffers every net into or over the tiles for
# sharper edges against crosstalk, which no limit of the specification asks
# for: on the layout of the first sign-off it added 10,246 buffers where no
# net broke a limit.
estimate_parasitics -global_routing
set broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "grt: $broken slew, capacitance and fanout violations on the global routes"
if {$broken > 0} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
  estimate_parasitics -global_routing
}

# Repair setup and hold at both corners on the global routes
repair_timing_helper {*}[env_var_or_empty HOLD_REPAIR_ARGS]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
