name,figure,value
foggia,bench_axis_latency_cycles,37
foggia,bench_evaluation_cycles,109
foggia,bench_sample_latency_cycles,110
foggia,bench_sustained_end_ns,760595
foggia,bench_sustained_start_ns,287550
foggia,synth_cells,144317
