# zbp_top_a4 layout settings

# Floorplan
# The die follows from the row of the ring and the wider partitions, at 2:1
# (flow/zbp_top/die.tcl), and the south band takes the rest of the height.
# The 60 um margin holds the 50 um core ring and the pins' wires.
export ZBP_CORE_MARGIN = 60
export ZBP_COLUMN_GAP = 20
export ZBP_RING_GAP = 40
export ZBP_PART_GAP = 40
export ZBP_RING_CHANNEL = 300
export ZBP_MACRO_HALO = 20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export PRE_FLOORPLAN_TCL = $(ZBP_TOP)/die.tcl
export POST_FLOORPLAN_TCL = $(ZBP_TOP)/floorplan.tcl
export IO_CONSTRAINTS = $(ZBP_TOP)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ZBP_TOP)/macros.tcl
export TAPCELL_TCL = $(ZBP_TOP)/rows.tcl
export PDN_TCL = $(ZBP_TOP)/pdn.tcl
export POST_PDN_TCL = $(ZBP_TOP)/taps.tcl

# Placement
# The placer's routability loop counts the tiles over the partitions as full,
# so it stays off as in zbp_top, and the placed global route judges the
# congestion instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ZBP_TOP)/strap_blockages.tcl
# The shared hook, then the mend of chain ends that cross to another clock
# (flow/zbp_top_a4/after_gp.tcl)
export POST_GLOBAL_PLACE_TCL = $(ZBP_TOP_A4)/after_gp.tcl
export POST_DETAIL_PLACE_TCL = $(ZBP_TOP)/after_place.tcl

# Room for the repairs
# In run t4 the rows by the ring and the rebinner were over 90% full once
# routed, and the ECO's legalization moved resized cells up to 156 um. At a
# density of 0.45 the fullest 200 um square there holds 58.6% of its rows
# at placement, against 69.1% at 0.60 (probe placements of one netlist,
# scripts/row_fill.tcl). One site is kept free on either side of each cell
# through the tree and the global route, and the ECO legalizes its cells
# without that padding.
export PLACE_DENSITY = 0.45
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Scan chains
# Each chain runs through one clock gate's flops before the next, as in
# zbp_top, which keeps the hold buffers on scan data pins few.
export ZBP_SCAN_BRANCH_DISTANCE = 100
