{
  "top": "lce",
  "files": [
    "rtl/lce_sync.v",
    "rtl/lce_clock_gate.v",
    "rtl/lce_key_hash.v",
    "rtl/lce_crc32c.v",
    "rtl/lce_sram_ring.v",
    "rtl/lce_sram_tag.v",
    "rtl/lce_sram_slot.v",
    "rtl/lce_ingest.v",
    "rtl/lce_partition.v",
    "rtl/lce_flush.v",
    "rtl/lce_barrier.v",
    "rtl/lce_apply.v",
    "rtl/lce_scoreboard.v",
    "rtl/lce_csr.v",
    "rtl/lce_passthru.v",
    "rtl/lce.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.702,
      "target_ns": 1.702
    },
    {
      "port": "dma_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "port": "dma_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lce_tb",
    "files": [
      "tb/lce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_offsets",
      "+test=crc",
      "+test=lookups",
      "+test=aborts",
      "+test=wrap",
      "+test=axi",
      "+test=errors",
      "+test=csr_passthru",
      "+test=full_ring",
      "+test=ingest_rate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/lce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingest_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
