{
  "top": "timewarp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_ctrl.sv",
    "rtl/stream_skid.sv",
    "rtl/ring_slave.sv",
    "rtl/desc_fifo.sv",
    "rtl/frame_sync.sv",
    "rtl/tile_ctrl.sv",
    "rtl/parallax_product.sv",
    "rtl/warp_lane.sv",
    "rtl/bank_xbar.sv",
    "rtl/blend_step.sv",
    "rtl/bank_rmw.sv",
    "rtl/bank_port.sv",
    "rtl/bank_sram.sv",
    "rtl/bank_pair.sv",
    "rtl/resolve.sv",
    "rtl/tile_mover.sv",
    "rtl/timewarp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "timewarp_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_axis_source.sv",
      "tb/tb_axis_sink.sv",
      "tb/tb_ring_master.sv",
      "tb/timewarp_tb.sv",
      "sim/fakeram7_128x64.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=overlap",
      "+test=occlusion",
      "+test=edge_sideways",
      "+test=frames",
      "+test=queue",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=commit",
      "+test=reset_core +ring_period_ns=10.19",
      "+test=reset_ring",
      "+test=reset_min +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/timewarp_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
