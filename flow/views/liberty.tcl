# Timing view of one level at one corner

# Read one corner only
# With several corners loaded, the fast view would take the slow corner's
# clock-to-output. A hardened block inside comes as its own view of the
# same corner.
set corner $::env(VIEWS_CORNER)
set design $::env(VIEWS_DESIGN)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $::env(VIEWS_SRAMS) {
  read_liberty $sram_dir/${sram}_$sram_corner.lib
}
foreach view $::env(VIEWS_BLOCK_LIBS) {
  read_liberty $view
}

# Read the flat timing netlist and its parasitics
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(VIEWS_MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design

# Stop on any name in the SPEF that the netlist lacks
sta::redirect_string_begin
read_spef $::env(VIEWS_SPEF)
set text [sta::redirect_string_end]
puts -nonewline $text
if {[regexp {WARNING|ERROR} $text]} {
  utl::error FLW 933 "$::env(VIEWS_SPEF) does not match $::env(VIEWS_NETLIST)"
}
report_parasitic_annotation

# Time the level with the flow's constraints, less the input drivers
# write_timing_model would count a port's driving cell into every arc from
# it, and the next level up times the ports with its own drivers.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEWS_FLOW_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Report the worst slacks only
# report_clock_min_period stops OpenSTA with an assertion in its clock
# reconvergence search through the scan lockup latches on the top of run
# t10 (slow and fast corners), and the view does not need it.
report_worst_slack -max
report_worst_slack -min

# Write the timing view
set view $::env(VIEWS_LIB)
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# Give each input the capacitance of its whole net inside the level
# The timing model counts only the gates' pins, and the level above would
# miss the wire behind each port.
array set input_load {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  sta::redirect_string_begin
  report_net -digits 5 $name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> load]} {
    utl::error FLW 926 "no capacitance for input $name: $text"
  }
  set input_load($name) $load
}
set file [open $view]
set lines [split [read $file] "\n"]
close $file
set pin ""
set patched 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
  } elseif {$pin ne "" && [info exists input_load($pin)] && [regexp {^(\s*capacitance : )[0-9.eE+-]+;} $line -> head]} {
    set line "${head}[format %.5f $input_load($pin)];"
    incr patched
    set pin ""
  }
  lappend out $line
}
if {$patched != [array size input_load]} {
  utl::error FLW 927 "$patched of [array size input_load] input capacitances written to $view"
}
set file [open $view w]
puts -nonewline $file [join $out "\n"]
close $file
utl::info FLW 928 "$design $corner timing view in $view, $patched inputs with the capacitance of their whole net"
