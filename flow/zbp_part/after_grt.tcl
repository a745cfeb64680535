# Partition clock balance after global routing

source $::env(ZBP_COMMON)/balance.tcl
proc zbp_balance_level {} {
  zbp_balance core_clk $::env(ZBP_GROUP_SPREAD)
}
source $::env(ZBP_COMMON)/grt_balance.tcl
source $::env(ZBP_COMMON)/after_grt.tcl
