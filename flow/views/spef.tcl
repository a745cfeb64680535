# Parasitics of one level at one corner

set corner $::env(VIEWS_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(VIEWS_ODB)

# Take each via's resistance from the technology LEF
# The routed database holds 2 ohms for each of Via1 to Via4, the LEF 20 ohms.
set file [open $platform/lef/sg13g2_tech.lef]
set cut 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^LAYER (\w+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT ;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE ([\d.]+) ;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $file

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Scale the capacitance to the corner
# The kit's rules are nominal. The slow corner takes 12% more capacitance and
# the fast corner 12% less, as in the partition's timing views
# (flow/zbp_part/abstract.tcl).
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale

# Write the corner's SPEF
write_spef $::env(VIEWS_SPEF)
utl::info FLW 925 "[[ord::get_db_block] getName] $corner parasitics, capacitance times $scale, in $::env(VIEWS_SPEF)"
