name,figure,value
trg_sector,bench_hits_per_clock,8
trg_sector,bench_latency_clocks,17
trg_sector,bench_words_per_clock,1
trg_sector,bench_workload_end_ns,66234.4
trg_sector,bench_workload_start_ns,47468.8
trg_sector,cell_area_um2,247617
trg_sector,core_area_um2,421079
trg_sector,die_area_um2,435503
trg_sector,excepted_endpoints,0
trg_sector,exceptions,4
trg_sector,hold_slack_ns,0.039158
trg_sector,outline_ratio,1.25007
trg_sector,period_ns,12.5
trg_sector,power_mw,24.9841
trg_sector,setup_slack_ns,0.107947
trg_sector,synth_cells,29219
trg_sector,timed_endpoints,15668
trg_sector,wire_length_um,1.11319e+06
trg_sector_eco,bench_hits_per_clock,8
trg_sector_eco,bench_latency_clocks,17
trg_sector_eco,bench_words_per_clock,1
trg_sector_eco,bench_workload_end_ns,66234.4
trg_sector_eco,bench_workload_start_ns,47468.8
trg_sector_eco,cell_area_um2,255096
trg_sector_eco,core_area_um2,421079
trg_sector_eco,die_area_um2,435503
trg_sector_eco,excepted_endpoints,0
trg_sector_eco,exceptions,4
trg_sector_eco,hold_slack_ns,0.041735
trg_sector_eco,outline_ratio,1.25007
trg_sector_eco,period_ns,12.5
trg_sector_eco,power_mw,25.5179
trg_sector_eco,setup_slack_ns,0.057008
trg_sector_eco,synth_cells,29954
trg_sector_eco,timed_endpoints,15860
trg_sector_eco,wire_length_um,1.24339e+06
trg_top,bench_hits_per_clock,8
trg_top,bench_latency_clocks,17
trg_top,bench_words_per_clock,1
trg_top,bench_workload_end_ns,66234.4
trg_top,bench_workload_start_ns,47468.8
trg_top,cell_area_um2,132767
trg_top,core_area_um2,5.09821e+06
trg_top,die_area_um2,5.19348e+06
trg_top,excepted_endpoints,1048
trg_top,exceptions,23
trg_top,hold_slack_ns,0.0734
trg_top,max_delays_ns,10
trg_top,period_ns,12.5
trg_top,power_mw,176.627
trg_top,setup_slack_ns,0.491605
trg_top,synth_cells,9175
trg_top,timed_endpoints,6878
trg_top,wire_length_um,1.41162e+06
trg_top_eco,bench_hits_per_clock,8
trg_top_eco,bench_latency_clocks,17
trg_top_eco,bench_words_per_clock,1
trg_top_eco,bench_workload_end_ns,66234.4
trg_top_eco,bench_workload_start_ns,47468.8
trg_top_eco,cell_area_um2,132777
trg_top_eco,core_area_um2,5.09821e+06
trg_top_eco,die_area_um2,5.19348e+06
trg_top_eco,excepted_endpoints,1048
trg_top_eco,exceptions,23
trg_top_eco,hold_slack_ns,0.0734
trg_top_eco,max_delays_ns,10
trg_top_eco,period_ns,12.5
trg_top_eco,power_mw,178.773
trg_top_eco,setup_slack_ns,0.523539
trg_top_eco,synth_cells,9175
trg_top_eco,timed_endpoints,6878
trg_top_eco,wire_length_um,1.41157e+06
