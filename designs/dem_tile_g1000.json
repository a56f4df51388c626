{
  "top": "dem_tile",
  "files": [
    "rtl/dem_clock_gate.v",
    "rtl/dem_sample_split.v",
    "rtl/dem_lsb_delay.v",
    "rtl/dem_coef_bank.v",
    "rtl/dem_tiebreak.v",
    "rtl/dem_element_filter.v",
    "rtl/dem_pair_compare.v",
    "rtl/dem_rank_select.v",
    "rtl/dem_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dem_tile_tb",
    "files": [
      "model/dem_tile_model.sv",
      "tb/dem_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=extremes",
      "+test=swap",
      "+test=reset",
      "+test=idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dem_tile_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dem_tile/setup.tcl",
    "sdc": [
      "constraints/dem_tile_g1000/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
