# Spare tie nets whose extraction parts, mended on the ECO's routed database
# Sign-off's extraction of run t17 left the tie cell's Metal2 branch of one
# spare tie net, spare_065_tie_3, apart from its eight loads at a point where
# the router had started two wire pieces, although routing and LVS found the
# net whole; the parasitics check failed on it, and flat timing refused it.
# Routing the net again, alone or under a wider-spacing rule, gave the same
# shape. This step extracts the routed database as sign-off does, lists the
# nets whose pins lie apart in the extracted network (scripts/spef_parted.py)
# with the gates whose inputs lie off the tie cell's part and, for a spare
# tie net, moves the inputs of each such gate onto the net of the other tie
# cell of the same cluster nearest to that gate, then routes the changed nets
# again. The spares stay tied low and unconnected at their outputs. A parted
# net that is not a spare tie net stops the step.
# The step runs in sessions of two kinds. ZBP_MEND_MODE "check" extracts and
# lists the parted nets of round ZBP_MEND_ROUND, and writes "whole" or
# "parted" to ZBP_MEND_STATUS; a net still parted after the last round
# (ZBP_MEND_ROUNDS) stops it. "mend" moves the loads listed by the same
# round's check and routes, in a session without extraction: with the
# extraction in the same session, the detailed router stopped on
# non-orthogonal pin access ends of unchanged nets (DRT-1010).
# Run t22's mend moved the gate nearest to another tie, which was not a gate
# off the tie's part, and the net stayed parted; the list now names them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_2_route.sdc
set status $::env(ZBP_MEND_STATUS)
file delete $status
set round $::env(ZBP_MEND_ROUND)
set rounds $::env(ZBP_MEND_ROUNDS)
set list [file join $::env(RESULTS_DIR) 5_2_eco_mend_$round.txt]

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
  if {$exit_code == 1 && $round > $rounds} {
    utl::error FLW 822 "nets still parted after $rounds mends, in $out"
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
foreach line $parted {
  set name [lindex $line 0]
  set apart [lrange $line 1 end]
  if {![regexp {^(spare_\d+)_tie_\d+$} $name -> cluster]} {
    utl::error FLW 823 "parted net $name is not a spare tie net"
  }
  if {![llength $apart]} {
    utl::error FLW 827 "parted net $name lists no gate off its tie"
  }
  set net [$block findNet $name]
  # The other tie cells of the cluster
  set ties {}
  foreach other [$block getNets] {
    set other_name [$other getName]
    if {$other_name eq $name || ![string match ${cluster}_tie_* $other_name]} continue
    foreach iterm [$other getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend ties [list $other {*}[[$iterm getInst] getLocation]]
      }
    }
  }
  if {![llength $ties]} {
    utl::error FLW 824 "no other tie net in cluster $cluster for $name"
  }
  foreach inst_name $apart {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 828 "gate $inst_name of parted net $name is not in the design"
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $name} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      utl::error FLW 829 "gate $inst_name has no input on parted net $name"
    }
    lassign [$inst getLocation] x y
    set best {}
    foreach tie $ties {
      lassign $tie other tx ty
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other]
      }
    }
    lassign $best distance other
    zbp_mend_touch [list $inst $net $other] 0
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $other
    }
    zbp_mend_touch [list $inst $net $other] 1
    utl::info FLW 825 [format "%s parted: %d inputs of %s moved to %s, whose tie stands %.2f um away" \
      $name [llength $loads] $inst_name [$other getName] [expr {$distance / double([$block getDefUnits])}]]
    lappend rerouted $net $other
  }
  # A tie net left without loads is removed, and its tie cell stays open
  # In run t22's second round every load of spare_025_tie_3 lay off the tie's
  # part, and the detailed router stopped on the tie's pin alone (DRT-0222).
  set left 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr left
    }
  }
  if {!$left} {
    set tie_names {}
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      lappend tie_names [[$iterm getInst] getName]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      [$iterm getInst] setDoNotTouch 1
    }
    odb::dbNet_destroy $net
    set rerouted [lsearch -all -inline -not -exact $rerouted $net]
    utl::info FLW 830 "$name has no load left and is removed; tie cell [join $tie_names] stays open"
  }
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
