name,figure,value
pgen_part,bench_cycles,1728
pgen_part,bench_fail_return_cycles,6
pgen_part,bench_mvectors_per_s,250
pgen_part,bench_workload_from_ns,34832
pgen_part,bench_workload_to_ns,48648
pgen_part,cell_area_um2,464953
pgen_part,core_area_um2,1.21722e+06
pgen_part,die_area_um2,1.22966e+06
pgen_part,excepted_endpoints,0
pgen_part,exceptions,5
pgen_part,hold_slack_ns,0.148164
pgen_part,period_ns,8
pgen_part,power_mw,25.5803
pgen_part,setup_slack_ns,0.76929
pgen_part,synth_cells,18314
pgen_part,timed_endpoints,38082
pgen_part,wire_length_um,1.71388e+06
pgen_part_300,bench_cycles,1728
pgen_part_300,bench_fail_return_cycles,6
pgen_part_300,bench_mvectors_per_s,300
pgen_part_300,bench_workload_from_ns,34303
pgen_part_300,bench_workload_to_ns,45815
pgen_part_300,cell_area_um2,464953
pgen_part_300,core_area_um2,1.21722e+06
pgen_part_300,die_area_um2,1.22966e+06
pgen_part_300,excepted_endpoints,0
pgen_part_300,exceptions,5
pgen_part_300,hold_slack_ns,0.148164
pgen_part_300,period_ns,6.666
pgen_part_300,power_mw,30.6991
pgen_part_300,setup_slack_ns,0.27359
pgen_part_300,synth_cells,18314
pgen_part_300,timed_endpoints,38082
pgen_part_300,wire_length_um,1.71388e+06
pgen_part_eco,bench_cycles,1728
pgen_part_eco,bench_fail_return_cycles,6
pgen_part_eco,bench_mvectors_per_s,250
pgen_part_eco,bench_workload_from_ns,34328
pgen_part_eco,bench_workload_to_ns,48144
pgen_part_eco,cell_area_um2,448177
pgen_part_eco,core_area_um2,1.2106e+06
pgen_part_eco,die_area_um2,1.22522e+06
pgen_part_eco,excepted_endpoints,0
pgen_part_eco,exceptions,5
pgen_part_eco,hold_slack_ns,0.143819
pgen_part_eco,period_ns,8
pgen_part_eco,power_mw,11.71
pgen_part_eco,setup_slack_ns,0.257788
pgen_part_eco,synth_cells,18812
pgen_part_eco,timed_endpoints,37443
pgen_part_eco,wire_length_um,1.69119e+06
pgen_top,bench_cycles,1728
pgen_top,bench_fail_return_cycles,6
pgen_top,bench_mvectors_per_s,250
pgen_top,bench_workload_from_ns,34832
pgen_top,bench_workload_to_ns,48648
pgen_top,cell_area_um2,397622
pgen_top,core_area_um2,6.47371e+06
pgen_top,die_area_um2,6.54091e+06
pgen_top,excepted_endpoints,6020
pgen_top,exceptions,11
pgen_top,hold_slack_ns,0.073963
pgen_top,max_delays_ns,8
pgen_top,period_ns,8
pgen_top,power_mw,121.572
pgen_top,setup_slack_ns,1.50169
pgen_top,synth_cells,11890
pgen_top,timed_endpoints,37869
pgen_top,wire_length_um,1.98409e+06
pgen_top_300,bench_cycles,1728
pgen_top_300,bench_fail_return_cycles,6
pgen_top_300,bench_mvectors_per_s,300
pgen_top_300,bench_workload_from_ns,34303
pgen_top_300,bench_workload_to_ns,45815
pgen_top_300,cell_area_um2,397622
pgen_top_300,core_area_um2,6.47371e+06
pgen_top_300,die_area_um2,6.54091e+06
pgen_top_300,excepted_endpoints,6020
pgen_top_300,exceptions,11
pgen_top_300,hold_slack_ns,0.073963
pgen_top_300,max_delays_ns,6.666
pgen_top_300,period_ns,6.666
pgen_top_300,power_mw,145.827
pgen_top_300,setup_slack_ns,0.167688
pgen_top_300,synth_cells,11890
pgen_top_300,timed_endpoints,37869
pgen_top_300,wire_length_um,1.98409e+06
pgen_top_eco,bench_cycles,1728
pgen_top_eco,bench_fail_return_cycles,6
pgen_top_eco,bench_mvectors_per_s,250
pgen_top_eco,bench_workload_from_ns,34328
pgen_top_eco,bench_workload_to_ns,48144
pgen_top_eco,cell_area_um2,355713
pgen_top_eco,core_area_um2,6.40585e+06
pgen_top_eco,die_area_um2,6.47287e+06
pgen_top_eco,excepted_endpoints,5392
pgen_top_eco,exceptions,11
pgen_top_eco,hold_slack_ns,0.028446
pgen_top_eco,max_delays_ns,8
pgen_top_eco,period_ns,8
pgen_top_eco,power_mw,62.6315
pgen_top_eco,setup_slack_ns,0.350048
pgen_top_eco,synth_cells,11675
pgen_top_eco,timed_endpoints,33876
pgen_top_eco,wire_length_um,1.88841e+06
pgen_top_fix,bench_cycles,1728
pgen_top_fix,bench_fail_return_cycles,6
pgen_top_fix,bench_mvectors_per_s,250
pgen_top_fix,bench_workload_from_ns,34328
pgen_top_fix,bench_workload_to_ns,48144
pgen_top_fix,cell_area_um2,355713
pgen_top_fix,core_area_um2,6.40585e+06
pgen_top_fix,die_area_um2,6.47287e+06
pgen_top_fix,excepted_endpoints,5392
pgen_top_fix,exceptions,11
pgen_top_fix,hold_slack_ns,0.028446
pgen_top_fix,max_delays_ns,8
pgen_top_fix,period_ns,8
pgen_top_fix,power_mw,62.634
pgen_top_fix,setup_slack_ns,0.350048
pgen_top_fix,synth_cells,11606
pgen_top_fix,timed_endpoints,33876
pgen_top_fix,wire_length_um,1.88946e+06
