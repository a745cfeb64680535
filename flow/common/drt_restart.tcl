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
set arguments [zbp_eco_route_args]
set index [lsearch -exact $arguments -output_drc]
lset arguments [expr {$index + 1}] [file join $::env(REPORTS_DIR) drt_restart.rpt]
detailed_route {*}$arguments -drc_report_iter_step 1
set first [file join $::env(REPORTS_DIR) drt_restart.rpt-1.rpt]
if {![file exists $first]} {
  utl::error FLW 960 "the restart wrote no report of its first pass ($first)"
}
set file [open $first]
set count [regexp -all -line {^violation type:} [read $file]]
close $file
set file [open $status w]
puts $file $count
close $file
utl::info FLW 961 "restart of detailed routing: $count violations in the first pass, report $first"
