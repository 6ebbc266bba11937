{
  "top": "rmsc",
  "files": [
    "rtl/rmsc_clkgate.sv",
    "rtl/rmsc_macro_clkgate.sv",
    "rtl/rmsc_sram_256x256.sv",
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
      "+case=workload +seed=1",
      "+case=stalls +seed=2",
      "+case=single +seed=3",
      "+case=geometry +seed=4",
      "+case=stripes +seed=5",
      "+case=classes +seed=6",
      "+case=shadow +seed=7",
      "+case=kernel +seed=8",
      "+case=errors +seed=9",
      "+case=resets +seed=10",
      "+case=fifo +seed=11",
      "+case=axi +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rmsc_model.py",
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": [
        "sim/fakeram7_256x256.sv"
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
    "config": "flow/rmsc_k256/settings.tcl",
    "sdc": [
      "constraints/rmsc_k256_func.sdc"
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
    "RMSC_KERNEL_WIDE=1"
  ]
}
