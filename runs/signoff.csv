name,figure,value
felsite_chip,bench_clocks_per_pixel,4
felsite_chip,bench_cycles,70625
felsite_chip,bench_latency_excess_clocks,47
felsite_chip,bench_march_end_ns,106765
felsite_chip,bench_march_start_ns,4355
felsite_chip,cell_area_um2,655220
felsite_chip,core_area_um2,7.15694e+06
felsite_chip,die_area_um2,1.14739e+07
felsite_chip,excepted_endpoints,6666
felsite_chip,exceptions,23
felsite_chip,hold_slack_ns,0.10883
felsite_chip,max_delays_ns,70
felsite_chip,period_ns,10
felsite_chip,power_mw,52.4929
felsite_chip,setup_slack_ns,0.277947
felsite_chip,synth_cells,27074
felsite_chip,timed_endpoints,51181
felsite_chip,wire_length_um,2.79142e+06
felsite_chip-eco1,bench_clocks_per_pixel,4
felsite_chip-eco1,bench_cycles,70625
felsite_chip-eco1,bench_latency_excess_clocks,47
felsite_chip-eco1,bench_march_end_ns,106765
felsite_chip-eco1,bench_march_start_ns,4355
felsite_chip-eco1,cell_area_um2,655220
felsite_chip-eco1,core_area_um2,7.15694e+06
felsite_chip-eco1,die_area_um2,1.14739e+07
felsite_chip-eco1,excepted_endpoints,6666
felsite_chip-eco1,exceptions,23
felsite_chip-eco1,hold_slack_ns,0.10883
felsite_chip-eco1,max_delays_ns,70
felsite_chip-eco1,period_ns,10
felsite_chip-eco1,power_mw,52.4946
felsite_chip-eco1,setup_slack_ns,0.277947
felsite_chip-eco1,synth_cells,27074
felsite_chip-eco1,timed_endpoints,51181
felsite_chip-eco1,wire_length_um,2.79092e+06
felsite_chip-eco2,bench_clocks_per_pixel,4
felsite_chip-eco2,bench_cycles,70625
felsite_chip-eco2,bench_latency_excess_clocks,47
felsite_chip-eco2,bench_march_end_ns,106765
felsite_chip-eco2,bench_march_start_ns,4355
felsite_chip-eco2,cell_area_um2,654739
felsite_chip-eco2,core_area_um2,7.15694e+06
felsite_chip-eco2,die_area_um2,1.14739e+07
felsite_chip-eco2,excepted_endpoints,6666
felsite_chip-eco2,exceptions,23
felsite_chip-eco2,hold_slack_ns,0.10883
felsite_chip-eco2,max_delays_ns,70
felsite_chip-eco2,period_ns,10
felsite_chip-eco2,power_mw,52.4934
felsite_chip-eco2,setup_slack_ns,0.277947
felsite_chip-eco2,synth_cells,27074
felsite_chip-eco2,timed_endpoints,51181
felsite_chip-eco2,wire_length_um,2.78479e+06
felsite_chip-eco3,bench_clocks_per_pixel,4
felsite_chip-eco3,bench_cycles,70625
felsite_chip-eco3,bench_latency_excess_clocks,47
felsite_chip-eco3,bench_march_end_ns,106765
felsite_chip-eco3,bench_march_start_ns,4355
felsite_chip-eco3,bench_peak_end_ns,590175
felsite_chip-eco3,bench_peak_start_ns,496735
felsite_chip-eco3,cell_area_um2,654890
felsite_chip-eco3,core_area_um2,7.15694e+06
felsite_chip-eco3,die_area_um2,1.14739e+07
felsite_chip-eco3,excepted_endpoints,6666
felsite_chip-eco3,exceptions,23
felsite_chip-eco3,hold_slack_ns,0.10883
felsite_chip-eco3,max_delays_ns,70
felsite_chip-eco3,period_ns,10
felsite_chip-eco3,power_mw,60.4555
felsite_chip-eco3,setup_slack_ns,0.277946
felsite_chip-eco3,synth_cells,27093
felsite_chip-eco3,timed_endpoints,51181
felsite_chip-eco3,wire_length_um,2.7872e+06
felsite_chip-eco4,bench_clocks_per_pixel,4
felsite_chip-eco4,bench_cycles,70625
felsite_chip-eco4,bench_latency_excess_clocks,47
felsite_chip-eco4,bench_march_end_ns,106765
felsite_chip-eco4,bench_march_start_ns,4355
felsite_chip-eco4,bench_peak_end_ns,590175
felsite_chip-eco4,bench_peak_start_ns,496735
felsite_chip-eco4,cell_area_um2,654890
felsite_chip-eco4,core_area_um2,7.15694e+06
felsite_chip-eco4,die_area_um2,1.14739e+07
felsite_chip-eco4,excepted_endpoints,6666
felsite_chip-eco4,exceptions,23
felsite_chip-eco4,hold_slack_ns,0.10883
felsite_chip-eco4,max_delays_ns,70
felsite_chip-eco4,period_ns,10
felsite_chip-eco4,power_mw,60.4555
felsite_chip-eco4,setup_slack_ns,0.277946
felsite_chip-eco4,synth_cells,27093
felsite_chip-eco4,timed_endpoints,51181
felsite_chip-eco4,wire_length_um,2.7872e+06
