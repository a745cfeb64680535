# Detailed routing arguments of the ECO and its antenna rounds, as the flow's

proc zbp_eco_route_args {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set arguments [list -output_drc [file join $::env(REPORTS_DIR) 5_route_drc_eco.rpt] -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $arguments
}

# Take the clock tree's non-default rules off before detailed routing
# restarts on routed wires (design review finding V2)
# A restart on run r3's routed partition with nothing changed met 141
# spacing violations in its first pass, 130 of them beside clock wires and
# 111 against the supply rails, which the router then cleared by routing
# those wires again; sign-off's DRC passes the same wires. With the
# non-default rules of the tree's 108 nets taken off, the same restart met
# none (runs/zbp_part_a4_v2.rst). The router judges the wires that it reads
# back against the rules' wider spacing, not the wires that it routed under
# them. The antenna rounds, the tie mend and the restart check route on
# wires that are already routed, so they take the rules off first; nets
# that they route again get the kit's spacing, which sign-off's DRC judges.
proc zbp_restart_rules_off {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  utl::info FLW 993 "non-default rules taken off $count nets before the restart"
  return $count
}
