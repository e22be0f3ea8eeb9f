name,figure,value
foggia,bench_axis_latency_cycles,37
foggia,bench_evaluation_cycles,109
foggia,bench_sample_latency_cycles,110
foggia,bench_sustained_end_ns,760595
foggia,bench_sustained_start_ns,287550
foggia,cell_area_um2,1.48805e+06
foggia,core_area_um2,3.33015e+06
foggia,die_area_um2,6.38068e+06
foggia,excepted_endpoints,7628
foggia,exceptions,16
foggia,hold_slack_ns,0.018453
foggia,max_delays_ns,10
foggia,multicycles,10
foggia,period_ns,10
foggia,power_mw,24.0081
foggia,setup_slack_ns,0.01711
foggia,synth_cells,135417
foggia,timed_endpoints,49310
foggia,wire_length_um,5.55465e+06
