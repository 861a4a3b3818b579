name,figure,value
kullun_e2e,bench_ack_only_ops_per_kcycle,333
kullun_e2e,bench_ack_requests_per_data,0.326
kullun_e2e,bench_burst_report_delay_cycles,48
kullun_e2e,bench_latency_cycles,16
kullun_e2e,bench_max_report_delay_cycles,464
kullun_e2e,bench_messages_completed_per_kcycle,428
kullun_e2e,bench_ops_per_kcycle,1000
kullun_e2e,bench_sparse_report_delay_cycles,464
kullun_e2e,cell_area_um2,1220.87
kullun_e2e,core_area_um2,58524.1
kullun_e2e,die_area_um2,59685.2
kullun_e2e,excepted_endpoints,420
kullun_e2e,exceptions,12
kullun_e2e,hold_slack_ns,0.010314
kullun_e2e,max_delays_ns,1.0666
kullun_e2e,period_ns,1.0666
kullun_e2e,power_mw,166.685
kullun_e2e,setup_slack_ns,0.083478
kullun_e2e,synth_cells,4569
kullun_e2e,timed_endpoints,11346
kullun_e2e,wire_length_um,128916
kullun_e2e_b0,bench_ack_only_ops_per_kcycle,333
kullun_e2e_b0,bench_ack_requests_per_data,0.326
kullun_e2e_b0,bench_burst_report_delay_cycles,48
kullun_e2e_b0,bench_latency_cycles,16
kullun_e2e_b0,bench_max_report_delay_cycles,464
kullun_e2e_b0,bench_messages_completed_per_kcycle,428
kullun_e2e_b0,bench_ops_per_kcycle,1000
kullun_e2e_b0,bench_sparse_report_delay_cycles,464
kullun_e2e_b0,cell_area_um2,1220.87
kullun_e2e_b0,core_area_um2,58524.1
kullun_e2e_b0,die_area_um2,59685.2
kullun_e2e_b0,excepted_endpoints,420
kullun_e2e_b0,exceptions,12
kullun_e2e_b0,hold_slack_ns,0.010314
kullun_e2e_b0,max_delays_ns,1.0239
kullun_e2e_b0,period_ns,1.0239
kullun_e2e_b0,power_mw,173.269
kullun_e2e_b0,setup_slack_ns,0.037337
kullun_e2e_b0,synth_cells,4569
kullun_e2e_b0,timed_endpoints,11346
kullun_e2e_b0,wire_length_um,128916
msg_unit,bench_ack_only_ops_per_kcycle,333
msg_unit,bench_ack_requests_per_data,0.326
msg_unit,bench_burst_report_delay_cycles,48
msg_unit,bench_latency_cycles,16
msg_unit,bench_max_report_delay_cycles,464
msg_unit,bench_messages_completed_per_kcycle,428
msg_unit,bench_ops_per_kcycle,1000
msg_unit,bench_sparse_report_delay_cycles,464
msg_unit,cell_area_um2,3697.78
msg_unit,core_area_um2,13718.6
msg_unit,die_area_um2,14249.4
msg_unit,excepted_endpoints,0
msg_unit,exceptions,4
msg_unit,hold_slack_ns,0.006044
msg_unit,period_ns,1.0666
msg_unit,power_mw,69.776
msg_unit,setup_slack_ns,0.121881
msg_unit,synth_cells,18915
msg_unit,timed_endpoints,27986
msg_unit,wire_length_um,187854
msg_unit_b0,bench_ack_only_ops_per_kcycle,333
msg_unit_b0,bench_ack_requests_per_data,0.326
msg_unit_b0,bench_burst_report_delay_cycles,48
msg_unit_b0,bench_latency_cycles,16
msg_unit_b0,bench_max_report_delay_cycles,464
msg_unit_b0,bench_messages_completed_per_kcycle,428
msg_unit_b0,bench_ops_per_kcycle,1000
msg_unit_b0,bench_sparse_report_delay_cycles,464
msg_unit_b0,cell_area_um2,3697.78
msg_unit_b0,core_area_um2,13718.6
msg_unit_b0,die_area_um2,14249.4
msg_unit_b0,excepted_endpoints,0
msg_unit_b0,exceptions,4
msg_unit_b0,hold_slack_ns,0.006044
msg_unit_b0,period_ns,1.0239
msg_unit_b0,power_mw,72.5313
msg_unit_b0,setup_slack_ns,0.098182
msg_unit_b0,synth_cells,18915
msg_unit_b0,timed_endpoints,27986
msg_unit_b0,wire_length_um,187854
node_slice,bench_ack_only_ops_per_kcycle,333
node_slice,bench_ack_requests_per_data,0.326
node_slice,bench_burst_report_delay_cycles,48
node_slice,bench_latency_cycles,16
node_slice,bench_max_report_delay_cycles,464
node_slice,bench_messages_completed_per_kcycle,428
node_slice,bench_ops_per_kcycle,1000
node_slice,bench_sparse_report_delay_cycles,464
node_slice,cell_area_um2,2847.11
node_slice,core_area_um2,7421.8
node_slice,die_area_um2,7809.05
node_slice,excepted_endpoints,0
node_slice,exceptions,4
node_slice,hold_slack_ns,0.008151
node_slice,period_ns,1.0666
node_slice,power_mw,23.3036
node_slice,setup_slack_ns,0.05243
node_slice,synth_cells,17632
node_slice,timed_endpoints,16008
node_slice,wire_length_um,141494
node_slice_b0,bench_ack_only_ops_per_kcycle,333
node_slice_b0,bench_ack_requests_per_data,0.326
node_slice_b0,bench_burst_report_delay_cycles,48
node_slice_b0,bench_latency_cycles,16
node_slice_b0,bench_max_report_delay_cycles,464
node_slice_b0,bench_messages_completed_per_kcycle,428
node_slice_b0,bench_ops_per_kcycle,1000
node_slice_b0,bench_sparse_report_delay_cycles,464
node_slice_b0,cell_area_um2,2847.36
node_slice_b0,core_area_um2,7421.8
node_slice_b0,die_area_um2,7809.05
node_slice_b0,excepted_endpoints,0
node_slice_b0,exceptions,4
node_slice_b0,hold_slack_ns,0.008138
node_slice_b0,period_ns,1.0239
node_slice_b0,power_mw,24.2265
node_slice_b0,setup_slack_ns,0.02639
node_slice_b0,synth_cells,17632
node_slice_b0,timed_endpoints,16008
node_slice_b0,wire_length_um,141493
