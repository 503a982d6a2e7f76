{
  "top": "visor_fcp",
  "files": [
    "rtl/fcp_clock_gate.sv",
    "rtl/fcp_bit_sync.sv",
    "rtl/fcp_reset_sync.sv",
    "rtl/fcp_fifo.sv",
    "rtl/fcp_sram_256x128.sv",
    "rtl/fcp_regfile_128x64.sv",
    "rtl/fcp_bank_arbiter.sv",
    "rtl/fcp_bank_slice.sv",
    "rtl/fcp_bank.sv",
    "rtl/fcp_intake.sv",
    "rtl/fcp_hash.sv",
    "rtl/fcp_update_split.sv",
    "rtl/fcp_broadcast.sv",
    "rtl/fcp_handshake_source.sv",
    "rtl/fcp_handshake_sink.sv",
    "rtl/fcp_settings.sv",
    "rtl/fcp_status.sv",
    "rtl/fcp_ring_node.sv",
    "rtl/fcp_ring.sv",
    "rtl/fcp_control.sv",
    "rtl/fcp_response_capture.sv",
    "rtl/fcp_cache_channel.sv",
    "rtl/fcp_pin_tracker.sv",
    "rtl/fcp_in_order.sv",
    "rtl/fcp_window.sv",
    "rtl/fcp_order.sv",
    "rtl/visor_fcp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "visor_fcp_tb",
    "files": [
      "tb/visor_fcp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=tracker_full",
      "+test=new_contexts",
      "+test=inserts",
      "+test=update_split",
      "+test=core_reset,reset_edge,reset_pulse",
      "+test=seed_ring_reset,seed_flush_hold,seed_flush_credits",
      "+test=parity",
      "+test=stray_updates",
      "+test=count_limit",
      "+test=ring,reset_reload,status_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fcp_model.py",
  "macros": [
    "fcp_bank",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/visor_fcp/config.mk",
    "sdc": [
      "constraints/visor_fcp_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
