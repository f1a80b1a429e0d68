name,figure,value
harmonic_analyzer,bench_record_latency_ns,214344
harmonic_analyzer,bench_transform_cycles,4940
harmonic_analyzer,bench_writeback_cycles,11
harmonic_analyzer,cell_area_um2,758753
harmonic_analyzer,core_area_um2,4.50414e+06
harmonic_analyzer,die_area_um2,4.68749e+06
harmonic_analyzer,excepted_endpoints,17592
harmonic_analyzer,exceptions,32
harmonic_analyzer,hold_slack_ns,0.09026
harmonic_analyzer,max_delays_ns,20.036
harmonic_analyzer,period_ns,9.864
harmonic_analyzer,power_mw,27.0911
harmonic_analyzer,setup_slack_ns,0.356632
harmonic_analyzer,synth_cells,38355
harmonic_analyzer,timed_endpoints,48710
harmonic_analyzer,wire_length_um,3.55197e+06
harmonic_analyzer_window_events,bench_record_latency_ns,214344
harmonic_analyzer_window_events,bench_transform_cycles,4940
harmonic_analyzer_window_events,bench_writeback_cycles,11
harmonic_analyzer_window_events,cell_area_um2,759335
harmonic_analyzer_window_events,core_area_um2,4.50414e+06
harmonic_analyzer_window_events,die_area_um2,4.68749e+06
harmonic_analyzer_window_events,excepted_endpoints,17624
harmonic_analyzer_window_events,exceptions,32
harmonic_analyzer_window_events,hold_slack_ns,0.090262
harmonic_analyzer_window_events,max_delays_ns,20.036
harmonic_analyzer_window_events,period_ns,9.864
harmonic_analyzer_window_events,power_mw,27.1183
harmonic_analyzer_window_events,setup_slack_ns,0.354607
harmonic_analyzer_window_events,synth_cells,38254
harmonic_analyzer_window_events,timed_endpoints,48750
harmonic_analyzer_window_events,wire_length_um,3.56088e+06
