{
  "top": "wce_top",
  "files": [
    "rtl/wce_pkg.sv",
    "rtl/wce_clock_gate.sv",
    "rtl/wce_sync.sv",
    "rtl/wce_tile_input_transform.sv",
    "rtl/wce_tile_multiply.sv",
    "rtl/wce_tile_output_transform.sv",
    "rtl/wce_tile_requant.sv",
    "rtl/wce_tile.sv",
    "rtl/wce_sram_256x128.sv",
    "rtl/wce_sram_256x256.sv",
    "rtl/wce_act_placement.sv",
    "rtl/wce_act_writer.sv",
    "rtl/wce_aligner.sv",
    "rtl/wce_act_buffer.sv",
    "rtl/wce_kernel_store.sv",
    "rtl/wce_ring_node.sv",
    "rtl/wce_config.sv",
    "rtl/wce_reset_pipeline.sv",
    "rtl/wce_sequencer.sv",
    "rtl/wce_distribution.sv",
    "rtl/wce_readout.sv",
    "rtl/wce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "wce_tb",
    "files": [
      "tb/fakeram_256x128.sv",
      "tb/fakeram7_256x256.sv",
      "tb/wce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=floor",
      "+test=exact",
      "+test=drain,weight_end",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring,ring_answers,ring_held",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "wce_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/wce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "channel_rate_7x7",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
