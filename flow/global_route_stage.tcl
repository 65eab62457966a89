source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# global route
# The stock stage ends with an incremental route after power recovery, which fails on any overflow even when the
# first route was allowed to keep it. This stage routes with the overflow allowed, repairs on the global route's
# parasitics, reroutes the nets that the repair touched, and writes the guides. There is no power recovery.
source flow/global_route.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -global_routing
puts "timing before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on the global route's parasitics; legalizing may move a cell as far as after the tree
proc reroute_after {what} {
  global_route -start_incremental
  detailed_placement -max_displacement {600 300}
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$what.rpt
  estimate_parasitics -global_routing
}
repair_design_helper
reroute_after repair_design
repair_timing_helper
reroute_after repair_timing
check_placement -verbose

puts "timing after repair"
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
