name,figure,value
vte_tile,bench_attn_from_ns,77448
vte_tile,bench_attn_to_ns,84972
vte_tile,bench_cycles,528391
vte_tile,bench_lanes,4
vte_tile,bench_mlp_from_ns,131777
vte_tile,bench_mlp_to_ns,150029
vte_tile,bench_proj_cycles,98234
vte_tile,cell_area_um2,11733
vte_tile,core_area_um2,73933.7
vte_tile,die_area_um2,73943.5
vte_tile,excepted_endpoints,0
vte_tile,exceptions,2
vte_tile,hold_slack_ns,0.004995
vte_tile,period_ns,0.74
vte_tile,power_mw,34.5212
vte_tile,proj_cycles_at_16_lanes,24558.5
vte_tile,setup_slack_ns,0.002549
vte_tile,synth_cells,56356
vte_tile,timed_endpoints,117333
vte_tile,wire_length_um,1.31691e+06
vte_top,bench_attn_from_ns,54376
vte_top,bench_attn_to_ns,59356
vte_top,bench_cycles,229476
vte_top,bench_lanes,4
vte_top,bench_mlp_from_ns,225931
vte_top,bench_mlp_to_ns,235089
vte_top,bench_proj_cycles,98245
vte_top,cell_area_um2,1952.71
vte_top,core_area_um2,503821
vte_top,die_area_um2,503821
vte_top,excepted_endpoints,1821
vte_top,exceptions,22
vte_top,hold_slack_ns,0.002957
vte_top,max_delays_ns,19.14
vte_top,period_ns,0.74
vte_top,power_mw,217.879
vte_top,proj_cycles_at_16_lanes,24561.2
vte_top,setup_slack_ns,0.004768
vte_top,synth_cells,6827
vte_top,timed_endpoints,20989
vte_top,wire_length_um,326866
