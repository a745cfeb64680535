# Timing of the revised paths on the ECO's final database

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(ZBP_SRAM_LIBS)/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(PART_VIEWS)/zbp_part_slow.lib
read_db [file join $::env(RESULTS_DIR) 6_final.odb]
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]
read_sdc $::env(ZBP_ROOT)/constraints/zbp_top/func.sdc
set_propagated_clock [all_clocks]

# Report the worst paths through each net of the connection list
source $::env(ZBP_ROOT)/flow/common/eco_connect.tcl
set nets {}
foreach line [zbp_eco_read_list $::env(ZBP_ECO_LIST)] {
  lappend nets [lindex $line 4]
}
foreach name [lsort -unique $nets] {
  puts "eco_timing: paths through $name"
  report_checks -path_delay max -through [get_nets $name] -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -through [get_nets $name] -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
