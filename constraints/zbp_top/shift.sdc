# zbp_top scan mode, shift and capture

source /opt/signoff/sdc.tcl

# Test clock
# In scan test the root muxes send tck to every register, the partitions' branches included.
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.35 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# scan_mode is held for the whole scan test. scan_en stays free, so that both
# shift and capture paths are timed.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds core_clk and view_clk low in scan test, and the root muxes
# pass tck in their place.
set_case_analysis 0 [get_ports {core_clk view_clk}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Test clock: every port
# The tester drives and samples the scan, TAP and functional ports on tck
# with the test budget. core_clk and view_clk stay still, deselected at the
# root muxes.
set tck_reference [at_mean_arrival tck]
set test_inputs [get_ports {scan_en scan_in* tms tdi view_tdata* view_tvalid view_tlast img_in_tdata* img_in_tvalid img_in_tlast img_out_tready}]
set test_outputs [get_ports {scan_out* tdo view_tready img_in_tready img_out_tdata* img_out_tvalid img_out_tlast}]
set_input_delay {*}$tck_reference -max 20.0 $test_inputs
set_input_delay {*}$tck_reference -min 0.0 $test_inputs
set_output_delay {*}$tck_reference -max 20.0 $test_outputs
set_output_delay {*}$tck_reference -min 0.0 $test_outputs

# Reset pins
# With scan_mode at 1, zbp_rst_sync passes each reset pin straight to its
# domain's registers, so the tester holds them through shift and capture.
set_input_delay 0.0 -clock tck [get_ports {core_rst_n view_rst_n trst_n}]
# Each reset pin reaches every register of its domain, one tck period.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {core_rst_n view_rst_n trst_n}]
# Removal is not checked on an asynchronous assertion.
set_false_path -hold -from [get_ports {core_rst_n view_rst_n trst_n}]
