# Routing of the ECO's edited database, in a session of its own
# flow/common/eco.tcl writes 5_2_eco_placed.odb with every signal net's
# wires taken off (see there why the routing is not in its session). This
# session routes every signal net globally and in detail and writes
# 5_2_route.odb.
#
# Routing only the changed nets, the router stopped on the extended wire
# ends of its own pin access to the SRAM and partition pins (DRT-1010, a
# non-orthogonal wire, on 19 nets in the first trial of this ECO), and with
# those nets' wires removed as well it met 330,000 violations in its first
# pass. Every signal net is routed again instead.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_placed.odb 5_2_eco_placed.sdc

# Keep the wires off the layers that carry the power straps, as the global
# routing stage does
source $::env(FASTROUTE_TCL)
foreach layer {TopMetal1 TopMetal2} {
  catch {set_global_routing_layer_adjustment $layer 1.0}
}

# Allow a few overflowing routing cells
# Detailed routing clears such a spot, and the routing check of sign-off
# judges the result. The derivative's top showed one (GRT-0232) in run t2,
# where the global routing stage had removed it in its extra iterations.
global_route -allow_congestion -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco.rpt]
check_placement -verbose

# Route with the flow's arguments
# The diodes that the global routing stage added stay on their nets. The
# antennas left after this routing are repaired a round at a time, the
# repair and the routing each in a session of its own
# (flow/common/eco_antennas.tcl and eco_antenna_route.tcl).
source $::env(ZBP_COMMON)/eco_route_args.tcl
detailed_route {*}[zbp_eco_route_args]
if {![design_is_routed]} {
  utl::error FLW 969 "the ECO left unrouted nets"
}
orfs_write_db [file join $::env(RESULTS_DIR) 5_2_route.odb]
orfs_write_sdc [file join $::env(RESULTS_DIR) 5_2_route.sdc]
