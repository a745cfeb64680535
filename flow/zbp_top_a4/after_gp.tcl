# Derivative top after global placement: the shared hook, then mend any
# chain that ends on a flop whose data crosses to another clock
#
# The stitching (flow/common/scan_stitch.tcl) keeps synchronizer first
# stages and flops without reset off a chain's end, but not a flop whose
# output reaches a synchronizer on another clock. Its output then also
# drives scan_out, and sign-off's crossings check fails the synchronizer's
# source for reaching a port: in this top's first build with the macro
# diodes, chain 9 ended on u_cfg/active_enable[1], whose bits the TAP's
# status synchronizer takes on tck. Each chain whose last flop is such a
# source takes the nearest flop before it that is none, is no first stage
# and is reset, from the same clock tree, and the two trade places: the
# source moves one step up the chain, where it drives only the next flop's
# scan input.

source $::env(ZBP_TOP)/after_gp.tcl

# Return the clock roots of the flops in the fan-out of an output pin
# The search passes at most 64 plain logic cells and stops at flops, ports,
# clock gates, latches and macros, as scan_fanin_roots does.
proc scan_fanout_roots {iterm} {
  set roots {}
  set pending [list [$iterm getNet]]
  set visited 0
  while {[llength $pending] && $visited < 64} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$inst findITerm SCD] ne "NULL"} {
        if {[[$load getMTerm] getName] ne "SCD"} {
          lappend roots [lindex [scan_clock_root [[$inst findITerm CLK] getNet]] 0]
        }
        continue
      }
      if {[$master getType] ne "CORE" || [$inst findITerm GATE] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} continue
      incr visited
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $roots]
}

# Is a scan flop the source of a crossing: does its output reach a flop on
# another clock root?
proc scan_crossing_source {inst} {
  set root [lindex [scan_clock_root [[$inst findITerm CLK] getNet]] 0]
  return [expr {[lsearch -exact -not [scan_fanout_roots [$inst findITerm Q]] $root] >= 0}]
}

# Is a scan flop fit to end a chain: no crossing source, no synchronizer
# first stage and reset
proc scan_fit_end {inst} {
  if {[scan_crossing_source $inst]} {
    return 0
  }
  set data_source [scan_net_source [[$inst findITerm D] getNet]]
  if {$data_source ne "" && [$data_source getObjectType] == $odb::dbITermObj &&
      [[$data_source getMTerm] getName] eq "L_HI"} {
    return 0
  }
  set root [lindex [scan_clock_root [[$inst findITerm CLK] getNet]] 0]
  if {[lsearch -exact -not [scan_fanin_roots [$inst findITerm D]] $root] >= 0} {
    return 0
  }
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin ne "NULL"} {
    set reset_source [scan_net_source [$reset_pin getNet]]
    if {$reset_source eq "" || ([$reset_source getObjectType] == $odb::dbITermObj &&
        [[$reset_source getMTerm] getName] eq "L_HI")} {
      return 0
    }
  }
  return 1
}

# The scan flop that drives a net, or "" for a latch, port or other cell
proc scan_flop_on {net} {
  set driver [scan_net_driver $net]
  if {$driver eq "" || [$driver getObjectType] != $odb::dbITermObj} {
    return ""
  }
  set inst [$driver getInst]
  if {[$inst findITerm SCD] eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
    return ""
  }
  return $inst
}

# The buffer input on the net of a chain's last flop, on the way from the
# flop to its scan_out port through buffers
proc scan_out_tap {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver [scan_net_driver $net]
    if {$driver eq "" || [$driver getObjectType] != $odb::dbITermObj} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return ""
    }
    set tap [$inst findITerm A]
    set net [$tap getNet]
    if {[scan_flop_on $net] ne ""} {
      return $tap
    }
  }
}

set block [ord::get_db_block]
set mended 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
  # A chain that ends in a partition ends on the partition's own chain
  set tap [scan_out_tap $bterm]
  if {$tap eq ""} continue
  set last [scan_flop_on [$tap getNet]]
  if {![scan_crossing_source $last]} continue

  # Walk up the chain within the last flop's clock tree to a flop fit to end it
  set root [lindex [scan_clock_root [[$last findITerm CLK] getNet]] 0]
  set walk [list $last]
  set found ""
  for {set step 0} {$step < 32} {incr step} {
    set previous [scan_flop_on [[[lindex $walk end] findITerm SCD] getNet]]
    if {$previous eq "" || [lindex [scan_clock_root [[$previous findITerm CLK] getNet]] 0] ne $root} break
    lappend walk $previous
    if {[scan_fit_end $previous]} {
      set found $previous
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 994 "chain $index ends on the crossing source [$last getName], and no flop up to 32 steps before it in its tree can end the chain"
  }

  # Trade places: ... A -> found -> B ... -> last -> out becomes
  # ... A -> last -> B ... -> found -> out (next to each other: A -> last -> found -> out)
  set found_q [[$found findITerm Q] getNet]
  set last_q [[$last findITerm Q] getNet]
  set found_in [[$found findITerm SCD] getNet]
  if {[llength $walk] == 2} {
    # Neighbours: A -> found -> last -> out becomes A -> last -> found -> out
    [$last findITerm SCD] disconnect
    [$found findITerm SCD] disconnect
    $tap disconnect
    [$last findITerm SCD] connect $found_in
    [$found findITerm SCD] connect $last_q
    $tap connect $found_q
  } else {
    # A -> found -> B ... -> last -> out becomes A -> last -> B ... -> found -> out
    set after_found [lindex $walk end-1]
    set last_in [[$last findITerm SCD] getNet]
    [$last findITerm SCD] disconnect
    [$found findITerm SCD] disconnect
    [$after_found findITerm SCD] disconnect
    $tap disconnect
    [$last findITerm SCD] connect $found_in
    [$after_found findITerm SCD] connect $last_q
    [$found findITerm SCD] connect $last_in
    $tap connect $found_q
  }
  utl::info FLW 995 "chain $index: [$last getName] ($root) crosses to another clock and traded places with [$found getName], [expr {[llength $walk] - 1}] steps before it"
  incr mended
}
utl::info FLW 996 "$mended chains mended at their ends"
