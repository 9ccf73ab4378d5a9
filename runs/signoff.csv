name,figure,value
trace_renderer,bench_drain_cycles,512
trace_renderer,bench_merge_words_per_kcycle,1834
trace_renderer,bench_narrow_merge_words_per_kcycle,1876
trace_renderer,cell_area_um2,512974
trace_renderer,core_area_um2,3.46572e+06
trace_renderer,die_area_um2,3.50522e+06
trace_renderer,excepted_endpoints,1013
trace_renderer,exceptions,15
trace_renderer,hold_slack_ns,0.132042
trace_renderer,max_delays_ns,13.333
trace_renderer,period_ns,13.333
trace_renderer,power_mw,125.992
trace_renderer,setup_slack_ns,0.691887
trace_renderer,synth_cells,38457
trace_renderer,timed_endpoints,34701
trace_renderer,wire_length_um,2.72355e+06
