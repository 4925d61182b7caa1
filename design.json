{
  "top": "hemipode_vdc",
  "files": [
    "rtl/vdc_pkg.sv",
    "rtl/vdc_sync.sv",
    "rtl/vdc_reset_sync.sv",
    "rtl/vdc_clock_gate.sv",
    "rtl/vdc_sram_256x128.sv",
    "rtl/vdc_sram_256x64.sv",
    "rtl/vdc_tag_way.sv",
    "rtl/vdc_data_bank.sv",
    "rtl/vdc_hit.sv",
    "rtl/vdc_plb.sv",
    "rtl/vdc_arbiter.sv",
    "rtl/vdc_port.sv",
    "rtl/vdc_miss.sv",
    "rtl/vdc_ctrl.sv",
    "rtl/vdc_apb.sv",
    "rtl/hemipode_vdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hemipode_vdc_tb",
    "files": [
      "tb/vdc_tb_pkg.sv",
      "tb/hemipode_vdc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=store_stream",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=conflict +seed=3",
      "+test=plb +seed=4",
      "+test=miss +seed=5",
      "+test=hazard +seed=6",
      "+test=apb +seed=7",
      "+test=errors +seed=8 +coverage",
      "+test=reset +seed=9",
      "+test=reset_sweep +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
