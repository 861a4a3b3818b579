name,figure,value
kullun_e2e,bench_ack_only_ops_per_kcycle,333
kullun_e2e,bench_ack_requests_per_data,0.326
kullun_e2e,bench_burst_report_delay_cycles,48
kullun_e2e,bench_latency_cycles,16
kullun_e2e,bench_max_report_delay_cycles,464
kullun_e2e,bench_messages_completed_per_kcycle,428
kullun_e2e,bench_ops_per_kcycle,1000
kullun_e2e,bench_sparse_report_delay_cycles,464
kullun_e2e,cell_area_um2,1311.41
kullun_e2e,core_area_um2,58524.1
kullun_e2e,die_area_um2,59685.2
kullun_e2e,excepted_endpoints,428
kullun_e2e,exceptions,12
kullun_e2e,hold_slack_ns,0.010282
kullun_e2e,max_delays_ns,1.0666
kullun_e2e,period_ns,1.0666
kullun_e2e,power_mw,167.113
kullun_e2e,setup_slack_ns,0.114207
kullun_e2e,synth_cells,5156
kullun_e2e,timed_endpoints,11751
kullun_e2e,wire_length_um,134430
kullun_e2e_b0,bench_ack_only_ops_per_kcycle,333
kullun_e2e_b0,bench_ack_requests_per_data,0.326
kullun_e2e_b0,bench_burst_report_delay_cycles,48
kullun_e2e_b0,bench_latency_cycles,16
kullun_e2e_b0,bench_max_report_delay_cycles,464
kullun_e2e_b0,bench_messages_completed_per_kcycle,428
kullun_e2e_b0,bench_ops_per_kcycle,1000
kullun_e2e_b0,bench_sparse_report_delay_cycles,464
kullun_e2e_b0,cell_area_um2,1311.88
kullun_e2e_b0,core_area_um2,58524.1
kullun_e2e_b0,die_area_um2,59685.2
kullun_e2e_b0,excepted_endpoints,428
kullun_e2e_b0,exceptions,12
kullun_e2e_b0,hold_slack_ns,0.010276
kullun_e2e_b0,max_delays_ns,1.0239
kullun_e2e_b0,period_ns,1.0239
kullun_e2e_b0,power_mw,173.716
kullun_e2e_b0,setup_slack_ns,0.090789
kullun_e2e_b0,synth_cells,5156
kullun_e2e_b0,timed_endpoints,11751
kullun_e2e_b0,wire_length_um,134436
msg_unit,bench_ack_only_ops_per_kcycle,333
msg_unit,bench_ack_requests_per_data,0.326
msg_unit,bench_burst_report_delay_cycles,48
msg_unit,bench_latency_cycles,16
msg_unit,bench_max_report_delay_cycles,464
msg_unit,bench_messages_completed_per_kcycle,428
msg_unit,bench_ops_per_kcycle,1000
msg_unit,bench_sparse_report_delay_cycles,464
msg_unit,cell_area_um2,3730.82
msg_unit,core_area_um2,13718.6
msg_unit,die_area_um2,14249.4
msg_unit,excepted_endpoints,0
msg_unit,exceptions,4
msg_unit,hold_slack_ns,0.009146
msg_unit,period_ns,1.0666
msg_unit,power_mw,69.794
msg_unit,setup_slack_ns,0.116256
msg_unit,synth_cells,18725
msg_unit,timed_endpoints,27986
msg_unit,wire_length_um,189528
msg_unit_b0,bench_ack_only_ops_per_kcycle,333
msg_unit_b0,bench_ack_requests_per_data,0.326
msg_unit_b0,bench_burst_report_delay_cycles,48
msg_unit_b0,bench_latency_cycles,16
msg_unit_b0,bench_max_report_delay_cycles,464
msg_unit_b0,bench_messages_completed_per_kcycle,428
msg_unit_b0,bench_ops_per_kcycle,1000
msg_unit_b0,bench_sparse_report_delay_cycles,464
msg_unit_b0,cell_area_um2,3730.82
msg_unit_b0,core_area_um2,13718.6
msg_unit_b0,die_area_um2,14249.4
msg_unit_b0,excepted_endpoints,0
msg_unit_b0,exceptions,4
msg_unit_b0,hold_slack_ns,0.009146
msg_unit_b0,period_ns,1.0239
msg_unit_b0,power_mw,72.5494
msg_unit_b0,setup_slack_ns,0.073556
msg_unit_b0,synth_cells,18725
msg_unit_b0,timed_endpoints,27986
msg_unit_b0,wire_length_um,189528
node_slice,bench_ack_only_ops_per_kcycle,333
node_slice,bench_ack_requests_per_data,0.326
node_slice,bench_burst_report_delay_cycles,48
node_slice,bench_latency_cycles,16
node_slice,bench_max_report_delay_cycles,464
node_slice,bench_messages_completed_per_kcycle,428
node_slice,bench_ops_per_kcycle,1000
node_slice,bench_sparse_report_delay_cycles,464
node_slice,cell_area_um2,2851.15
node_slice,core_area_um2,7421.8
node_slice,die_area_um2,7809.05
node_slice,excepted_endpoints,0
node_slice,exceptions,4
node_slice,hold_slack_ns,0.010288
node_slice,period_ns,1.0666
node_slice,power_mw,23.4128
node_slice,setup_slack_ns,0.029313
node_slice,synth_cells,17633
node_slice,timed_endpoints,16008
node_slice,wire_length_um,143631
node_slice_b0,bench_ack_only_ops_per_kcycle,333
node_slice_b0,bench_ack_requests_per_data,0.326
node_slice_b0,bench_burst_report_delay_cycles,48
node_slice_b0,bench_latency_cycles,16
node_slice_b0,bench_max_report_delay_cycles,464
node_slice_b0,bench_messages_completed_per_kcycle,428
node_slice_b0,bench_ops_per_kcycle,1000
node_slice_b0,bench_sparse_report_delay_cycles,464
node_slice_b0,cell_area_um2,2851.16
node_slice_b0,core_area_um2,7421.8
node_slice_b0,die_area_um2,7809.05
node_slice_b0,excepted_endpoints,0
node_slice_b0,exceptions,4
node_slice_b0,hold_slack_ns,0.010288
node_slice_b0,period_ns,1.0239
node_slice_b0,power_mw,24.3399
node_slice_b0,setup_slack_ns,0.022079
node_slice_b0,synth_cells,17633
node_slice_b0,timed_endpoints,16008
node_slice_b0,wire_length_um,143628
