# Spare tie nets whose extraction parts, mended on the ECO's routed database
# Sign-off's extraction of run t17 left the tie cell's Metal2 branch of one
# spare tie net, spare_065_tie_3, apart from its eight loads at a point where
# the router had started two wire pieces, although routing and LVS found the
# net whole; the parasitics check failed on it, and flat timing refused it.
# Routing the net again, alone or under a wider-spacing rule, gave the same
# shape. This step extracts the routed database as sign-off does, lists the
# nets whose pins lie apart in the extracted network (scripts/spef_parted.py)
# and, for a spare tie net, moves the inputs of the load gate nearest to
# another tie cell of the same cluster onto that tie's net, then routes both
# nets again. The spares stay tied low and unconnected at their outputs. A
# parted net that is not a spare tie net stops the step.
# The step runs in three sessions. ZBP_MEND_MODE "check" extracts and lists
# the parted nets, and writes "whole" or "parted" to ZBP_MEND_STATUS; with
# ZBP_MEND_ROUND 2, after the mend, a parted net stops it. "mend" moves the
# loads and routes, in a session without extraction: with the extraction in
# the same session, the detailed router stopped on non-orthogonal pin access
# ends of unchanged nets (DRT-1010).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_2_route.sdc
set status $::env(ZBP_MEND_STATUS)
file delete $status
set round $::env(ZBP_MEND_ROUND)
set list [file join $::env(RESULTS_DIR) 5_2_eco_mend_1.txt]

if {$::env(ZBP_MEND_MODE) eq "check"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef [file join $::env(RESULTS_DIR) 5_2_eco_mend_$round.spef]
  set out [file join $::env(RESULTS_DIR) 5_2_eco_mend_$round.txt]
  write_spef $spef
  set code [catch {exec python3 $::env(ZBP_ROOT)/scripts/spef_parted.py $spef --out $out} output options]
  puts $output
  if {$code && [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
    utl::error FLW 820 "spef_parted.py did not run: $output"
  }
  set exit_code [expr {$code ? [lindex [dict get $options -errorcode] 2] : 0}]
  if {$exit_code > 1} {
    utl::error FLW 821 "spef_parted.py could not judge the extraction"
  }
  if {$exit_code == 1 && $round > 1} {
    utl::error FLW 822 "nets still parted after the mend, in $out"
  }
  set file [open $status w]
  puts $file [expr {$exit_code ? "parted" : "whole"}]
  close $file
  exit
}

set file [open $list]
set parted [split [string trim [read $file]] "\n"]
close $file

set block [ord::get_db_block]
proc zbp_mend_touch {objects value} {
  foreach object $objects {
    $object setDoNotTouch $value
  }
}
set rerouted {}
foreach name $parted {
  if {![regexp {^(spare_\d+)_tie_\d+$} $name -> cluster]} {
    utl::error FLW 823 "parted net $name is not a spare tie net"
  }
  set net [$block findNet $name]
  array unset loads
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads([[$iterm getInst] getName]) $iterm
    }
  }
  # The load gate nearest to another tie cell of the cluster
  set best {}
  foreach other [$block getNets] {
    set other_name [$other getName]
    if {$other_name eq $name || ![string match ${cluster}_tie_* $other_name]} continue
    foreach iterm [$other getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      lassign [[$iterm getInst] getLocation] tx ty
      foreach inst_name [array names loads] {
        lassign [[$block findInst $inst_name] getLocation] x y
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $inst_name $other]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 824 "no other tie net in cluster $cluster for $name"
  }
  lassign $best distance inst_name other
  set inst [$block findInst $inst_name]
  zbp_mend_touch [list $inst $net $other] 0
  foreach iterm $loads($inst_name) {
    $iterm disconnect
    $iterm connect $other
  }
  zbp_mend_touch [list $inst $net $other] 1
  utl::info FLW 825 [format "%s parted: %d inputs of %s moved to %s, whose tie stands %.2f um away" \
    $name [llength $loads($inst_name)] $inst_name [$other getName] [expr {$distance / double([$block getDefUnits])}]]
  lappend rerouted $net $other
}

# Route the changed nets again, on their old guides
# An incremental global route here made the detailed router stop on
# non-orthogonal pin access ends of unchanged nets (DRT-1010), as in the
# ECO's first trial (flow/common/eco.tcl); the router extends the guides of
# a net whose pins they miss.
foreach net [lsort -unique $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(ZBP_COMMON)/eco_route_args.tcl
zbp_restart_rules_off
detailed_route {*}[zbp_eco_route_args]
if {![design_is_routed]} {
  utl::error FLW 826 "the tie mend left unrouted nets"
}
orfs_write_db [file join $::env(RESULTS_DIR) 5_2_route.odb]
orfs_write_sdc [file join $::env(RESULTS_DIR) 5_2_route.sdc]
set file [open $status w]
puts $file mended
close $file
