name,figure,value
muslin,bench_idle_from_ns,30821
muslin,bench_idle_to_ns,90660
muslin,bench_point_cycles,120
muslin,bench_sample_cycles,2
muslin,bench_workload_from_ns,235910
muslin,bench_workload_to_ns,306916
muslin,cell_area_um2,673260
muslin,core_area_um2,2.31718e+06
muslin,die_area_um2,5.30842e+06
muslin,excepted_endpoints,11614
muslin,exceptions,19
muslin,hold_slack_ns,0.101441
muslin,max_delays_ns,103.332
muslin,multicycles,6
muslin,period_ns,8.333
muslin,power_mw,21.9426
muslin,setup_slack_ns,0.292939
muslin,synth_cells,33743
muslin,timed_endpoints,48789
muslin,wire_length_um,2.04032e+06
muslin4,bench_idle_from_ns,33351
muslin4,bench_idle_to_ns,93180
muslin4,bench_point_cycles,120
muslin4,bench_sample_cycles,2
muslin4,bench_workload_from_ns,375221
muslin4,bench_workload_to_ns,446227
muslin4,cell_area_um2,768573
muslin4,core_area_um2,2.64017e+06
muslin4,die_area_um2,5.78884e+06
muslin4,excepted_endpoints,12798
muslin4,exceptions,19
muslin4,hold_slack_ns,0.098006
muslin4,max_delays_ns,103.332
muslin4,multicycles,6
muslin4,period_ns,8.333
muslin4,power_mw,21.0797
muslin4,setup_slack_ns,0.426978
muslin4,synth_cells,38055
muslin4,timed_endpoints,54749
muslin4,wire_length_um,2.35791e+06
muslin4_lp,bench_idle_from_ns,33351
muslin4_lp,bench_idle_to_ns,93180
muslin4_lp,bench_point_cycles,120
muslin4_lp,bench_sample_cycles,2
muslin4_lp,bench_workload_from_ns,375221
muslin4_lp,bench_workload_to_ns,446227
muslin4_lp,cell_area_um2,746734
muslin4_lp,core_area_um2,2.64017e+06
muslin4_lp,core_power_mw,31.7091
muslin4_lp,die_area_um2,5.78884e+06
muslin4_lp,excepted_endpoints,12814
muslin4_lp,exceptions,19
muslin4_lp,hold_slack_ns,0.111796
muslin4_lp,max_delays_ns,103.332
muslin4_lp,multicycles,6
muslin4_lp,period_ns,8.333
muslin4_lp,power_mw,43.6177
muslin4_lp,setup_slack_ns,0.874209
muslin4_lp,synth_cells,32888
muslin4_lp,timed_endpoints,54804
muslin4_lp,wire_length_um,2.27856e+06
muslin5,bench_idle_from_ns,35881
muslin5,bench_idle_to_ns,95720
muslin5,bench_point_cycles,120
muslin5,bench_sample_cycles,2
muslin5,bench_workload_from_ns,610690
muslin5,bench_workload_to_ns,681679
muslin5,cell_area_um2,881568
muslin5,core_area_um2,3.09795e+06
muslin5,core_power_mw,40.0538
muslin5,die_area_um2,6.46176e+06
muslin5,excepted_endpoints,14556
muslin5,exceptions,19
muslin5,hold_slack_ns,0.090503
muslin5,max_delays_ns,103.332
muslin5,multicycles,6
muslin5,period_ns,8.333
muslin5,power_mw,51.9459
muslin5,setup_slack_ns,0.5066
muslin5,synth_cells,39810
muslin5,timed_endpoints,63437
muslin5,wire_length_um,2.5813e+06
muslin_eco,bench_idle_from_ns,30821
muslin_eco,bench_idle_to_ns,90660
muslin_eco,bench_point_cycles,120
muslin_eco,bench_sample_cycles,2
muslin_eco,bench_workload_from_ns,235910
muslin_eco,bench_workload_to_ns,306916
muslin_eco,cell_area_um2,673260
muslin_eco,core_area_um2,2.31718e+06
muslin_eco,die_area_um2,5.30842e+06
muslin_eco,excepted_endpoints,11620
muslin_eco,exceptions,19
muslin_eco,hold_slack_ns,0.101648
muslin_eco,max_delays_ns,103.332
muslin_eco,multicycles,6
muslin_eco,period_ns,8.333
muslin_eco,power_mw,21.9432
muslin_eco,setup_slack_ns,0.295678
muslin_eco,synth_cells,33761
muslin_eco,timed_endpoints,48807
muslin_eco,wire_length_um,2.04543e+06
