# Clock balance and timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires
# Each via takes its resistance from the technology LEF, as in sign-off, and
# the corners take 12% more and 12% less capacitance than nominal.
set file [open $::env(TECH_LEF)]
set cut 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^LAYER (\w+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT ;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE ([\d.]+) ;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal [file join $::env(RESULTS_DIR) 5_2_eco.spef]
write_spef $nominal
set file [open $nominal]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef [file join $::env(RESULTS_DIR) 5_2_eco_$corner.spef]
  set file [open $spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $file
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# Hold every cell where it stands
# Only the cells that the balance and the repair add or resize are
# legalized, next to the routed ones. The list keeps names, not handles:
# the repair and the decap gap destroy cells, and setting the placement
# status through the handle of a destroyed cell wrote into the database's
# list of free ids. In the derivative's top (run t3's first ECO, and trial B
# of run t2) that list then held the ids of five live cells (u_cfg/_325_
# twice, u_cfg/_319_, u_rebin/_14645_, DECAP_40056), and the next cells
# created took their places: the antenna round's diodes in trial B, whose
# database could not be read again, and the fill cells after it.
set held {}
array set before {}
foreach inst [[ord::get_db_block] getInsts] {
  set before([$inst getName]) 1
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    lappend held [list [$inst getName] $status [[$inst getMaster] getName]]
    $inst setPlacementStatus LOCKED
  }
}

# Keep new wires off the layers that carry the power straps, as the global
# routing stage does, and route globally from here on only what changes
# Run t3's first ECO routed every net globally again in the routing
# session: the global routes of unchanged nets moved, four routing cells
# overflowed by the view FIFO and the rebinner, and sign-off then read setup
# -1.770 ns on u_rebin/delta0_5[16] and clock pin slews of 282 ps in the view
# FIFO, where this session's repair had left +0.56 ns. The unchanged nets
# keep their guides this way.
source $::env(FASTROUTE_TCL)
foreach layer {TopMetal1 TopMetal2} {
  catch {set_global_routing_layer_adjustment $layer 1.0}
}
global_route -start_incremental

# Balance the clocks once on the extracted wires
# The chains' new nets have no parasitics, so the balance takes one round
# and counts ZBP_DELAY_STEP a buffer, which the legalized chains exceed.
set ::zbp_parasitics spef
set ::zbp_rounds 1
zbp_balance_level

# Repair setup and hold on the extracted wires
# A level may first add constraints that only this repair reads.
if {[info procs zbp_eco_constraints] ne ""} {
  zbp_eco_constraints
}
repair_timing_helper

# Mend the hold endpoints that the repair leaves under its margin
# In trial run t15 the repair found 89 hold endpoints, kept one buffer and
# stopped at -0.149 ns against its margin on u_ring_march3/compare_word[62]
# SCE (RSZ-0064): it takes back any buffer that does not raise the worst
# slack. A delay cell ahead of each endpoint pin that is still under the
# margin mends it, where the pin has setup slack for the cell at the slow
# corner; a pin without that slack is reported and left to sign-off.
proc zbp_hold_mend {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set room $::env(ZBP_MEND_SETUP_ROOM)
  set cell $::env(ZBP_MEND_CELL)
  set added 0
  set skipped {}
  for {set round 1} {$round <= 3} {incr round} {
    # Read the path ends before any other timing query, which frees them
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      lappend ends [list [get_property $path endpoint] [get_property $path slack]]
    }
    set pins {}
    foreach end $ends {
      lassign $end pin hold
      set name [get_full_name $pin]
      if {[get_property $pin is_port] || $name in $skipped} continue
      set setup [get_property $pin slack_max]
      if {$setup < $room} {
        utl::warn FLW 985 [format "%s: hold %.3f ns, setup %.3f ns under %.2f ns: left" $name $hold $setup $room]
        lappend skipped $name
        continue
      }
      lappend pins [list $pin $name $hold]
    }
    if {![llength $pins]} break
    foreach entry $pins {
      lassign $entry pin name hold
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      set buffer "hold_mend_$added"
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [zbp_um $x] [zbp_um $y]] -buffer_name $buffer -net_name "${buffer}_net"
      incr added
    }
    utl::info FLW 986 "hold mend round $round: [llength $pins] endpoints under [format %.2f $margin] ns, first [lindex $pins 0 1] at [format %.3f [lindex $pins 0 2]] ns"
  }
  utl::info FLW 987 "$added hold mend cells, [llength $skipped] endpoints left without setup room"
  report_worst_slack -min
  report_worst_slack -max
}
zbp_hold_mend

# Diodes on the nets that the repairs and the mend split
# A buffer ahead of a partition or SRAM input leaves the diode that the
# routing stage put beside the pin on the buffer's input net
# (flow/common/macro_diodes.tcl). The new diodes are legalized below with
# the other new cells.
source $::env(ZBP_COMMON)/macro_diodes.tcl
zbp_macro_diodes eco_diode_

# Legalize the new and the resized cells
# A resized cell may overlap its neighbours. The legalization takes no
# padding, so that these cells can use the sites that the placement's
# padding left free between the held ones.
proc zbp_held_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [expr {$inst eq "NULL" ? "" : $inst}]
}
foreach entry $held {
  lassign $entry name status master
  set inst [zbp_held_inst $name]
  if {$inst ne "" && [[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
  }
}
array set spot {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    set spot([$inst getName]) [$inst getLocation]
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# Report how far the legalization moved the new and resized cells
# A cell moved far from where the repair timed it carries its old delay
# into the database unseen, so the moves are listed and timed below.
set moves {}
foreach name [array names spot] {
  set inst [zbp_held_inst $name]
  if {$inst eq ""} continue
  lassign $spot($name) x0 y0
  lassign [$inst getLocation] x1 y1
  lappend moves [list [expr {([zbp_um [expr {abs($x1 - $x0)}]] + [zbp_um [expr {abs($y1 - $y0)}]])}] $name]
}
set moves [lsort -real -decreasing -index 0 $moves]
set far 0
foreach move $moves {
  if {[lindex $move 0] > 20.0} {
    incr far
  }
}
utl::info FLW 970 [format "legalization moved %d cells, %d of them over 20 um, the farthest %s" \
  [llength $moves] $far [join [lrange $moves 0 4] ", "]]

# Keep the decap apart from the new and moved cells
source $::env(ZBP_COMMON)/decap_gap.tcl
zbp_decap_gap
global_connect

# Take the wires off every signal net, which the routing session routes
# again in detail on its global route
# Routing only the changed nets, the router stopped on the extended wire
# ends of its own pin access to the SRAM and partition pins (DRT-1010, a
# non-orthogonal wire, on 19 nets in the first trial of this ECO), and with
# those nets' wires removed as well it met 330,000 violations in its first
# pass.
foreach entry $held {
  lassign $entry name status
  set inst [zbp_held_inst $name]
  if {$inst ne ""} {
    $inst setPlacementStatus $status
  }
}
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![info exists before([$inst getName])]} {
    incr added
  }
}
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
utl::info FLW 968 "$added cells added; $rerouted signal nets to route again"

# Global routes of the changed nets
# Allow a few overflowing routing cells: detailed routing clears such a spot,
# and the routing check of sign-off judges the result. The derivative's top
# showed one (GRT-0232) in run t2, where the global routing stage had
# removed it in its extra iterations.
global_route -end_incremental -allow_congestion -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco.rpt]
check_placement -verbose

# Time the legalized database
# Every net is first estimated from its global route, and the extracted
# wires then replace the estimates of the nets that they cover, so only the
# new nets are timed on estimates.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  if {[catch {read_spef -corner $corner [file join $::env(RESULTS_DIR) 5_2_eco_$corner.spef]} message]} {
    utl::warn FLW 937 "the legalized database is timed on global routes alone at the $corner corner: $message"
  }
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Write the edited database; flow/common/eco_route.tcl routes it
# The routing runs in a session of its own, which reads the edited database
# whole, as the antenna and tie mend rounds do, and can be run again alone.
orfs_write_db [file join $::env(RESULTS_DIR) 5_2_eco_placed.odb]
orfs_write_sdc [file join $::env(RESULTS_DIR) 5_2_eco_placed.sdc]
