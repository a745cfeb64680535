# One round of antenna repair on the ECO's routed database: the routing
# The round reads the diodes that flow/common/eco_antennas.tcl added, in
# 5_2_antennas.odb, routes what they changed and writes 5_2_route.odb. It
# writes "routed" to ZBP_ANTENNA_STATUS once the database is written, so
# that the stage sees that the session ran to its end.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_antennas.odb 5_2_antennas.sdc
source $::env(ZBP_COMMON)/eco_route_args.tcl
set status $::env(ZBP_ANTENNA_STATUS)
file delete $status
zbp_restart_rules_off
detailed_route {*}[zbp_eco_route_args]
if {![design_is_routed]} {
  utl::error FLW 984 "the antenna round left unrouted nets"
}
orfs_write_db [file join $::env(RESULTS_DIR) 5_2_route.odb]
orfs_write_sdc [file join $::env(RESULTS_DIR) 5_2_route.sdc]
set file [open $status w]
puts $file routed
close $file
