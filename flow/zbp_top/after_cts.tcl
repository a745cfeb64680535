# Top clock tree repair and balance

source $::env(ZBP_TOP)/clock_sinks.tcl

set block [ord::get_db_block]
set units [$block getDefUnits]

# Merge the tree builder's clones of root muxes and clock gates
# The tree builder clones a mux or gate whose sinks lie far apart
# (clone_N_NAME on clonenet_N_NET). The tree walk below and the scan-test
# balance read each root mux by its own name, and in run t10's first trial
# a clone of the view mux left its registers 5 ns late. The clone's tree
# goes back onto the original's output, whose long wire is buffered below.
set merged 0
foreach inst [$block getInsts] {
  if {![regexp {^clone_\d+_(.*)$} [$inst getName] -> name]} continue
  if {[[$inst getMaster] getName] ni {sg13g2_mux2_1 sg13g2_slgcp_1}} continue
  set original [$block findInst $name]
  if {$original eq "NULL"} {
    utl::error FLW 987 "clock cell clone [$inst getName] has no original $name"
  }
  set from [[zbp_output $inst] getNet]
  set to [[zbp_output $original] getNet]
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $from
  incr merged
}
utl::info FLW 988 "$merged clones of root muxes and clock gates merged into their originals"

# Put every tree buffer at the centre of its loads, leaves first
# The tree builder left 1,760 of 2,585 buffers more than 150 um from the
# centre of their loads, with leaf wires of up to 900 um, which gave 644 ps
# of clock slew at the view FIFO and a spread of 1.5 ns between groups that
# its own estimate called balanced (run t2).
proc zbp_tree_depth {inst} {
  if {[info exists ::zbp_depth([$inst getName])]} {
    return $::zbp_depth([$inst getName])
  }
  set depth 0
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL"} {
    set driver [zbp_driver $net]
    if {$driver ne "" && [info exists ::zbp_tree_buffer([[$driver getInst] getName])]} {
      set depth [expr {[zbp_tree_depth [$driver getInst]] + 1}]
    }
  }
  set ::zbp_depth([$inst getName]) $depth
  return $depth
}
# Remove every single-load buffer of the clock trees first
# The tree builder's stand every 200 um along its trunks, and the repairs of
# placement and of the tree builder add more on the long wires, up to five
# between core_clk and the root mux. The move below shortens the routes, and
# the long wires are buffered again at 700 um spans. In run t4 the path to
# the view FIFO passed 15 buffers of about 0.13 ns each in 2.6 mm.
proc zbp_clock_buffers {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {core_clk view_clk tck} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set buffers {}
  array set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[zbp_is_buffer $inst]} {
        lappend buffers $inst
      } elseif {$master ne "sg13g2_slgcp_1" &&
                !($master eq "sg13g2_mux2_1" && [string match u_clk_ctrl/* [$inst getName]])} {
        continue
      }
      set output [zbp_output $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $buffers
}
set removed 0
foreach inst [zbp_clock_buffers] {
  set output [zbp_output $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} continue
  if {[zbp_driver $input] eq "" && ![llength [$input getBTerms]]} continue
  set load [lindex $loads 0]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $load connect $input
  incr removed
}
utl::info FLW 947 "$removed single-load clock buffers removed"

set tree_buffers {}
array unset ::zbp_tree_buffer
set clock_buffers [zbp_clock_buffers]
foreach inst $clock_buffers {
  set ::zbp_tree_buffer([$inst getName]) 1
}
foreach inst $clock_buffers {
  lappend tree_buffers [list [zbp_tree_depth $inst] $inst]
}
set core [$block getCoreArea]
set moved 0
foreach entry [lsort -integer -decreasing -index 0 $tree_buffers] {
  set inst [lindex $entry 1]
  set output [zbp_output $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if {$loads == 0} continue
  set master [$inst getMaster]
  set x [expr {$sum_x / $loads - [$master getWidth] / 2}]
  set y [expr {$sum_y / $loads - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
utl::info FLW 945 "$moved tree buffers moved to the centre of their loads"

# Buffer the clock wires that the move made long
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(ZBP_CLOCK_WIRE_LENGTH)
detailed_placement

# Follow each single-strength clock cell with a strong buffer beside it
# The tree builder puts a tree's first buffer at the centre of its sinks, so
# the root muxes and the clock gates drove wires of up to 2.6 mm, which took
# up to 1.7 ns at the slow corner.
set strengthened 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_slgcp_1" && !($master eq "sg13g2_mux2_1" && [string match u_clk_ctrl/*u_cell [$inst getName]])} continue
  set output [zbp_output $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  lassign [$output getAvgXY] found x y
  set reach 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found load_x load_y
    set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
  }
  # The root muxes (mux2_1) take a strong buffer however close their loads
  # are: in run t4 the core mux drove its two loads with 0.46 ns of slew and
  # took 0.48 ns.
  if {$reach < 40 * $units && $master ne "sg13g2_mux2_1"} continue
  # The names carry no hierarchy, which insert_buffer would add a second
  # time, so that a hierarchical reader could not match them in the SPEF.
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 -location [list [zbp_um $x] [zbp_um $y]] \
    -buffer_name "clock_drive_$strengthened" -net_name "clock_drive_${strengthened}_net"
  incr strengthened
}
utl::info FLW 946 "$strengthened clock cells followed by a strong buffer"

# Clock the root gates straight from their muxes
# The tree builder would otherwise clock them from a leaf of the always-on
# tree, 1 to 3 ns late. It also moves a gate toward its sinks, up to 1.25 mm
# from its mux (run t10's first trial), where the mux alone drove the wire
# with 2 ns of slew, so each gate and its strong buffer go back beside the mux.
foreach {mux gate} {u_clk_ctrl/u_core_mux/u_cell u_clk_ctrl/u_core_gate/u_cell
                    u_clk_ctrl/u_view_mux/u_cell u_clk_ctrl/u_view_gate/u_cell} {
  set root [[zbp_output [$block findInst $mux]] getNet]
  lassign [[$block findInst $mux] getLocation] x y
  set gate_inst [$block findInst $gate]
  set offset [expr {int(8 * $units)}]
  if {2 * $x > [$core xMin] + [$core xMax]} {
    set offset [expr {-$offset}]
  }
  $gate_inst setLocation [expr {$x + $offset}] $y
  $gate_inst setPlacementStatus PLACED
  foreach iterm [[[zbp_output $gate_inst] getNet] getITerms] {
    if {[$iterm isInputSignal] && [zbp_is_buffer [$iterm getInst]]} {
      [$iterm getInst] setLocation [expr {$x + 2 * $offset}] $y
      [$iterm getInst] setPlacementStatus PLACED
    }
  }
  set clock_pin [$gate_inst findITerm CLK]
  set leaf [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $root
  while {[llength [$leaf getITerms]] == 1 && [zbp_is_buffer [[zbp_driver $leaf] getInst]]} {
    set orphan [[zbp_driver $leaf] getInst]
    set input [[$orphan findITerm A] getNet]
    odb::dbInst_destroy $orphan
    odb::dbNet_destroy $leaf
    set leaf $input
  }
}

# Hold the tree in place
detailed_placement
utl::info FLW 955 "[zbp_hold_clock_cells] tree cells held in place"

# Balance the clocks on placement parasitics
zbp_balance_top
detailed_placement
utl::info FLW 956 "[zbp_hold_clock_cells] delay cells held in place"

# Fanout, constraints and timing repair as in the partition
source $::env(ZBP_COMMON)/after_cts.tcl
