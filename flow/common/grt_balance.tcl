# Clock balance and timing repair on the global routes

# Balance the clocks again on the routes' parasitics
# The balance after the tree reads placement parasitics, which in run r7
# placed the partition's gated groups up to 0.2 ns apart from where
# extraction put them, against 0.13 ns on the global routes. Only delay is
# added, up to the latest group as routed.
# Legalize first, as insert_buffer places each buffer with the detailed
# placer, which crashed (signal 8 in pointOffMacro) before it had run.
set ::zbp_parasitics global_routing
detailed_placement
global_route -start_incremental
zbp_balance_level
zbp_relax_chain_rules
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_clock_balance.rpt]
utl::info FLW 999 "[zbp_hold_clock_cells] clock cells held in place after the balance on global routes"

# Repair as the flow would have done after global routing
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair_design.rpt]
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair_timing.rpt]
report_worst_slack -max
report_worst_slack -min
