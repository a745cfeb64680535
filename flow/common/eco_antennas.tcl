# One round of antenna repair on the ECO's routed database: the repair
# The round reads 5_2_route.odb and checks it. It writes ZBP_ANTENNA_STATUS:
# "clean" when the check finds nothing; "left" in the fourth round, which
# only checks, where violations remain (sign-off's checks then judge them);
# otherwise "repaired", after it has added diodes and written them to
# 5_2_antennas.odb. flow/common/eco_antenna_route.tcl then routes that
# database in a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_2_route.sdc
set status $::env(ZBP_ANTENNA_STATUS)
file delete $status
set report [file join $::env(REPORTS_DIR) eco_antennas_$::env(ZBP_ANTENNA_ROUND).log]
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
# Stop if a new diode took the id of a live cell
# In trial B of run t2, the ECO's database held live cells' ids in its list
# of free ids, and the diodes took the place of five live cells; the
# database written after them could not be read again.
set block [ord::get_db_block]
array set live {}
foreach inst [$block getInsts] {
  set live([$inst getId]) [$inst getName]
}
repair_antennas
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[info exists live($id)] && $live($id) ne [$inst getName]} {
    utl::error FLW 989 "[$inst getName] took the database id of the live cell $live($id)"
  }
}
check_placement -verbose
global_connect
orfs_write_db [file join $::env(RESULTS_DIR) 5_2_antennas.odb]
orfs_write_sdc [file join $::env(RESULTS_DIR) 5_2_antennas.sdc]
set file [open $status w]
puts $file repaired
close $file
