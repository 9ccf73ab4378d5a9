name,figure,value
trace_renderer,bench_drain_cycles,512
trace_renderer,bench_merge_words_per_kcycle,1834
trace_renderer,bench_narrow_merge_words_per_kcycle,1876
trace_renderer,cell_area_um2,516652
trace_renderer,core_area_um2,3.45121e+06
trace_renderer,die_area_um2,3.49062e+06
trace_renderer,excepted_endpoints,1077
trace_renderer,exceptions,15
trace_renderer,hold_slack_ns,0.119997
trace_renderer,max_delays_ns,13.333
trace_renderer,period_ns,13.333
trace_renderer,power_mw,125.278
trace_renderer,setup_slack_ns,0.300834
trace_renderer,synth_cells,37686
trace_renderer,timed_endpoints,34734
trace_renderer,wire_length_um,2.64357e+06
