{
  "top": "dem_top",
  "files": [
    "rtl/dem_clock_gate.v",
    "rtl/dem_sample_split.v",
    "rtl/dem_lsb_delay.v",
    "rtl/dem_coef_bank.v",
    "rtl/dem_tiebreak.v",
    "rtl/dem_element_filter.v",
    "rtl/dem_pair_compare.v",
    "rtl/dem_rank_select.v",
    "rtl/dem_tile.v",
    "rtl/dem_sync.v",
    "rtl/dem_reset_sync.v",
    "rtl/dem_clock_mux.v",
    "rtl/dem_port_reg.v",
    "rtl/dem_clamp.v",
    "rtl/dem_cdc.v",
    "rtl/dem_coef_store.v",
    "build/eco/rtl/dem_apb_slave.v",
    "rtl/dem_coef_loader.v",
    "rtl/dem_power_seq.v",
    "build/eco/rtl/dem_mute.v",
    "build/eco/rtl/dem_top.v"
  ],
  "inc": [],
  "defines": [
    "DEM_OFF_CYCLES=2400",
    "DEM_SETTLE_CYCLES=600"
  ],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "srst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dem_top_tb",
    "files": [
      "model/dem_tile_model.sv",
      "tb/dem_top_pmic.sv",
      "build/eco/tb/dem_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": [
      "BENCH_OFF_CYCLES=2400",
      "BENCH_SETTLE_CYCLES=600"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=powerup",
      "+test=band",
      "+test=store_race",
      "+test=srst",
      "+test=prst",
      "+test=pmic",
      "+test=abandon",
      "+test=resets",
      "+test=apb",
      "+test=scanpath",
      "+test=mute"
    ]
  },
  "spec": "doc/mute.rst",
  "model": "model/dem_tile_model.sv",
  "macros": [
    "dem_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dem_top/mute.tcl",
    "sdc": [
      "constraints/dem_top_g1000/func.sdc"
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
