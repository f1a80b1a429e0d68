name,figure,value
harmonic_analyzer,bench_record_latency_ns,214344
harmonic_analyzer,bench_transform_cycles,4940
harmonic_analyzer,bench_writeback_cycles,11
harmonic_analyzer,cell_area_um2,772417
harmonic_analyzer,core_area_um2,4.50414e+06
harmonic_analyzer,die_area_um2,4.68749e+06
harmonic_analyzer,excepted_endpoints,18248
harmonic_analyzer,exceptions,32
harmonic_analyzer,hold_slack_ns,0.102495
harmonic_analyzer,max_delays_ns,20.036
harmonic_analyzer,period_ns,9.864
harmonic_analyzer,power_mw,19.8636
harmonic_analyzer,setup_slack_ns,0.674906
harmonic_analyzer,synth_cells,37075
harmonic_analyzer,timed_endpoints,50768
harmonic_analyzer,wire_length_um,3.54934e+06
