# ============================================================================
# msg_unit_taps.ys : taps of one flattened side for the reset ACK proof
# ============================================================================

connect -set tap_track_send         u_unit.track_send[17],u_unit.track_send[16],u_unit.track_send[15],u_unit.track_send[14],u_unit.track_send[13],u_unit.track_send[12],u_unit.track_send[11],u_unit.track_send[10],u_unit.track_send[9],u_unit.track_send[8]
connect -set tap_track_ack          u_unit.track_ack[17],u_unit.track_ack[16],u_unit.track_ack[15],u_unit.track_ack[14],u_unit.track_ack[13],u_unit.track_ack[12],u_unit.track_ack[11],u_unit.track_ack[10],u_unit.track_ack[9],u_unit.track_ack[8]
connect -set tap_track_config       u_unit.track_config[17],u_unit.track_config[16],u_unit.track_config[15],u_unit.track_config[14],u_unit.track_config[13],u_unit.track_config[12],u_unit.track_config[11],u_unit.track_config[10],u_unit.track_config[9],u_unit.track_config[8]
connect -set tap_track_update       u_unit.track_retire_update[17],u_unit.track_retire_update[16],u_unit.track_retire_update[15],u_unit.track_retire_update[14],u_unit.track_retire_update[13],u_unit.track_retire_update[12],u_unit.track_retire_update[11],u_unit.track_retire_update[10],u_unit.track_retire_update[9],u_unit.track_retire_update[8]
connect -set tap_track_complete     u_unit.track_retire_complete[17],u_unit.track_retire_complete[16],u_unit.track_retire_complete[15],u_unit.track_retire_complete[14],u_unit.track_retire_complete[13],u_unit.track_retire_complete[12],u_unit.track_retire_complete[11],u_unit.track_retire_complete[10],u_unit.track_retire_complete[9],u_unit.track_retire_complete[8]
connect -set tap_queued_count       u_unit.track_queued_count[17],u_unit.track_queued_count[16],u_unit.track_queued_count[15],u_unit.track_queued_count[14],u_unit.track_queued_count[13],u_unit.track_queued_count[12],u_unit.track_queued_count[11],u_unit.track_queued_count[10],u_unit.track_queued_count[9],u_unit.track_queued_count[8]
connect -set tap_queued_count_first u_unit.track_queued_count[7]
connect -set tap_op6_is_ack         u_unit.op6_is_ack
connect -set tap_sweep_active       u_unit.sweep_active
connect -set tap_sweep_counter      u_unit.sweep_counter
connect -set tap_north_valid        u_unit.north_valid
connect -set tap_south_valid        u_unit.south_valid
connect -set tap_fill               u_unit.u_retire_queue.fill
connect -set tap_head_valid         u_unit.head_valid
connect -set tap_head_wait          u_unit.head_wait
connect -set tap_ack_refused        u_unit.ack_refused
