{
  "top": "huron_bge",
  "files": [
    "build/metal/src/rtl/bge_sync.sv",
    "build/metal/src/rtl/bge_rst_sync.sv",
    "build/metal/src/rtl/bge_icg.sv",
    "build/metal/src/rtl/bge_clk_mux.sv",
    "build/metal/src/rtl/bge_ram_1r1w_64x64.sv",
    "build/metal/src/rtl/bge_ram_1r1w_128x64.sv",
    "build/metal/src/rtl/bge_ram_1rw_64x256.sv",
    "build/metal/src/rtl/bge_desc_fifo.sv",
    "build/metal/src/rtl/bge_splitter.sv",
    "build/metal/src/rtl/bge_req_port.sv",
    "build/metal/src/rtl/bge_tag_pool.sv",
    "build/metal/src/rtl/bge_tag_table.sv",
    "build/metal/src/rtl/bge_landing.sv",
    "build/metal/src/rtl/bge_aligner.sv",
    "build/metal/src/rtl/bge_ecc.sv",
    "build/metal/src/rtl/bge_spad_port.sv",
    "build/metal/src/rtl/bge_counters.sv",
    "build/metal/src/rtl/bge_cpl_fifo.sv",
    "build/metal/src/rtl/bge_csr.sv",
    "build/metal/src/rtl/bge_wake.sv",
    "build/metal/src/rtl/bge_sequencer.sv",
    "build/metal/src/rtl/bge_csr_core.sv",
    "build/metal/src/rtl/huron_bge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "tile_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
      "port": "tile_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "huron_bge_tb",
    "files": [
      "build/metal/src/tb/huron_bge_tb.sv"
    ],
    "inc": [
      "build/metal/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=contexts_full",
      "+test=events_blocked",
      "+test=csr",
      "+test=core_reset",
      "+test=tile_reset,event_lost",
      "+test=resets_alone",
      "+test=resets_random",
      "+test=resets_random +tile_period_ns=2.5",
      "+test=merge_two,strays",
      "+test=gating",
      "+test=quiesce"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bge_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
