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

# Group the clock sinks by the highest tree buffer that feeds registers only
# A delay at that buffer's input moves the group as a whole.
proc zbp_group_point {iterm} {
  set point $iterm
  set net [$iterm getNet]
  while {1} {
    set driver [zbp_driver $net]
    if {$driver eq "" || ![zbp_is_buffer [$driver getInst]] ||
        [info exists ::zbp_gate_path([[$driver getInst] getName])]} {
      return $point
    }
    set point [[$driver getInst] findITerm A]
    set net [$point getNet]
  }
}

proc zbp_balance_groups {clock part_insertion} {
  estimate_parasitics -placement
  zbp_mark_gate_paths
  array set total {}
  array set count {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set point [zbp_group_point $iterm]
    set key "[[$point getInst] getName] [[$point getMTerm] getName]"
    set ::zbp_point($key) $point
    set total($key) [expr {[info exists total($key)] ? $total($key) + $arrival : $arrival}]
    incr count($key)
  }
  if {$clock ne "core_clk"} {
    set groups {}
    foreach key [array names total] {
      lappend groups [list $key [expr {$total($key) / $count($key)}] $count($key)]
    }
    return [lsort -real -index 1 $groups]
  }

  # The TAP's registers, clocked from tck alone, join at their arrival in
  # scan test, where tck reaches the core registers through the core mux
  set core_pins [all_registers -clock_pins -clock core_clk]
  set mux u_clk_ctrl/u_core_mux/u_cell
  set offset [expr {[get_property [get_pins $mux/A0] arrival_max_rise] -
                    [get_property [get_pins $mux/A1] arrival_max_rise]}]
  foreach pin [all_registers -clock_pins -clock tck] {
    if {[lsearch -exact $core_pins $pin] >= 0} continue
    # The falling-edge tdo register takes tck inverted, half a period later
    if {[string match {*_DFF_N*} [get_full_name $pin]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set point [zbp_group_point $iterm]
    set key "[[$point getInst] getName] [[$point getMTerm] getName]"
    set ::zbp_point($key) $point
    set arrival [expr {$arrival + $offset}]
    set total($key) [expr {[info exists total($key)] ? $total($key) + $arrival : $arrival}]
    incr count($key)
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "zbp_part"} continue
    set iterm [$inst findITerm core_clk]
    set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
    set key "[$inst getName] core_clk"
    set ::zbp_point($key) $iterm
    set total($key) [expr {$arrival + $part_insertion}]
    set count($key) 1
  }
  set groups {}
  foreach key [array names total] {
    lappend groups [list $key [expr {$total($key) / $count($key)}] $count($key)]
  }
  return [lsort -real -index 1 $groups]
}

# Delay every early group to the latest one
# The delay is a chain of sg13g2_buf_4 ahead of the group's first buffer,
# each 0.1 to 0.14 ns at the slow corner, which follows the corners as the
# tree's own buffers do. Each round adds what the last one left short of
# the first round's latest group, counting 0.14 ns a buffer, so that no
# group passes the target.
set ::chain_buffers 0
proc zbp_balance {clock part_insertion} {
  set target ""
  for {set round 1} {$round <= 4} {incr round} {
    set groups [zbp_balance_groups $clock $part_insertion]
    if {$target eq ""} {
      set target [lindex $groups end 1]
    }
    set early [lindex $groups 0]
    utl::info FLW 950 "$clock round $round: [llength $groups] clock groups, mean arrivals [format %.3f [lindex $early 1]] ([lindex $early 0]) to [format %.3f [lindex $groups end 1]] ([lindex $groups end 0]) ns, target [format %.3f $target] ns"
    set added 0
    foreach group $groups {
      lassign $group key arrival members
      set buffers [expr {int(($target - $arrival) / 0.14)}]
      if {$buffers < 1} continue
      set point $::zbp_point($key)
      lassign [$point getAvgXY] found x y
      for {set index 0} {$index < $buffers} {incr index} {
        set name "clock_delay_$::chain_buffers"
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins [$point getName]]] \
          -location [list [zbp_um $x] [zbp_um $y]] -buffer_name $name -net_name "${name}_net"
        incr ::chain_buffers
        incr added
      }
    }
    if {$added == 0} break
  }
  set groups [zbp_balance_groups $clock $part_insertion]
  utl::info FLW 951 "$clock: $::chain_buffers delay buffers in all; group mean arrivals [format %.3f [lindex $groups 0 1]] to [format %.3f [lindex $groups end 1]] ns"
}
zbp_balance core_clk $part_insertion
zbp_balance view_clk $part_insertion

detailed_placement

# Fanout, constraints and timing repair as in the partition
source $::env(ZBP_COMMON)/after_cts.tcl
