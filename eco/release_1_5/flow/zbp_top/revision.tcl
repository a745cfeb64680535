# Release 1.5: metal-only revision of the routed top
# ZBP_REVISION_STEP "patch" applies the connection list to a copy of release
# 1.4's database and writes it for the equivalence proof. "route" applies it
# again inside an incremental global route, whose guides stay on Metal2 to
# Metal5, routes the touched nets and writes 6_1_fill.odb for the flow's
# final report and GDS steps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source $::env(ZBP_ROOT)/flow/common/eco_connect.tcl
set block [ord::get_db_block]
set step $::env(ZBP_REVISION_STEP)
set eco_top_layer Metal5

# Count the cells, so that the stage fails on any cell added or removed
set cells_before [llength [$block getInsts]]

if {$step eq "patch"} {
  zbp_eco_connect $::env(ZBP_ECO_LIST)
  orfs_write_db [file join $::env(RESULTS_DIR) 6_0_patched.odb]
  write_verilog [file join $::env(RESULTS_DIR) 6_0_patched.v]
  exit
}

# Remember the wires of every net, to list what the route changed
proc zbp_wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set code {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    append code [$wire getOpcode $index] . [$wire getData $index] " "
  }
  return $code
}
array set before {}
foreach net [$block getNets] {
  set before([$net getName]) [zbp_wire_digest $net]
}

# Reconnect inside an incremental global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$eco_top_layer
global_route -start_incremental
set touched [zbp_eco_connect $::env(ZBP_ECO_LIST)]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Repair antennas on the new wires by layer jumps only
# A diode is a new cell, which a metal-only change cannot add.
set violations [check_antennas]
if {$violations} {
  utl::info FLW 1120 "$violations antenna violations after global route: jumpers"
  repair_antennas -jumper_only
}

# Route the touched nets on their new guides
# The detailed router keeps the flow's full layer range: limited to Metal5
# in trial t20, it took the TopMetal1 jumps of three view FIFO clock nets
# for errors and routed those nets again without them.
source $::env(ZBP_COMMON)/eco_route_args.tcl
detailed_route {*}[zbp_eco_route_args]
if {![design_is_routed]} {
  utl::error FLW 1121 "the revision left unrouted nets"
}
set violations [check_antennas]
if {$violations} {
  utl::error FLW 1122 "$violations antenna violations after the revision's route"
}

# Hold the cell count and list the nets whose wires changed
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  utl::error FLW 1123 "the revision changed the cell count from $cells_before to $cells_after"
}
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [zbp_wire_digest $net]} {
    lappend changed $name
  }
}
set file [open [file join $::env(RESULTS_DIR) 6_0_rerouted.txt] w]
puts $file [join [lsort $changed] "\n"]
close $file
utl::info FLW 1124 "[llength $changed] nets with changed wires, listed in 6_0_rerouted.txt"

orfs_write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
orfs_write_sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
