# After global placement: free the capture registers, then stitch the chains

# flow/zbp_top/capture_place.tcl held the ring SRAMs' capture registers FIRM
# in front of their outputs through global placement. Detailed placement may
# now legalize them among the other cells.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} continue
  if {![string match {u_rebin/g_capture*} [$inst getName]]} continue
  $inst setPlacementStatus PLACED
  incr freed
}
if {$freed != 256} {
  utl::error FLW 810 "$freed capture registers freed, expected 256"
}
source $::env(ZBP_COMMON)/scan_stitch.tcl
