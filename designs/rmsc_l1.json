{
  "top": "rmsc",
  "files": [
    "rtl/rmsc_clkgate.sv",
    "rtl/rmsc_macro_clkgate.sv",
    "rtl/rmsc_sram_256x128.sv",
    "rtl/rmsc_rf_128x64.sv",
    "rtl/rmsc_seq.sv",
    "rtl/rmsc_lb.sv",
    "rtl/rmsc_wrf.sv",
    "rtl/rmsc_cls.sv",
    "rtl/rmsc_ks.sv",
    "rtl/rmsc_lane.sv",
    "rtl/rmsc_out.sv",
    "rtl/rmsc_regs.sv",
    "rtl/rmsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rmsc_tb",
    "files": [
      "tb/rmsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=l1/workload +seed=1",
      "+case=l1/stalls +seed=2",
      "+case=l1/single +seed=3",
      "+case=l1/geometry +seed=4",
      "+case=l1/stripes +seed=5",
      "+case=l1/classes +seed=6",
      "+case=l1/shadow +seed=7",
      "+case=l1/kernel +seed=8",
      "+case=l1/errors +seed=9",
      "+case=l1/resets +seed=10",
      "+case=l1/fifo +seed=11",
      "+case=l1/axi +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rmsc_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "sim/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "sim/fakeregfile_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rmsc_l1/settings.tcl",
    "sdc": [
      "constraints/rmsc_l1_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_px_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "RMSC_LANES=1",
    "RMSC_KERNEL_HOLD=1"
  ]
}