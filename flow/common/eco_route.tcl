# Detailed routing of the ECO's edited database, in a session of its own
# flow/common/eco.tcl writes 5_2_eco_placed.odb with every signal net's
# wires taken off and the global routes of the nets that it changed. This
# session routes every signal net in detail on its global route and writes
# 5_2_route.odb. It reads the edited database whole, as the antenna and tie
# mend rounds do, and can be run again alone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_placed.odb 5_2_eco_placed.sdc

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
