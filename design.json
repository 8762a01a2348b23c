{
  "top": "huron_bge",
  "files": [
    "rtl/bge_sync.sv",
    "rtl/bge_rst_sync.sv",
    "rtl/bge_icg.sv",
    "rtl/bge_clk_mux.sv",
    "rtl/bge_ram_1r1w_64x64.sv",
    "rtl/bge_ram_1r1w_128x64.sv",
    "rtl/bge_ram_1rw_64x256.sv",
    "rtl/bge_desc_fifo.sv",
    "rtl/bge_splitter.sv",
    "rtl/bge_req_port.sv",
    "rtl/bge_tag_pool.sv",
    "rtl/bge_tag_table.sv",
    "rtl/bge_landing.sv",
    "rtl/bge_aligner.sv",
    "rtl/bge_ecc.sv",
    "rtl/bge_spad_port.sv",
    "rtl/bge_counters.sv",
    "rtl/bge_cpl_fifo.sv",
    "rtl/bge_csr.sv",
    "rtl/bge_wake.sv",
    "rtl/bge_sequencer.sv",
    "rtl/bge_csr_core.sv",
    "rtl/huron_bge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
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
      "tb/huron_bge_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.888889",
      "+test=contexts_full +period_ns=0.888889",
      "+test=events_blocked +period_ns=0.888889",
      "+test=csr +period_ns=0.888889",
      "+test=core_reset,tile_reset_drain +period_ns=0.888889",
      "+test=tile_reset,event_lost +period_ns=0.888889",
      "+test=resets_alone +period_ns=0.888889",
      "+test=resets_random +period_ns=0.888889",
      "+test=resets_random +tile_period_ns=2.5 +period_ns=0.888889",
      "+test=merge_two,strays +period_ns=0.888889",
      "+test=gating +period_ns=0.888889",
      "+test=quiesce +period_ns=0.888889"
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
