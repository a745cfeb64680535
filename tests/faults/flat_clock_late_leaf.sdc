# Late leaf of the core clock tree

# Find a core_clk register, inside u_part1 where the partitions are read
set sinks [all_registers -rise_clock core_clk -clock_pins]
set sink [lindex $sinks 0]
foreach pin $sinks {
  if {[string match u_part1/* [get_full_name $pin]]} {
    set sink $pin
    break
  }
}

# Slow its leaf driver ten times, as an unbalanced branch would be
set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]]
set_timing_derate -cell_delay -early 10.0 $leaf
set_timing_derate -cell_delay -late 10.0 $leaf
puts "flat: late leaf [get_full_name $leaf] before [get_full_name $sink]"
