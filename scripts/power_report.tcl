# Power of one level from simulated activity

foreach name {POWER_DB POWER_RUNS POWER_OUT POWER_UNITS} {
  if {![info exists ::env($name)]} {
    puts "power_report: ERROR $name is not set"
    exit 2
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Typical corner: the cells, and the SRAMs, whose only power view is this
read_db $::env(POWER_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib
}
set block [ord::get_db_block]
set level [$block getName]

# Clocks at their ports
foreach {port period} {core_clk 11.76 view_clk 16.0 tck 50.0} {
  if {[llength [get_ports -quiet $port]] > 0} {
    create_clock -name $port -period $period [get_ports $port]
  }
}

# Wires: extracted, estimated from placement, or the Liberty wire-load model
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set placed 1
    break
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(POWER_OUT)].spef
  write_spef $spef
  read_spef $spef
  set wires "parasitics extracted from the routing"
} elseif {$placed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimate: parasitics from placement"
} else {
  set wires "estimate: Liberty wire-load model, no placement"
}
puts "power_report: $level from $::env(POWER_DB), $wires"

# Sort the cells by kind and unit. A cell whose every output lies on the
# clock network that STA traces from the clock ports (through buffers,
# inverters, muxes and clock gates, up to register clock pins) belongs to
# the clock tree, which is the rule of report_power's Clock group.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set unit_pattern "^($::env(POWER_UNITS))_"
set groups [dict create]
set srams {}
set blocks {}
set physical {}
set clock_masters [dict create]
set named_outside 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    lappend blocks [get_property $inst ref_name]
    continue
  }
  if {[llength [get_pins -of_objects $inst]] == 0} {
    lappend physical $inst
    continue
  }
  set outputs 0
  set clock_outputs 0
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    incr outputs
    if {[sta::is_clock $pin]} {
      incr clock_outputs
    }
  }
  if {[get_property $cell is_memory]} {
    set kind sram
    lappend srams $inst
  } elseif {$outputs > 0 && $clock_outputs == $outputs} {
    set kind clock_tree
    dict incr clock_masters [get_name $cell]
  } elseif {[dict exists $registers $name]} {
    set kind registers
  } else {
    set kind logic
  }
  if {$kind ne "clock_tree" && [regexp {^(clkbuf|clkload|clock_delay|delaybuf)} $name]} {
    incr named_outside
  }
  if {![regexp $unit_pattern $name -> unit]} {
    set unit unassigned
  }
  dict lappend groups "$kind $unit" $inst
}
if {[llength $blocks] > 0} {
  puts "power_report: [llength $blocks] [lsort -unique $blocks] blocks have no power view here\
    and are reported on their own"
}
set tree [join [lmap {master count} [dict get $clock_masters] {list $master $count}] ", "]
puts "power_report: clock tree cells by master: $tree"
puts "power_report: $named_outside cells named like clock tree cells lie outside the clock network"

set out [open $::env(POWER_OUT) w]
set breakdown [open $::env(POWER_OUT).breakdown w]
set scene [sta::cmd_scene]
foreach {run saif scopes} $::env(POWER_RUNS) {
  foreach scope $scopes {
    read_saif -scope $scope $saif

    # Share of the pins whose activity came from the file
    report_activity_annotation > $::env(POWER_OUT).annotation
    set file [open $::env(POWER_OUT).annotation]
    set text [read $file]
    close $file
    set annotated 0
    set total 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
        incr total $count
        if {$origin eq "saif"} {
          incr annotated $count
        }
      }
    }

    lassign [sta::design_power $scene] internal switching leakage all
    set sram 0.0
    foreach inst $srams {
      set sram [expr {$sram + [lindex [sta::instance_power $inst $scene] 3]}]
    }
    puts $out [format "%s %s %.6e %.6e %d %d" $run $scope $all $sram $annotated $total]
    puts [format "power_report: %-8s %-32s total %8.3f mW, SRAM %8.3f mW, %d of %d pins annotated" \
            $run $scope [expr {$all * 1e3}] [expr {$sram * 1e3}] $annotated $total]

    # Sum each kind and unit from the cells' own power
    dict for {key insts} $groups {
      set power 0.0
      foreach inst $insts {
        set power [expr {$power + [lindex [sta::instance_power $inst $scene] 3]}]
      }
      puts $breakdown [format "%s %s %s %d %.6e" $run $scope $key [llength $insts] $power]
    }

    # Count fill, decap and tap cells, whose power is leakage only, with the unassigned logic
    set power 0.0
    foreach inst $physical {
      set power [expr {$power + [lindex [sta::instance_power $inst $scene] 3]}]
    }
    puts $breakdown [format "%s %s logic unassigned 0 %.6e" $run $scope $power]

    # Groups of report_power, to hold the kinds against
    report_power -format json > $::env(POWER_OUT).json
    set file [open $::env(POWER_OUT).json]
    set text [read $file]
    close $file
    foreach {-> group power} [regexp -all -inline {"(\w+)": \{[^\}]*"total": ([-+.eE0-9]+)} $text] {
      puts $breakdown [format "%s %s group %s 0 %s" $run $scope $group $power]
    }
  }
}
close $breakdown
close $out
