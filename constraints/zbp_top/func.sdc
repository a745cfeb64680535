# zbp_top functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 11.76 [get_ports core_clk]
create_clock -name view_clk -period 16.0 [get_ports view_clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan test is off in operation, so the root muxes pass core_clk and view_clk.
set_case_analysis 0 [get_ports scan_mode]
# The root muxes' tck inputs are unused in operation. Their arcs are also
# disabled, because the timer's check for registers with several clocks
# traces clocks through case analysis.
set root_muxes [get_cells {u_clk_ctrl/u_core_mux/u_cell u_clk_ctrl/u_view_mux/u_cell}]
set_disable_timing -from A1 -to X $root_muxes
# The scan flops take their functional data and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Every ring SRAM takes its functional port in operation.
set ring_rams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist"]
set ring_bist_en [get_pins -of_objects $ring_rams -filter "name == A_BIST_EN"]
set_case_analysis 0 $ring_bist_en

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Core clock: image streams
set core_reference [at_mean_arrival core_clk]
set image_inputs [get_ports {img_in_tdata* img_in_tvalid img_in_tlast img_out_tready}]
set image_outputs [get_ports {img_out_tdata* img_out_tvalid img_out_tlast img_in_tready}]
set_input_delay {*}$core_reference -max 4.4 $image_inputs
set_input_delay {*}$core_reference -min 0.0 $image_inputs
set_output_delay {*}$core_reference -max 4.4 $image_outputs
set_output_delay {*}$core_reference -min 0.0 $image_outputs

# View clock: view link
set view_reference [at_mean_arrival view_clk]
set view_inputs [get_ports {view_tdata* view_tvalid view_tlast}]
set_input_delay {*}$view_reference -max 7.2 $view_inputs
set_input_delay {*}$view_reference -min 0.0 $view_inputs
set_output_delay {*}$view_reference -max 7.2 [get_ports view_tready]
set_output_delay {*}$view_reference -min 0.0 [get_ports view_tready]

# Test clock: TAP and the idle scan ports
set tck_reference [at_mean_arrival tck]
set tck_inputs [get_ports {tms tdi scan_in*}]
set tck_outputs [get_ports {tdo scan_out*}]
set_input_delay {*}$tck_reference -max 20.0 $tck_inputs
set_input_delay {*}$tck_reference -min 0.0 $tck_inputs
set_output_delay {*}$tck_reference -max 20.0 $tck_outputs
set_output_delay {*}$tck_reference -min 0.0 $tck_outputs

# Scan ports in operation
# The scan ports carry nothing in operation, but scan_in still reaches the
# first register of each chain and scan_out leaves the last, across clocks.
# Bound those paths to one core_clk period beyond the ports' 20 ns.
set_max_delay 31.76 -ignore_clock_latency -from [get_ports scan_in*]
# scan_out leaves the last register of its chain, a core_clk or tck register.
set_max_delay 31.76 -ignore_clock_latency -to [get_ports scan_out*]
# Hold is not checked across the clocks on the idle scan ports.
set_false_path -hold -from [get_ports scan_in*]
# Hold is not checked across the clocks on the idle scan ports.
set_false_path -hold -to [get_ports scan_out*]

# Reset pins
# Each reset is asserted asynchronously and released through a two-flop
# synchronizer (zbp_rst_sync) in its own domain.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock view_clk [get_ports view_rst_n]
set_input_delay 0.0 -clock tck [get_ports trst_n]
# core_rst_n clears the core reset synchronizer, one core_clk period.
set_max_delay 11.76 -ignore_clock_latency -from [get_ports core_rst_n]
# view_rst_n clears the view reset synchronizer, within one core_clk period as well.
set_max_delay 11.76 -ignore_clock_latency -from [get_ports view_rst_n]
# trst_n clears the TAP synchronizer, one tck period.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports trst_n]
# Removal is not checked on an asynchronous assertion.
set_false_path -hold -from [get_ports {core_rst_n view_rst_n trst_n}]

# Clock crossings
# The clocks are asynchronous. View words cross in zbp_view_fifo (Gray-coded
# pointers through zbp_sync, entries read only after the write pointer has
# passed its synchronizer), and the TAP and the BIST control exchange a
# request, its acknowledge and level status through zbp_sync. One core_clk
# period bounds every crossing, which keeps the skew between Gray pointer bits
# under the fastest clock's period.
# View FIFO write pointer, entries and the view gate state into the core
set_max_delay 11.76 -ignore_clock_latency -from [get_clocks view_clk] -to [get_clocks core_clk]
# View FIFO read pointer into the view side
set_max_delay 11.76 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks view_clk]
# The view FIFO's flush request, the only core_clk register ahead of
# view_tready, closes the port at once when a core reset sets it. It changes
# on core_clk only while the write side holds, with view_tready already 0
# (assertion in zbp_view_fifo), so its clocked path is bounded by one
# view_clk period beyond the port's budget.
set_max_delay 23.2 -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports view_tready]
# BIST request from the TAP into the core
set_max_delay 11.76 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# STATUS, BIST status and acknowledge into the TAP
set_max_delay 11.76 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# Hold is not checked across asynchronous clocks.
set_false_path -hold -from [get_clocks view_clk] -to [get_clocks core_clk]
# Hold is not checked across asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks view_clk]
# Hold is not checked across asynchronous clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# Hold is not checked across asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
