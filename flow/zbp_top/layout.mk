# zbp_top layout settings

# Floorplan
# The 2:1 die follows from the row of the ring and the partitions (die.tcl).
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
# Global routing of the first placement used 7% of the resources with no
# overflow, while the placer's own estimate counted the tiles over the
# partitions as full and looped for ten minutes, so it is left out here.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ZBP_TOP)/strap_blockages.tcl
export POST_GLOBAL_PLACE_TCL = $(ZBP_TOP)/after_gp.tcl
export POST_DETAIL_PLACE_TCL = $(ZBP_TOP)/after_place.tcl

# Room for the repairs
# At a density of 0.60 without padding, run t22's ECO legalization moved 117
# added or resized cells over 20 um, the view FIFO's crossing delays up to
# 214 um, as run t4 of the derivative did before its top took the room below
# (zbp_top_a4, run t5: no move over 110.5 um, +0.94 ns after legalization).
# One site is kept free on either side of each cell through the tree and the
# global route, and the ECO legalizes its cells without that padding.
export PLACE_DENSITY = 0.45
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Scan chains
# The stitch counts a hop to a flop under another clock gate 100 um longer,
# so that each chain runs through one gate's flops before the next. Of the
# 251 scan data pins under the ECO's hold margin in run t12, 244 took their
# bit from a flop under another gate and 3 from one under the same gate.
# From run t12's placement this setting needed 1,028 hold buffers from the
# tree to the ECO in place of 2,120, for 3.4% more routed wire.
export ZBP_SCAN_BRANCH_DISTANCE = 100
