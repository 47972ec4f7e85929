{
  "top": "stitch_top",
  "files": [
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/tile/tile_pkg.sv",
    "build/eco/src/rtl/tile/stream_fifo.sv",
    "build/eco/src/rtl/tile/word_sequencer.sv",
    "build/eco/src/rtl/tile/fetch_splitter.sv",
    "build/eco/src/rtl/tile/watermark_gate.sv",
    "build/eco/src/rtl/tile/neighbour_requester.sv",
    "build/eco/src/rtl/tile/request_queue.sv",
    "build/eco/src/rtl/tile/store_arbiter.sv",
    "build/eco/src/rtl/tile/response_router.sv",
    "build/eco/src/rtl/tile/segment_rotator.sv",
    "build/eco/src/rtl/tile/stitch_tile.sv",
    "build/eco/src/rtl/common/reset_mux.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/reset_copy.sv",
    "build/eco/src/rtl/top/spine_link.sv",
    "build/eco/src/rtl/top/spine.sv",
    "build/eco/src/rtl/top/watermark_regs.sv",
    "build/eco/src/rtl/top/held_counter.sv",
    "build/eco/src/rtl/top/register_file.sv",
    "build/eco/src/rtl/top/held_address.sv",
    "build/eco/src/rtl/top/axi_interface.sv",
    "build/eco/src/rtl/top/axi_regs.sv",
    "build/eco/src/rtl/top/stitch_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "build/eco/src/tb/stitch_ref_pkg.sv",
      "build/eco/src/tb/stitch_bench_pkg.sv",
      "build/eco/src/tb/stitch_tb.sv"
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
    "config": "flow/eco.mk",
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
