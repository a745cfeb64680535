# Restart of detailed routing on a routed database with nothing changed
# Design review finding V2: a restart of detailed routing on a routed
# database with nothing changed must report no violation. The session reads
# the routing stage's database, runs the detailed router with the ECO's
# arguments (flow/common/eco_route_args.tcl), reporting the violations of
# every pass, and writes nothing back. ZBP_RESTART_STATUS gets the count of
# violations that the first pass found, once the router has ended.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set status $::env(ZBP_RESTART_STATUS)
file delete $status
source $::env(ZBP_COMMON)/eco_route_args.tcl
zbp_restart_rules_off
set arguments [zbp_eco_route_args]
set index [lsearch -exact $arguments -output_drc]
lset arguments [expr {$index + 1}] [file join $::env(REPORTS_DIR) drt_restart.rpt]
set first [file join $::env(REPORTS_DIR) drt_restart.rpt-1.rpt]
set final [file join $::env(REPORTS_DIR) drt_restart.rpt]
file delete $first $final
detailed_route {*}$arguments -drc_report_iter_step 1
# The router writes a pass's report only when the pass leaves violations,
# and stops after a pass that leaves none, writing the final report empty
# (run r3's partition with the non-default rules taken off). Without the
# first pass's report, the final report must stand and be empty.
if {[file exists $first]} {
  set file [open $first]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
} elseif {[file exists $final]} {
  set file [open $final]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$count > 0} {
    utl::error FLW 960 "no report of the first pass ($first), and the final report holds $count violations"
  }
} else {
  utl::error FLW 960 "the restart wrote neither its first pass's report ($first) nor its final report ($final)"
}
set file [open $status w]
puts $file $count
close $file
utl::info FLW 994 "restart of detailed routing: $count violations in the first pass, report $first"
