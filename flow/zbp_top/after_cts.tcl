# Top clock tree repair and balance

set block [ord::get_db_block]
set units [$block getDefUnits]

proc zbp_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc zbp_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc zbp_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc zbp_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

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
    if {$driver ne "" && [string match clkbuf_* [[$driver getInst] getName]]} {
      set depth [expr {[zbp_tree_depth [$driver getInst]] + 1}]
    }
  }
  set ::zbp_depth([$inst getName]) $depth
  return $depth
}
# Remove the tree's single-load buffers first
# They stand every 200 um along the tree builder's trunks, whose routes the
# move below shortens, and left in place they would only add delay.
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![zbp_is_buffer $inst]} continue
  set output [zbp_output $inst]
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [zbp_driver $input] eq ""} continue
  set load [lindex $loads 0]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $load connect $input
  incr removed
}
utl::info FLW 947 "$removed single-load tree buffers removed"

set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [zbp_is_buffer $inst]} {
    lappend tree_buffers [list [zbp_tree_depth $inst] $inst]
  }
}
set core [$block getCoreArea]
set moved 0
foreach entry [lsort -integer -decreasing -index 0 $tree_buffers] {
  set inst [lindex $entry 1]
  set output [zbp_output $inst]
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
  if {$reach < 40 * $units} continue
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 -location [list [zbp_um $x] [zbp_um $y]] \
    -buffer_name "[$inst getName]_drive" -net_name "[$net getName]_drive"
  incr strengthened
}
utl::info FLW 946 "$strengthened clock cells followed by a strong buffer"

# Clock the root gates straight from their muxes
# Both stand beside their muxes, and the tree builder would otherwise clock
# them from a leaf of the always-on tree, 1 to 3 ns late.
foreach {mux gate} {u_clk_ctrl/u_core_mux/u_cell u_clk_ctrl/u_core_gate/u_cell
                    u_clk_ctrl/u_view_mux/u_cell u_clk_ctrl/u_view_gate/u_cell} {
  set root [[zbp_output [$block findInst $mux]] getNet]
  set clock_pin [[$block findInst $gate] findITerm CLK]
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
# Legalizing the delay chains and, later, thousands of hold buffers moved
# tree buffers by up to 360 um, which stretched their wires after the
# balancing had measured them.
proc zbp_hold_clock_cells {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {core_clk view_clk tck} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  array set seen {}
  set held 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_slgcp_1" &&
          !($master eq "sg13g2_mux2_1" && [string match u_clk_ctrl/* [$inst getName]])} continue
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr held
      }
      set output [zbp_output $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $held
}
detailed_placement
utl::info FLW 955 "[zbp_hold_clock_cells] tree cells held in place"

# Internal insertion of the partitions from their slow view
# The view gives the clock pin's max_clock_tree_path at several input slews
# and loads, and the middle entry stands for the pin's own slew here.
proc zbp_view_insertion {view} {
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;.*?cell_rise\([^)]*\) \{.*?values\(([^)]*)\)} $text -> values]} {
    utl::error FLW 948 "no max_clock_tree_path in $view"
  }
  set numbers [regexp -all -inline {[0-9.]+} $values]
  return [lindex [lsort -real $numbers] [expr {[llength $numbers] / 2}]]
}
set part_insertion [zbp_view_insertion $::env(ZBP_PART_SLOW_VIEW)]
utl::info FLW 949 "partition insertion from its slow view: $part_insertion ns"

# Mark the tree buffers that lead to a clock gate or a partition
# A delay may go only where it moves registers alone.
proc zbp_mark_gate_paths {} {
  array unset ::zbp_gate_path
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "zbp_part"} {
      set pins [list [$inst findITerm core_clk]]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set pins [list [$inst findITerm CLK]]
    } elseif {$master eq "sg13g2_mux2_1" && [string match u_clk_ctrl/* [$inst getName]]} {
      set pins [list [$inst findITerm A0] [$inst findITerm A1]]
    } else {
      continue
    }
    foreach pin $pins {
      set net [$pin getNet]
      while {$net ne "NULL"} {
        set driver [zbp_driver $net]
        if {$driver eq "" || ![zbp_is_buffer [$driver getInst]]} break
        set ::zbp_gate_path([[$driver getInst] getName]) 1
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
  }
}

# Path of tree points from the highest buffer that feeds registers only
# Each point is a buffer's input or the sink itself, and a delay at a point
# moves every sink below it.
proc zbp_sink_path {iterm} {
  set path [list $iterm]
  set net [$iterm getNet]
  while {1} {
    set driver [zbp_driver $net]
    if {$driver eq "" || ![zbp_is_buffer [$driver getInst]] ||
        [info exists ::zbp_gate_path([[$driver getInst] getName])]} {
      return $path
    }
    set point [[$driver getInst] findITerm A]
    set path [linsert $path 0 $point]
    set net [$point getNet]
  }
}

# Arrival of one clock's rising edge at a pin, at the slow corner
# The mean of the early and late arrival is taken, as the constraints'
# derates spread them. A pin's plain arrival property takes the latest of
# every clock that reaches it, which across the root mux mixed tck into the
# core clock and overshot the TAP's delay by about 3 ns in run t2.
proc zbp_clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set sum 0.0
  set count 0
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        set sum [expr {$sum + [$path arrival]}]
        incr count
      }
    }
    $paths finish
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count * 1e9}]
}

proc zbp_point_key {point} {
  return "[[$point getInst] getName] [[$point getMTerm] getName]"
}

proc zbp_add_sink {path arrival} {
  set parent ""
  foreach point $path {
    set key [zbp_point_key $point]
    set ::zbp_point($key) $point
    if {[info exists ::zbp_low($key)]} {
      set ::zbp_low($key) [expr {min($::zbp_low($key), $arrival)}]
      set ::zbp_high($key) [expr {max($::zbp_high($key), $arrival)}]
    } else {
      set ::zbp_low($key) $arrival
      set ::zbp_high($key) $arrival
      set ::zbp_children($key) {}
      if {$parent eq ""} {
        lappend ::zbp_tops $key
      } else {
        lappend ::zbp_children($parent) $key
      }
    }
    set parent $key
  }
}

# Take a point as a group once its sinks lie within the spread, else its children
# A wide point whose latest sink is still a buffer's delay early takes the
# common delay first, placed by its latest sink, and its children take the
# rest in a later round.
proc zbp_select {key spread} {
  if {$::zbp_high($key) - $::zbp_low($key) <= $spread || ![llength $::zbp_children($key)]} {
    return [list [list $key [expr {($::zbp_low($key) + $::zbp_high($key)) / 2.0}] $::zbp_low($key) $::zbp_high($key)]]
  }
  if {$::zbp_target - $::zbp_high($key) >= $::env(ZBP_DELAY_STEP)} {
    return [list [list $key $::zbp_high($key) $::zbp_low($key) $::zbp_high($key)]]
  }
  set groups {}
  foreach child $::zbp_children($key) {
    lappend groups {*}[zbp_select $child $spread]
  }
  return $groups
}

# Collect the groups of one clock
# The core clock's groups take the SRAM clock pins, the partitions at their
# pin arrival plus their own insertion, and the TAP's registers at their
# arrival in scan test, where tck reaches the core registers through the
# core mux. A group is the highest point whose sinks lie within
# ZBP_GROUP_SPREAD of each other.
proc zbp_balance_groups {clock part_insertion} {
  estimate_parasitics -placement
  report_worst_slack -max
  zbp_mark_gate_paths
  array unset ::zbp_low
  array unset ::zbp_high
  array unset ::zbp_children
  array unset ::zbp_point
  set ::zbp_tops {}
  set pins [all_registers -clock_pins -clock $clock]
  if {$clock eq "core_clk"} {
    set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    set pins [concat $pins [get_pins -of_objects $srams -filter "is_clock"]]
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    # The partitions' views time them as registers, but they join below
    # with their own insertion.
    if {[[[$iterm getInst] getMaster] getName] eq "zbp_part"} continue
    set arrival [zbp_clock_arrival $pin $clock]
    if {$arrival eq ""} continue
    # Clock the March compares of the ring SRAMs late
    # Their data come from the ring SRAMs, whose read takes 9.5 ns of the
    # 11.76 ns period at the slow corner, and missed setup by 0.63 ns once
    # balanced with the rest (run t3 at global routing).
    if {[string match $::env(ZBP_LATE_SINKS) [get_full_name $pin]]} {
      set arrival [expr {$arrival - $::env(ZBP_LATE_SKEW)}]
    }
    zbp_add_sink [zbp_sink_path $iterm] $arrival
  }
  if {$clock eq "core_clk"} {
    set mux u_clk_ctrl/u_core_mux/u_cell
    set core_arrival [zbp_clock_arrival [get_pins $mux/A0] core_clk]
    set test_arrival [zbp_clock_arrival [get_pins $mux/A1] tck]
    if {$core_arrival eq "" || $test_arrival eq ""} {
      utl::error FLW 953 "no arrival of core_clk ($core_arrival) or tck ($test_arrival) at the core mux"
    }
    set offset [expr {$core_arrival - $test_arrival}]
    foreach pin [all_registers -clock_pins -clock tck] {
      if {[zbp_clock_arrival $pin core_clk] ne ""} continue
      # The falling-edge tdo register takes tck inverted, half a period later
      if {[string match {*_DFF_N*} [get_full_name $pin]]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set arrival [zbp_clock_arrival $pin tck]
      if {$arrival eq ""} continue
      zbp_add_sink [zbp_sink_path $iterm] [expr {$arrival + $offset}]
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne "zbp_part"} continue
      set arrival [zbp_clock_arrival [get_pins [$inst getName]/core_clk] core_clk]
      if {$arrival eq ""} {
        utl::error FLW 954 "no arrival of core_clk at [$inst getName]"
      }
      zbp_add_sink [list [$inst findITerm core_clk]] [expr {$arrival + $part_insertion}]
    }
  }
  if {$::zbp_target eq ""} {
    set ::zbp_target [tcl::mathfunc::max {*}[lmap key $::zbp_tops {set ::zbp_high($key)}]]
  }
  set groups {}
  foreach key $::zbp_tops {
    lappend groups {*}[zbp_select $key $::env(ZBP_GROUP_SPREAD)]
  }
  return [lsort -real -index 1 $groups]
}

proc zbp_report_spread {clock groups} {
  set low [lindex $groups 0 2]
  set high [lindex $groups 0 3]
  foreach group $groups {
    set low [expr {min($low, [lindex $group 2])}]
    set high [expr {max($high, [lindex $group 3])}]
  }
  utl::info FLW 952 [format "%s: %d groups, sinks from %.3f to %.3f ns at the slow corner on placement parasitics" $clock [llength $groups] $low $high]
  foreach group [lrange [lsort -real -index 2 $groups] 0 2] {
    utl::info FLW 957 [format "%s: early group %s, %.3f to %.3f ns" $clock [lindex $group 0] [lindex $group 2] [lindex $group 3]]
  }
  foreach group [lrange [lsort -real -decreasing -index 3 $groups] 0 2] {
    utl::info FLW 958 [format "%s: late group %s, %.3f to %.3f ns" $clock [lindex $group 0] [lindex $group 2] [lindex $group 3]]
  }
}

# Delay every early group to the latest one
# The delay is a chain of small buffers ahead of the group's point, each
# about ZBP_DELAY_STEP at the slow corner, which follows the corners as the
# tree's own buffers do. Each round adds what the last one left short of the first
# round's latest sink, rounded down, so that no group passes the target.
set ::chain_buffers 0
proc zbp_balance {clock part_insertion} {
  set ::zbp_target ""
  for {set round 1} {$round <= 10} {incr round} {
    set groups [zbp_balance_groups $clock $part_insertion]
    set target $::zbp_target
    set early [lindex $groups 0]
    if {$round == 1} {
      zbp_report_spread $clock $groups
    }
    utl::info FLW 950 "$clock round $round: [llength $groups] clock groups, centres [format %.3f [lindex $early 1]] ([lindex $early 0]) to [format %.3f [lindex $groups end 1]] ([lindex $groups end 0]) ns, target [format %.3f $target] ns"
    set added 0
    foreach group $groups {
      lassign $group key arrival low high
      set buffers [expr {int(($target - $arrival) / $::env(ZBP_DELAY_STEP))}]
      if {$buffers < 1} continue
      set point $::zbp_point($key)
      lassign [$point getAvgXY] found x y
      for {set index 0} {$index < $buffers} {incr index} {
        set name "clock_delay_$::chain_buffers"
        insert_buffer -buffer_cell $::env(ZBP_DELAY_CELL) -load_pins [list [get_pins [$point getName]]] \
          -location [list [zbp_um $x] [zbp_um $y]] -buffer_name $name -net_name "${name}_net"
        incr ::chain_buffers
        incr added
      }
    }
    if {$added == 0} break
  }
  set groups [zbp_balance_groups $clock $part_insertion]
  utl::info FLW 951 "$clock: $::chain_buffers delay buffers in all; group centres [format %.3f [lindex $groups 0 1]] to [format %.3f [lindex $groups end 1]] ns"
  zbp_report_spread $clock $groups
}
zbp_balance core_clk $part_insertion
zbp_balance view_clk $part_insertion
detailed_placement
utl::info FLW 956 "[zbp_hold_clock_cells] delay cells held in place"

# Fanout, constraints and timing repair as in the partition
source $::env(ZBP_COMMON)/after_cts.tcl
