name,figure,value
gsb,bench_drain_rate,0.5
gsb,bench_fill_latency,2
gsb,bench_load_latency,6
gsb,bench_load_rate,1.5
gsb,bench_store_rate,1
gsb,cell_area_um2,5859.42
gsb,core_area_um2,16951.4
gsb,die_area_um2,18168
gsb,die_aspect_ratio,2
gsb,excepted_endpoints,822
gsb,exceptions,10
gsb,hold_slack_ns,0.008591
gsb,max_delays_ns,21.111
gsb,period_ns,1.111
gsb,power_mw,140.203
gsb,setup_slack_ns,0.003949
gsb,synth_cells,33038
gsb,timed_endpoints,33144
gsb,wire_length_um,502384
gsb_1g0,bench_drain_rate,0.5
gsb_1g0,bench_fill_latency,2
gsb_1g0,bench_load_latency,6
gsb_1g0,bench_load_rate,1.5
gsb_1g0,bench_store_rate,1
gsb_1g0,cell_area_um2,5946.19
gsb_1g0,core_area_um2,16951.4
gsb_1g0,die_area_um2,18168
gsb_1g0,die_aspect_ratio,2
gsb_1g0,excepted_endpoints,830
gsb_1g0,exceptions,12
gsb_1g0,hold_slack_ns,0.006681
gsb_1g0,max_delays_ns,31
gsb_1g0,period_ns,1
gsb_1g0,power_mw,155.87
gsb_1g0,setup_slack_ns,0.007873
gsb_1g0,synth_cells,33182
gsb_1g0,timed_endpoints,33176
gsb_1g0,wire_length_um,496912
gsb_eco1,bench_drain_rate,0.5
gsb_eco1,bench_fill_latency,2
gsb_eco1,bench_load_latency,6
gsb_eco1,bench_load_rate,1.5
gsb_eco1,bench_store_rate,1
gsb_eco1,cell_area_um2,5869.27
gsb_eco1,core_area_um2,16951.4
gsb_eco1,die_area_um2,18168
gsb_eco1,die_aspect_ratio,2
gsb_eco1,excepted_endpoints,822
gsb_eco1,exceptions,10
gsb_eco1,hold_slack_ns,0.008585
gsb_eco1,max_delays_ns,21.111
gsb_eco1,period_ns,1.111
gsb_eco1,power_mw,140.197
gsb_eco1,setup_slack_ns,0.003404
gsb_eco1,synth_cells,33045
gsb_eco1,timed_endpoints,33144
gsb_eco1,wire_length_um,503086
gsb_eco2,bench_drain_rate,0.5
gsb_eco2,bench_fill_latency,2
gsb_eco2,bench_load_latency,6
gsb_eco2,bench_load_rate,1.5
gsb_eco2,bench_store_rate,1
gsb_eco2,cell_area_um2,5875.84
gsb_eco2,core_area_um2,16951.4
gsb_eco2,die_area_um2,18168
gsb_eco2,die_aspect_ratio,2
gsb_eco2,excepted_endpoints,830
gsb_eco2,exceptions,12
gsb_eco2,hold_slack_ns,0.009521
gsb_eco2,max_delays_ns,31.111
gsb_eco2,period_ns,1.111
gsb_eco2,power_mw,140.197
gsb_eco2,setup_slack_ns,0.006171
gsb_eco2,synth_cells,33182
gsb_eco2,timed_endpoints,33176
gsb_eco2,wire_length_um,503292
