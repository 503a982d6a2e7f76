{
  "top": "visor_fcp",
  "files": [
    "build/rev/eco2/rtl/fcp_clock_gate.sv",
    "build/rev/eco2/rtl/fcp_bit_sync.sv",
    "build/rev/eco2/rtl/fcp_reset_sync.sv",
    "build/rev/eco2/rtl/fcp_fifo.sv",
    "build/rev/eco2/rtl/fcp_sram_256x128.sv",
    "build/rev/eco2/rtl/fcp_regfile_128x64.sv",
    "build/rev/eco2/rtl/fcp_bank_arbiter.sv",
    "build/rev/eco2/rtl/fcp_bank_slice.sv",
    "build/rev/eco2/rtl/fcp_bank.sv",
    "build/rev/eco2/rtl/fcp_intake.sv",
    "build/rev/eco2/rtl/fcp_hash.sv",
    "build/rev/eco2/rtl/fcp_update_split.sv",
    "build/rev/eco2/rtl/fcp_broadcast.sv",
    "build/rev/eco2/rtl/fcp_handshake_source.sv",
    "build/rev/eco2/rtl/fcp_handshake_sink.sv",
    "build/rev/eco2/rtl/fcp_settings.sv",
    "build/rev/eco2/rtl/fcp_status.sv",
    "build/rev/eco2/rtl/fcp_ring_node.sv",
    "build/rev/eco2/rtl/fcp_ring.sv",
    "build/rev/eco2/rtl/fcp_control.sv",
    "build/rev/eco2/rtl/fcp_response_capture.sv",
    "build/rev/eco2/rtl/fcp_cache_channel.sv",
    "build/rev/eco2/rtl/fcp_pin_tracker.sv",
    "build/rev/eco2/rtl/fcp_in_order.sv",
    "build/rev/eco2/rtl/fcp_window.sv",
    "build/rev/eco2/rtl/fcp_order.sv",
    "build/rev/eco2/rtl/visor_fcp.sv"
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
      "+test=eco2_parity",
      "+test=stray_updates",
      "+test=count_limit",
      "+test=eco2_threshold,eco2_reset_reload,status_reset"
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
