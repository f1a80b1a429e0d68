name,figure,value
harmonic_analyzer,bench_record_latency_ns,214334
harmonic_analyzer,bench_transform_cycles,4939
harmonic_analyzer,bench_writeback_cycles,11
harmonic_analyzer,cell_area_um2,799443
harmonic_analyzer,core_area_um2,4.50414e+06
harmonic_analyzer,die_area_um2,4.68749e+06
harmonic_analyzer,excepted_endpoints,18210
harmonic_analyzer,exceptions,32
harmonic_analyzer,hold_slack_ns,0.101765
harmonic_analyzer,max_delays_ns,20.036
harmonic_analyzer,period_ns,9.864
harmonic_analyzer,power_mw,20.5597
harmonic_analyzer,setup_slack_ns,1.19344
harmonic_analyzer,synth_cells,37274
harmonic_analyzer,timed_endpoints,51419
harmonic_analyzer,wire_length_um,3.68451e+06
harmonic_analyzer_fast,bench_record_latency_ns,188725
harmonic_analyzer_fast,bench_transform_cycles,4937
harmonic_analyzer_fast,bench_writeback_cycles,11
harmonic_analyzer_fast,cell_area_um2,799443
harmonic_analyzer_fast,core_area_um2,4.50414e+06
harmonic_analyzer_fast,die_area_um2,4.68749e+06
harmonic_analyzer_fast,excepted_endpoints,18210
harmonic_analyzer_fast,exceptions,32
harmonic_analyzer_fast,hold_slack_ns,0.101765
harmonic_analyzer_fast,max_delays_ns,18.852
harmonic_analyzer_fast,period_ns,8.68
harmonic_analyzer_fast,power_mw,21.1197
harmonic_analyzer_fast,setup_slack_ns,0.044436
harmonic_analyzer_fast,synth_cells,37274
harmonic_analyzer_fast,timed_endpoints,51419
harmonic_analyzer_fast,wire_length_um,3.68451e+06
