# Top ECO on the routed database

source $::env(ZBP_TOP)/clock_sinks.tcl
proc zbp_balance_level {} {
  zbp_balance_top
}
source $::env(ZBP_COMMON)/eco.tcl
