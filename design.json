{
  "top": "chibaite_lse",
  "files": [
    "rtl/lse_pkg.sv",
    "rtl/common/lse_clock_gate.sv",
    "rtl/common/lse_clock_mux.sv",
    "rtl/common/lse_ram_128x64.sv",
    "rtl/common/lse_ram_64x64.sv",
    "rtl/common/lse_reset_sync.sv",
    "rtl/common/lse_sync.sv",
    "rtl/partition/lse_access_engine.sv",
    "rtl/partition/lse_address_engine.sv",
    "rtl/partition/lse_bucket_scan.sv",
    "rtl/partition/lse_compare_engine.sv",
    "rtl/partition/lse_context_state.sv",
    "rtl/partition/lse_context_store.sv",
    "rtl/partition/lse_key_intake.sv",
    "rtl/partition/lse_mbist_sequencer.sv",
    "rtl/partition/lse_passthrough.sv",
    "rtl/partition/lse_reciprocal.sv",
    "rtl/partition/lse_response_buffer.sv",
    "rtl/partition/lse_result_sender.sv",
    "rtl/partition/lse_rr_picker.sv",
    "rtl/lse_partition.sv",
    "rtl/top/lse_counter_unit.sv",
    "rtl/top/lse_key_dispatch.sv",
    "rtl/top/lse_mbist_ctrl.sv",
    "rtl/top/lse_queue.sv",
    "rtl/top/lse_reg_file.sv",
    "rtl/top/lse_reg_port.sv",
    "rtl/top/lse_reorder_bist.sv",
    "rtl/top/lse_reorder_window.sv",
    "rtl/top/lse_req_arbiter.sv",
    "rtl/top/lse_result_merge.sv",
    "rtl/top/lse_rsp_crossbar.sv",
    "rtl/top/lse_tap.sv",
    "rtl/chibaite_lse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chibaite_lse_tb",
    "files": [
      "tb/lse_model_pkg.sv",
      "tb/lse_pins.sv",
      "tb/lse_bench_pkg.sv",
      "tb/chibaite_lse_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=mixed",
      "+test=counters",
      "+test=resets",
      "+test=mbist",
      "+test=coupling +macro_coupling",
      "+test=backpressure",
      "+test=table",
      "+test=random +seed=7",
      "+test=protocol",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lse_model_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/models/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/models/fakeregfile_64x64.sv"
    },
    {
      "name": "lse_partition"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": []
  },
  "goal": {
    "figure": "bench_buckets_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Accelerating Pointer Chasing in 3D-Stacked Memory",
      "Configurable Memory Hierarchies for Energy Efficiency in a Many Core Processor"
    ]
  }
}
