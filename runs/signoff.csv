name,figure,value
harmonic_analyzer,bench_record_latency_ns,214344
harmonic_analyzer,bench_transform_cycles,4940
harmonic_analyzer,bench_writeback_cycles,11
harmonic_analyzer,cell_area_um2,777931
harmonic_analyzer,core_area_um2,4.50414e+06
harmonic_analyzer,die_area_um2,4.68749e+06
harmonic_analyzer,excepted_endpoints,18424
harmonic_analyzer,exceptions,32
harmonic_analyzer,hold_slack_ns,0.061339
harmonic_analyzer,max_delays_ns,20.036
harmonic_analyzer,period_ns,9.864
harmonic_analyzer,power_mw,20.5273
harmonic_analyzer,setup_slack_ns,0.370085
harmonic_analyzer,synth_cells,37145
harmonic_analyzer,timed_endpoints,51384
harmonic_analyzer,wire_length_um,3.58917e+06
harmonic_analyzer_report_window,bench_record_latency_ns,214344
harmonic_analyzer_report_window,bench_transform_cycles,4940
harmonic_analyzer_report_window,bench_writeback_cycles,11
harmonic_analyzer_report_window,cell_area_um2,777931
harmonic_analyzer_report_window,core_area_um2,4.50414e+06
harmonic_analyzer_report_window,die_area_um2,4.68749e+06
harmonic_analyzer_report_window,excepted_endpoints,18436
harmonic_analyzer_report_window,exceptions,32
harmonic_analyzer_report_window,hold_slack_ns,0.061342
harmonic_analyzer_report_window,max_delays_ns,20.036
harmonic_analyzer_report_window,period_ns,9.864
harmonic_analyzer_report_window,power_mw,20.5276
harmonic_analyzer_report_window,setup_slack_ns,0.370085
harmonic_analyzer_report_window,synth_cells,37162
harmonic_analyzer_report_window,timed_endpoints,51390
harmonic_analyzer_report_window,wire_length_um,3.58999e+06
