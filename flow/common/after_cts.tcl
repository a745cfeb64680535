# Fanout and timing repair after the clock tree

# Clone a clock buffer for each further group of loads
# The tree builder leaves a subtree's root driving up to 16 leaf buffers
# where the leaves lie close together, which breaks the kit's fanout limit.
# Each copy of the driving buffer takes the loads nearest to it, so the
# tree keeps its depth and the leaves keep their latency.
proc split_clock_net {net limit} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set location [$iterm getAvgXY]
      lappend loads [list [lindex $location 1] [lindex $location 2] $iterm]
    }
  }
  set count [llength $loads]
  if {$count <= $limit} {
    return 0
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 971 "clock net [$net getName] has $count loads and no buffer to clone"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set input [[$inst findITerm A] getNet]
  set groups [expr {($count + $limit - 1) / $limit}]
  set loads [lsort -integer -index 0 $loads]
  set size [expr {($count + $groups - 1) / $groups}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "clock_split_[incr ::clock_splits]"
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $copy_net
    set x 0
    set y 0
    foreach member $members {
      lassign $member member_x member_y iterm
      $iterm disconnect
      $iterm connect $copy_net
      incr x $member_x
      incr y $member_y
    }
    $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $copy setPlacementStatus PLACED
  }
  return [expr {$groups - 1}]
}

# The copies' names carry no hierarchy, so that a hierarchical reader
# matches them in the SPEF.
set ::clock_splits 0
set limit $::env(ZBP_CLOCK_FANOUT)
# A clone adds a load to the net above it, which may have been split
# already or have stood at the limit: in the derivative's top on run r2's
# partition views, clknet_0_u_ring_ctrl/clk_din kept 9 loads after one pass.
# The passes repeat until none clones a buffer.
set copies 0
for {set pass 1} {$pass <= 5} {incr pass} {
  set cloned 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      incr cloned [split_clock_net $net $limit]
    }
  }
  incr copies $cloned
  if {$cloned == 0} break
}
utl::info FLW 972 "$copies clock buffers cloned in $pass passes to keep every clock net within $limit loads"

# Stop if a clock net still breaks the limit
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : 1}}]]
  if {$loads > $limit} {
    utl::error FLW 973 "clock net [$net getName] still has $loads loads"
  }
}
detailed_placement

# Read the constraints again with the tree built
# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built.
set ::clock_tree_built 1
source $::env(ZBP_FLOW_SDC)

# Keep more hold slack at the SRAMs than elsewhere
# Their inputs ask for up to 1.05 ns of hold, which placement and global
# routing estimates miss by up to 0.13 ns once the wires are extracted. The
# repair sees a larger hold uncertainty at their clock pins, which sign-off's
# constraints do not have. Take the clock pins from the SRAMs themselves,
# since all_registers gives only A_CLK, which launches A_DOUT, and the BIST
# inputs that A_BIST_CLK captures kept 0.05 ns (run r10).
set sram_clock_pins {}
foreach master $::env(ZBP_SRAM_MASTERS) {
  set srams [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  lappend sram_clock_pins {*}[get_pins -quiet -of_objects $srams -filter "is_clock"]
}
set_clock_uncertainty -hold $::env(ZBP_SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
utl::info FLW 975 "hold uncertainty of $::env(ZBP_SRAM_HOLD_UNCERTAINTY) ns at [llength $sram_clock_pins] SRAM clock pins"

# Report the tree as built
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner
}
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold on placement parasitics, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the tree and repair cells
global_connect

# Report the repaired tree
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns
