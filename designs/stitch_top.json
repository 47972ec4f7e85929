{
  "top": "stitch_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/tile/tile_pkg.sv",
    "rtl/tile/stream_fifo.sv",
    "rtl/tile/word_sequencer.sv",
    "rtl/tile/fetch_splitter.sv",
    "rtl/tile/watermark_gate.sv",
    "rtl/tile/neighbour_requester.sv",
    "rtl/tile/request_queue.sv",
    "rtl/tile/store_arbiter.sv",
    "rtl/tile/response_router.sv",
    "rtl/tile/segment_rotator.sv",
    "rtl/tile/stitch_tile.sv",
    "rtl/common/reset_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/reset_copy.sv",
    "rtl/top/spine_link.sv",
    "rtl/top/spine.sv",
    "rtl/top/watermark_regs.sv",
    "rtl/top/held_counter.sv",
    "rtl/top/register_file.sv",
    "rtl/top/held_address.sv",
    "rtl/top/axi_interface.sv",
    "rtl/top/axi_regs.sv",
    "rtl/top/stitch_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.832,
      "target_ns": 0.833
    },
    {
      "port": "axi_clk",
      "period_ns": 1.664,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stitch_tb",
    "files": [
      "tb/stitch_ref_pkg.sv",
      "tb/stitch_bench_pkg.sv",
      "tb/stitch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=neighbour",
      "+test=backtoback",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=edges",
      "+test=watermark",
      "+test=corereset",
      "+test=axireset",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "stitch_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/stitch_top/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
