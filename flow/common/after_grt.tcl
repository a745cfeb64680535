# Antenna repair and layers after global routing

# Buffer long wires and repair capacitance again with more margin
# Extraction counts the coupling between parallel wires and to the straps,
# which the global routes' estimate leaves out: a 2.7 mm row broadcast at the
# top read 290 fF here and 810 fF at sign-off, and a partition net across an
# SRAM strip 240 fF and 402 fF (runs t2 and r6). The hold repair before this
# hook also loads nets that the first repair had left just in range.
estimate_parasitics -global_routing
file delete -force $::global_route_congestion_report
global_route -start_incremental
repair_design -max_wire_length $::env(ZBP_MAX_WIRE_LENGTH) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(ZBP_GRT_CAP_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion

# Repair hold again on the buffered wires
# The buffers above speed up paths that the hold repair had just padded, and
# no later step repairs hold. They took 0.16 ns from an SRAM data input.
estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Route every net again where the incremental routes overflow
# The incremental router reroutes only the nets that the repairs touched. In
# one partition run a buffered slice net had to cross an SRAM strip where
# Metal5 was full, and took two Metal4 hops over the SRAM, which has no
# Metal4 capacity. A full route frees the other nets' tracks as well, and
# stops the stage if it still overflows.
# The router writes its congestion report only when overflow is left.
if {[file exists $::global_route_congestion_report]} {
  utl::warn FLW 975 "the incremental global routes overflow; routing every net again"
  file rename -force $::global_route_congestion_report [file join $::env(REPORTS_DIR) congestion_incremental.rpt]
  global_route -congestion_iterations 100 -congestion_report_file $::global_route_congestion_report
}

# Diodes that the antenna check cannot ask for (flow/common/macro_diodes.tcl)
# They follow the repairs above, which split nets with buffers, and come
# before the repair below, which then counts them.
source $::env(ZBP_COMMON)/macro_diodes.tcl
global_route -start_incremental
if {[zbp_macro_diodes grt_diode_] > 0} {
  detailed_placement
}
global_route -end_incremental -allow_congestion

# Add diodes where a net breaks the ratio by a margin
# The margin of 30% covers the detours that detailed routing adds to the
# guides, which would otherwise break the rule again after this repair.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Connect the diodes' supplies
global_connect
check_antennas -report_file [file join $::env(REPORTS_DIR) 5_1_grt_antennas.rpt]

# Store the signal layers of the settings for detailed routing
# Stop if a guide lies above them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high {}
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
if {[llength $high]} {
  utl::error FLW 974 "[llength $high] nets have guides above $::env(MAX_ROUTING_LAYER), such as [lrange $high 0 4]"
}
