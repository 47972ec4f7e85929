{
  "top": "stitch_tile",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_mux.sv",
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
    "rtl/tile/stitch_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.832,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stitch_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/reset_copy.sv",
      "rtl/top/spine_link.sv",
      "rtl/top/spine.sv",
      "rtl/top/watermark_regs.sv",
      "rtl/top/register_file.sv",
      "rtl/top/axi_interface.sv",
      "rtl/top/axi_regs.sv",
      "rtl/top/stitch_top.sv",
      "tb/stitch_ref_pkg.sv",
      "tb/stitch_bench_pkg.sv",
      "tb/stitch_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=share",
      "+test=backtoback",
      "+test=watermark",
      "+test=edges",
      "+test=registers",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/stitch_tile/func.sdc"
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
