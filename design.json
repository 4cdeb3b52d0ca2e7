{
  "top": "tsb",
  "files": [
    "rtl/common/tsb_pkg.sv",
    "rtl/common/tsb_clock_gate.sv",
    "rtl/common/tsb_sync.sv",
    "rtl/common/tsb_sram.sv",
    "rtl/slice/tsb_slice_rows.sv",
    "rtl/slice/tsb_slice_age.sv",
    "rtl/slice/tsb_slice_store.sv",
    "rtl/slice/tsb_slice_load.sv",
    "rtl/slice/tsb_slice_drain.sv",
    "rtl/slice/tsb_slice_data.sv",
    "rtl/slice/tsb_slice.sv",
    "rtl/top/tsb_reset.sv",
    "rtl/top/tsb_config.sv",
    "rtl/top/tsb_load_port.sv",
    "rtl/top/tsb_store_port.sv",
    "rtl/top/tsb_verdict.sv",
    "rtl/top/tsb_drain.sv",
    "rtl/top/tsb_forward_buffer.sv",
    "rtl/top/tsb_fill_merge.sv",
    "rtl/top/tsb_pass_bus.sv",
    "rtl/top/tsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsb_tb",
    "files": [
      "tb/tsb_tb_pkg.sv",
      "tb/tsb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random,reuse +seed=3 +reuse=tight",
      "+test=directed",
      "+test=stride",
      "+test=backpressure",
      "+test=pressure",
      "+test=config",
      "+test=reset",
      "+test=cfg_transfer",
      "+test=start +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tsb_model.py",
  "macros": [
    "fakeregfile_64x64",
    "tsb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsb/config.mk",
    "sdc": [
      "constraints/tsb.func.sdc"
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
