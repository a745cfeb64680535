# One round of antenna repair on the ECO's routed database
# The round reads 5_2_route.odb, repairs what check_antennas finds, routes
# the changed nets and writes the database back. It writes
# ZBP_ANTENNA_STATUS: "clean" when the check finds nothing, "repaired"
# after a repair, so that the stage sees that the session ran. The fourth
# round only checks, and writes "left" where violations remain; sign-off's
# checks then judge them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_2_route.sdc
source $::env(ZBP_COMMON)/eco_route_args.tcl
set status $::env(ZBP_ANTENNA_STATUS)
file delete $status
set report [file join $::env(REPORTS_DIR) eco_antennas.log]
if {![check_antennas -report_file $report]} {
  set file [open $status w]
  puts $file clean
  close $file
  exit
}
if {$::env(ZBP_ANTENNA_ROUND) > 3} {
  utl::warn FLW 983 "antenna violations left after three rounds, in $report"
  set file [open $status w]
  puts $file left
  close $file
  exit
}
repair_antennas
detailed_route {*}[zbp_eco_route_args]
if {![design_is_routed]} {
  utl::error FLW 984 "the antenna round left unrouted nets"
}
orfs_write_db [file join $::env(RESULTS_DIR) 5_2_route.odb]
orfs_write_sdc [file join $::env(RESULTS_DIR) 5_2_route.sdc]
set file [open $status w]
puts $file repaired
close $file
