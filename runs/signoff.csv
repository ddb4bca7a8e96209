name,figure,value
ackgen,bench_decisions_per_kcycle,1000
ackgen,bench_headers_per_kcycle,1000
ackgen,bench_latency_cycles,11
ackgen,bench_window_end_ns,45748
ackgen,bench_window_start_ns,41996
ackgen,cell_area_um2,5888.24
ackgen,core_area_um2,19147.6
ackgen,die_area_um2,20379.3
ackgen,excepted_endpoints,912
ackgen,exceptions,12
ackgen,hold_slack_ns,0.010636
ackgen,max_delays_ns,1.25
ackgen,period_ns,1.25
ackgen,power_mw,44.8615
ackgen,setup_slack_ns,0.179071
ackgen,synth_cells,34435
ackgen,timed_endpoints,30398
ackgen,wire_length_um,328943
ackgen_1g,bench_decisions_per_kcycle,1000
ackgen_1g,bench_headers_per_kcycle,1000
ackgen_1g,bench_latency_cycles,11
ackgen_1g,bench_window_end_ns,44842
ackgen_1g,bench_window_start_ns,41840
ackgen_1g,cell_area_um2,6204.39
ackgen_1g,core_area_um2,19147.6
ackgen_1g,die_area_um2,20379.3
ackgen_1g,excepted_endpoints,916
ackgen_1g,exceptions,12
ackgen_1g,hold_slack_ns,0.017306
ackgen_1g,max_delays_ns,1
ackgen_1g,period_ns,1
ackgen_1g,power_mw,55.8516
ackgen_1g,setup_slack_ns,0.05728
ackgen_1g,synth_cells,32999
ackgen_1g,timed_endpoints,30558
ackgen_1g,wire_length_um,351012
ackgen_1g_eco,bench_decisions_per_kcycle,1000
ackgen_1g_eco,bench_headers_per_kcycle,1000
ackgen_1g_eco,bench_latency_cycles,11
ackgen_1g_eco,bench_window_end_ns,44842
ackgen_1g_eco,bench_window_start_ns,41840
ackgen_1g_eco,cell_area_um2,6204.39
ackgen_1g_eco,core_area_um2,19147.6
ackgen_1g_eco,die_area_um2,20379.3
ackgen_1g_eco,excepted_endpoints,920
ackgen_1g_eco,exceptions,12
ackgen_1g_eco,hold_slack_ns,0.017534
ackgen_1g_eco,max_delays_ns,1
ackgen_1g_eco,period_ns,1
ackgen_1g_eco,power_mw,55.895
ackgen_1g_eco,setup_slack_ns,0.057923
ackgen_1g_eco,synth_cells,32877
ackgen_1g_eco,timed_endpoints,30584
ackgen_1g_eco,wire_length_um,353778
ackgen_compact,bench_decisions_per_kcycle,1000
ackgen_compact,bench_headers_per_kcycle,1000
ackgen_compact,bench_latency_cycles,11
ackgen_compact,bench_window_end_ns,45748
ackgen_compact,bench_window_start_ns,41996
ackgen_compact,cell_area_um2,6104.03
ackgen_compact,core_area_um2,15228.5
ackgen_compact,die_area_um2,16329.6
ackgen_compact,excepted_endpoints,920
ackgen_compact,exceptions,12
ackgen_compact,hold_slack_ns,0.022173
ackgen_compact,max_delays_ns,1.25
ackgen_compact,period_ns,1.25
ackgen_compact,power_mw,44.936
ackgen_compact,setup_slack_ns,0.170633
ackgen_compact,synth_cells,33045
ackgen_compact,timed_endpoints,30448
ackgen_compact,wire_length_um,330487
ackgen_compact_lp,bench_decisions_per_kcycle,1000
ackgen_compact_lp,bench_headers_per_kcycle,1000
ackgen_compact_lp,bench_latency_cycles,11
ackgen_compact_lp,bench_window_end_ns,45748
ackgen_compact_lp,bench_window_start_ns,41996
ackgen_compact_lp,cell_area_um2,6147.19
ackgen_compact_lp,core_area_um2,15228.5
ackgen_compact_lp,die_area_um2,16329.6
ackgen_compact_lp,excepted_endpoints,924
ackgen_compact_lp,exceptions,12
ackgen_compact_lp,hold_slack_ns,0.01944
ackgen_compact_lp,max_delays_ns,1.25
ackgen_compact_lp,period_ns,1.25
ackgen_compact_lp,power_mw,44.1647
ackgen_compact_lp,setup_slack_ns,0.145544
ackgen_compact_lp,synth_cells,32948
ackgen_compact_lp,timed_endpoints,30716
ackgen_compact_lp,wire_length_um,328707
ackgen_eco,bench_decisions_per_kcycle,1000
ackgen_eco,bench_headers_per_kcycle,1000
ackgen_eco,bench_latency_cycles,11
ackgen_eco,bench_window_end_ns,45748
ackgen_eco,bench_window_start_ns,41996
ackgen_eco,cell_area_um2,5893.73
ackgen_eco,core_area_um2,19147.6
ackgen_eco,die_area_um2,20379.3
ackgen_eco,excepted_endpoints,916
ackgen_eco,exceptions,12
ackgen_eco,hold_slack_ns,0.010638
ackgen_eco,max_delays_ns,1.25
ackgen_eco,period_ns,1.25
ackgen_eco,power_mw,44.8713
ackgen_eco,setup_slack_ns,0.17908
ackgen_eco,synth_cells,33457
ackgen_eco,timed_endpoints,30402
ackgen_eco,wire_length_um,329535
