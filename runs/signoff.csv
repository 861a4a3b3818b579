name,figure,value
node_slice,bench_latency_cycles,16
node_slice,bench_ops_per_kcycle,1000
node_slice,cell_area_um2,2897.47
node_slice,core_area_um2,7421.8
node_slice,die_area_um2,7809.05
node_slice,excepted_endpoints,0
node_slice,exceptions,4
node_slice,hold_slack_ns,0.005725
node_slice,period_ns,1.0666
node_slice,power_mw,39.3798
node_slice,setup_slack_ns,0.059639
node_slice,synth_cells,17237
node_slice,timed_endpoints,16102
node_slice,wire_length_um,140071
