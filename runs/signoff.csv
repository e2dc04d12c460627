name,figure,value
gsb,bench_drain_rate,0.5
gsb,bench_fill_latency,2
gsb,bench_load_latency,6
gsb,bench_load_rate,1.5
gsb,bench_store_rate,1
gsb,cell_area_um2,5858.9
gsb,core_area_um2,16951.4
gsb,die_area_um2,18168
gsb,die_aspect_ratio,2
gsb,excepted_endpoints,822
gsb,exceptions,10
gsb,hold_slack_ns,0.008602
gsb,max_delays_ns,21.111
gsb,period_ns,1.111
gsb,power_mw,140.198
gsb,setup_slack_ns,0.004057
gsb,synth_cells,33038
gsb,timed_endpoints,33144
gsb,wire_length_um,502351
