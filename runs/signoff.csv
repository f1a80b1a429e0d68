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
