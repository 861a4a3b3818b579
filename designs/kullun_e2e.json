{
  "top": "kullun_e2e",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/sram_1r1w_128x64.v",
    "rtl/common/sync_bit.v",
    "rtl/common/sync_reset.v",
    "rtl/msg/msg_admission.v",
    "rtl/msg/msg_free_list.v",
    "rtl/msg/msg_retire_queue.v",
    "rtl/msg/msg_unit.v",
    "rtl/slice/ack_coalescer.v",
    "rtl/slice/ack_history.v",
    "rtl/slice/ack_link.v",
    "rtl/slice/coalesce_entry.v",
    "rtl/slice/context_update.v",
    "rtl/slice/first_set_encoder.v",
    "rtl/slice/index_decoder.v",
    "rtl/slice/node_slice.v",
    "rtl/slice/round_robin_picker.v",
    "rtl/top/ack_buffer.v",
    "rtl/top/egress.v",
    "rtl/top/event_counter.v",
    "rtl/top/ingress.v",
    "rtl/top/kullun_e2e.v",
    "rtl/top/register_block.v",
    "rtl/top/reset_control.v",
    "rtl/top/ring_bridge.v",
    "rtl/top/ring_station.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kullun_e2e_tb",
    "files": [
      "tb/e2e_bench_pkg.sv",
      "tb/e2e_reference_model.sv",
      "tb/kullun_e2e_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=one_node",
      "+test=workload",
      "+test=refusals",
      "+test=hazards",
      "+test=acks",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=line_rate",
      "+test=queue_fill",
      "+test=queue_hazards"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/e2e_reference_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "node_slice",
    "msg_unit"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kullun_e2e/config.mk",
    "sdc": [
      "constraints/kullun_e2e.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
