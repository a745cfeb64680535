name,figure,value
zbp_part,bench_cycles,297442
zbp_part,bench_idle_end_ns,169880
zbp_part,bench_idle_start_ns,146360
zbp_part,bench_partial_end_ns,268217
zbp_part,bench_partial_start_ns,220060
zbp_part,bench_pass_angles,12
zbp_part,bench_reload_cycles,6154
zbp_part,bench_row_cycles,256
zbp_part,cell_area_um2,351045
zbp_part,core_area_um2,1.36364e+06
zbp_part,die_area_um2,1.41766e+06
zbp_part,excepted_endpoints,0
zbp_part,exceptions,7
zbp_part,hold_slack_ns,0.066571
zbp_part,period_ns,11.76
zbp_part,power_mw,25.118
zbp_part,setup_slack_ns,1.09525
zbp_part,synth_cells,15129
zbp_part,timed_endpoints,17980
zbp_part,wire_length_um,1.03449e+06
zbp_part_a4,bench_cycles,301582
zbp_part_a4,bench_idle_end_ns,194470
zbp_part_a4,bench_idle_start_ns,170950
zbp_part_a4,bench_partial_end_ns,321302
zbp_part_a4,bench_partial_start_ns,273144
zbp_part_a4,bench_pass_angles,16
zbp_part_a4,bench_reload_cycles,8202
zbp_part_a4,bench_row_cycles,256
zbp_part_a4,cell_area_um2,462797
zbp_part_a4,core_area_um2,1.81322e+06
zbp_part_a4,die_area_um2,1.87467e+06
zbp_part_a4,excepted_endpoints,0
zbp_part_a4,exceptions,7
zbp_part_a4,hold_slack_ns,0.067631
zbp_part_a4,period_ns,11.76
zbp_part_a4,power_mw,32.0862
zbp_part_a4,setup_slack_ns,1.43911
zbp_part_a4,synth_cells,20155
zbp_part_a4,timed_endpoints,23536
zbp_part_a4,wire_length_um,1.27467e+06
zbp_top,bench_cycles,297442
zbp_top,bench_idle_end_ns,169880
zbp_top,bench_idle_start_ns,146360
zbp_top,bench_partial_end_ns,268217
zbp_top,bench_partial_start_ns,220060
zbp_top,bench_pass_angles,12
zbp_top,bench_reload_cycles,6154
zbp_top,bench_row_cycles,256
zbp_top,cell_area_um2,975884
zbp_top,core_area_um2,1.27654e+07
zbp_top,die_area_um2,1.3712e+07
zbp_top,excepted_endpoints,6784
zbp_top,exceptions,26
zbp_top,hold_slack_ns,0.071025
zbp_top,max_delays_ns,116.72
zbp_top,period_ns,11.76
zbp_top,power_mw,118.586
zbp_top,reload_cycles_per_12_angles,6154
zbp_top,setup_slack_ns,1.25986
zbp_top,synth_cells,28132
zbp_top,timed_endpoints,65354
zbp_top,wire_length_um,3.71602e+06
zbp_top_a4,bench_cycles,301582
zbp_top_a4,bench_idle_end_ns,194470
zbp_top_a4,bench_idle_start_ns,170950
zbp_top_a4,bench_partial_end_ns,321302
zbp_top_a4,bench_partial_start_ns,273144
zbp_top_a4,bench_pass_angles,16
zbp_top_a4,bench_reload_cycles,8202
zbp_top_a4,bench_row_cycles,256
zbp_top_a4,cell_area_um2,1.00024e+06
zbp_top_a4,core_area_um2,1.54489e+07
zbp_top_a4,die_area_um2,1.64839e+07
zbp_top_a4,excepted_endpoints,6888
zbp_top_a4,exceptions,26
zbp_top_a4,hold_slack_ns,0.073451
zbp_top_a4,max_delays_ns,116.72
zbp_top_a4,period_ns,11.76
zbp_top_a4,power_mw,147.369
zbp_top_a4,reload_cycles_per_12_angles,6151.5
zbp_top_a4,setup_slack_ns,0.664437
zbp_top_a4,synth_cells,28021
zbp_top_a4,timed_endpoints,65854
zbp_top_a4,wire_length_um,3.87388e+06
zbp_top_eco,bench_cycles,297435
zbp_top_eco,bench_idle_end_ns,169786
zbp_top_eco,bench_idle_start_ns,146266
zbp_top_eco,bench_partial_end_ns,268123
zbp_top_eco,bench_partial_start_ns,219966
zbp_top_eco,bench_pass_angles,12
zbp_top_eco,bench_reload_cycles,6154
zbp_top_eco,bench_row_cycles,256
zbp_top_eco,cell_area_um2,964005
zbp_top_eco,core_area_um2,1.27654e+07
zbp_top_eco,die_area_um2,1.3712e+07
zbp_top_eco,excepted_endpoints,6718
zbp_top_eco,exceptions,25
zbp_top_eco,hold_slack_ns,0.083612
zbp_top_eco,max_delays_ns,93.52
zbp_top_eco,period_ns,11.76
zbp_top_eco,power_mw,118.49
zbp_top_eco,reload_cycles_per_12_angles,6154
zbp_top_eco,setup_slack_ns,0.669237
zbp_top_eco,synth_cells,27934
zbp_top_eco,timed_endpoints,65190
zbp_top_eco,wire_length_um,3.50013e+06
