# Top clock balance after global routing

source $::env(ZBP_TOP)/clock_sinks.tcl
proc zbp_balance_level {} {
  zbp_balance_top
}
source $::env(ZBP_COMMON)/grt_balance.tcl
source $::env(ZBP_COMMON)/after_grt.tcl
