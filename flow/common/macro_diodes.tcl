# Antenna diodes where the flow's antenna check sees too little of a net
#
# OpenROAD's antenna check cannot see the whole of three kinds of net, which
# can break the kit's rule in the GDS while check_antennas passes:
# - a partition input: the partition's gates and wires lie inside its
#   abstract, which carries no antenna values, and the top's wire reaches
#   them through the pin;
# - a net that a partition output drives at the top, whose driver inside the
#   partition joins the top's wire only through the pin, on Metal4;
# - an SRAM input: the SRAM's LEF gives its own wire
#   (ANTENNAPARTIALMETALAREA, up to 72 of the limit of 200 over the gate,
#   on A_ADDR[3]) and the check does not add it.
# A diode (sg13g2_antennanp) beside the gate, or beside the pin outside the
# macro and its halo, protects such a net whatever route the router takes.
#
# zbp_macro_diodes is idempotent: a net that already has a diode within
# zbp_diode_reach (8 um) of the spot gets no other. It is run after every step that
# changes the netlist of those nets (timing repair splits a net with a
# buffer and leaves the old diode on the other side) and before the antenna
# repair, and it places the new diodes only; the caller legalizes them.
#
#   partition level (no ZBP_PART_MASTER): a diode beside every gate that an
#     input port drives, and beside every SRAM input whose net spans more
#     than ZBP_DIODE_SPAN;
#   top level (ZBP_PART_MASTER set): a diode beside every partition input,
#     beside every gate that a partition output drives, and beside every
#     SRAM input whose net spans more than zbp_diode_span.
# Clock, supply and tie nets get none: a tie cell's own diffusion is joined
# at Metal1 beside the pin, and the clock trees are balanced without them.

set ::zbp_diode_master_name sg13g2_antennanp

# A diode counts as beside a spot within this reach, in um
# A diode that the routing stage placed and detailed placement then moved
# farther than this counts as absent, and the ECO places another: in runs
# t25 and t6 most were moved farther, and the ECO placed 978 and 1,002.
set ::zbp_diode_reach 8.0

# An SRAM input gets a diode when its net spans more than this, in um
# The SRAM's own wire gives up to 72 of the limit of 200, and an SRAM input
# has a gate area of 0.20 um2, so about 130 um of a 0.2 um wide wire on top
# of it breaks the rule. A net within 50 um stays far below that.
set ::zbp_diode_span 50.0

proc zbp_diode_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Is there a diode on net within reach of (x, y)?
proc zbp_diode_near {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::zbp_diode_master_name} continue
    lassign [$iterm getAvgXY] found dx dy
    if {!$found} {
      lassign [$inst getLocation] dx dy
    }
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Is the net driven by a tie cell, or a clock or supply net?
proc zbp_diode_skip_net {net} {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Half the perimeter of the box around a net's pins, in DBU
proc zbp_diode_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# A point beside a macro pin, outside the macro and gap beyond its edge
proc zbp_diode_beside_pin {iterm gap} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 961 "macro pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# Place a diode on net at (x, y) unless one is within reach
proc zbp_diode_add {net x y} {
  upvar #0 zbp_diode_state state
  if {[zbp_diode_near $net $x $y $state(reach)]} {
    incr state(present)
    return
  }
  set block [ord::get_db_block]
  while {[$block findInst "$state(prefix)$state(next)"] ne "NULL"} {
    incr state(next)
  }
  set inst [odb::dbInst_create $block $state(master) "$state(prefix)$state(next)"]
  incr state(next)
  # Centre the cell on the spot; detailed placement legalizes it
  set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
  set die [$block getDieArea]
  set x [expr {max([$die xMin], min($x, [$die xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$die yMin], min($y, [$die yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr state(added)
}

# prefix names the new diodes; returns the number added
proc zbp_macro_diodes {prefix} {
  upvar #0 zbp_diode_state state
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set master [[ord::get_db] findMaster $::zbp_diode_master_name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "no $::zbp_diode_master_name cell"
  }
  array unset state
  array set state [list master $master prefix $prefix next 0 added 0 present 0 \
    reach [expr {int($::zbp_diode_reach * $units)}]]
  set span [expr {int($::zbp_diode_span * $units)}]
  set srams $::env(ZBP_SRAM_MASTERS)
  set top [expr {[info exists ::env(ZBP_PART_MASTER)] && $::env(ZBP_PART_MASTER) ne ""}]
  if {$top} {
    set gap [expr {int(($::env(ZBP_MACRO_HALO) + 2.0) * $units)}]
  } else {
    set gap [expr {int(($::env(ZBP_SRAM_HALO) + 2.0) * $units)}]
  }
  set counts [dict create ports 0 partition_inputs 0 partition_loads 0 sram_inputs 0]

  # Partition level: every gate that an input port drives
  if {!$top} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      set net [$bterm getNet]
      if {$net eq "NULL" || [zbp_diode_skip_net $net]} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[[$iterm getInst] getMaster] getName]
        if {$name eq $::zbp_diode_master_name} continue
        if {$name in $srams} {
          zbp_diode_add $net {*}[zbp_diode_beside_pin $iterm $gap]
        } else {
          lassign [$iterm getAvgXY] found x y
          zbp_diode_add $net $x $y
        }
        dict incr counts ports
      }
    }
  }

  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set is_part [expr {$top && $name eq $::env(ZBP_PART_MASTER)}]
    set is_sram [expr {$name in $srams}]
    if {!$is_part && !$is_sram} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
      if {[zbp_diode_skip_net $net]} continue
      if {[$iterm isInputSignal]} {
        if {$is_part} {
          zbp_diode_add $net {*}[zbp_diode_beside_pin $iterm $gap]
          dict incr counts partition_inputs
        } elseif {[zbp_diode_span $net] > $span} {
          zbp_diode_add $net {*}[zbp_diode_beside_pin $iterm $gap]
          dict incr counts sram_inputs
        }
      } elseif {$is_part && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load eq $iterm || ![$load isInputSignal]} continue
          set load_master [[[$load getInst] getMaster] getName]
          if {$load_master eq $::zbp_diode_master_name} continue
          if {$load_master eq $::env(ZBP_PART_MASTER) || $load_master in $srams} continue
          lassign [$load getAvgXY] found x y
          zbp_diode_add $net $x $y
          dict incr counts partition_loads
        }
      }
    }
  }
  utl::info FLW 964 [format "macro diodes (%s): %d added, %d spots already had one; spots: %d gates that input ports drive, %d partition inputs, %d gates that partitions drive, %d SRAM inputs on nets over %.0f um" \
    $prefix $state(added) $state(present) [dict get $counts ports] [dict get $counts partition_inputs] \
    [dict get $counts partition_loads] [dict get $counts sram_inputs] $::zbp_diode_span]
  return $state(added)
}
