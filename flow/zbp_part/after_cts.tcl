# Partition clock balance after the tree

source $::env(ZBP_COMMON)/balance.tcl

# Balance the gated groups on placement parasitics
# The tree builder left the 40 gated groups of run r7 within 0.25 ns of
# each other on placement parasitics and 0.42 ns once extracted, against
# the partition's share of 0.30 ns of the flat skew.
detailed_placement
utl::info FLW 955 "[zbp_hold_clock_cells] tree cells held in place"
zbp_balance core_clk $::env(ZBP_GROUP_SPREAD)
detailed_placement
utl::info FLW 956 "[zbp_hold_clock_cells] delay cells held in place"

# Fanout, constraints and timing repair
source $::env(ZBP_COMMON)/after_cts.tcl
