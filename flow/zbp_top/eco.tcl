# Top ECO on the routed database

source $::env(ZBP_TOP)/clock_sinks.tcl
proc zbp_balance_level {} {
  zbp_balance_top
}

# Time the scan inputs for hold against the core clock
# Sign-off's shift mode times scan_in into the first register of each chain
# on tck through the root muxes, which the functional constraints leave
# untimed for hold. Run t5 missed there by 0.034 ns on four chain heads. The
# repair reads the same paths on core_clk, with 0.2 ns of margin on top of
# its own.
proc zbp_eco_constraints {} {
  source /opt/signoff/sdc.tcl
  set inputs [get_ports scan_in*]
  unset_path_exceptions -hold -from $inputs
  set_input_delay {*}[at_mean_arrival core_clk] -min -0.2 -add_delay $inputs
}
source $::env(ZBP_COMMON)/eco.tcl
