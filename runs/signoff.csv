name,figure,value
trace_renderer,bench_drain_cycles,512
trace_renderer,bench_merge_words_per_kcycle,1833
trace_renderer,bench_narrow_merge_words_per_kcycle,1874
trace_renderer,cell_area_um2,506110
trace_renderer,core_area_um2,3.50468e+06
trace_renderer,die_area_um2,3.53964e+06
trace_renderer,excepted_endpoints,1077
trace_renderer,exceptions,15
trace_renderer,hold_slack_ns,0.149853
trace_renderer,max_delays_ns,13.333
trace_renderer,period_ns,13.333
trace_renderer,power_mw,125.906
trace_renderer,setup_slack_ns,1.31393
trace_renderer,synth_cells,38127
trace_renderer,timed_endpoints,37600
trace_renderer,wire_length_um,2.68503e+06
trace_renderer-eco1,bench_drain_cycles,512
trace_renderer-eco1,bench_merge_words_per_kcycle,1833
trace_renderer-eco1,bench_narrow_merge_words_per_kcycle,1874
trace_renderer-eco1,cell_area_um2,508594
trace_renderer-eco1,core_area_um2,3.50468e+06
trace_renderer-eco1,die_area_um2,3.53964e+06
trace_renderer-eco1,excepted_endpoints,1077
trace_renderer-eco1,exceptions,15
trace_renderer-eco1,hold_slack_ns,0.133715
trace_renderer-eco1,max_delays_ns,13.333
trace_renderer-eco1,period_ns,13.333
trace_renderer-eco1,power_mw,126.087
trace_renderer-eco1,setup_slack_ns,1.31475
trace_renderer-eco1,synth_cells,38183
trace_renderer-eco1,timed_endpoints,37748
trace_renderer-eco1,wire_length_um,2.72195e+06
