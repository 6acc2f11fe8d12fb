{
  "top": "mre_top",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/slice/mre_slice_pkg.sv",
    "rtl/lib/mre_clock_gate.sv",
    "rtl/lib/mre_sram_256x32.sv",
    "rtl/lib/mre_sram_256x64.sv",
    "rtl/lib/mre_sram_256x128.sv",
    "rtl/lib/mre_clock_mux.sv",
    "rtl/lib/mre_reset_sync.sv",
    "rtl/lib/mre_sync.sv",
    "rtl/slice/mre_slice_ingress.sv",
    "rtl/slice/mre_slice_window_check.sv",
    "rtl/slice/mre_slice_lookup.sv",
    "rtl/slice/mre_slice_walker.sv",
    "rtl/slice/mre_slice_rewriter.sv",
    "rtl/slice/mre_slice_registers.sv",
    "rtl/slice/mre_slice.sv",
    "rtl/spine/mre_spine_reset.sv",
    "rtl/spine/mre_spine_ingress.sv",
    "rtl/spine/mre_spine_return.sv",
    "rtl/spine/mre_spine_egress_port.sv",
    "rtl/spine/mre_spine_egress.sv",
    "rtl/spine/mre_spine_reg_front.sv",
    "rtl/spine/mre_spine_reg_core.sv",
    "rtl/spine/mre_spine_sensor.sv",
    "rtl/mre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mre_tb",
    "files": [
      "tb/mre_ref_pkg.sv",
      "tb/mre_ref_model.sv",
      "tb/mre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=latency +period_ns=0.833",
      "+test=replay +period_ns=0.833",
      "+test=order +period_ns=0.833",
      "+test=backpressure +period_ns=0.833",
      "+test=registers +period_ns=0.833",
      "+test=full_group +period_ns=0.833",
      "+test=resets +period_ns=0.833",
      "+test=sensor +period_ns=0.833",
      "+test=model_cases +period_ns=0.833",
      "+test=soak +seed=2 +period_ns=0.833",
      "+test=soak +seed=3 +period_ns=0.833"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mre_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128",
    "tsensor",
    "mre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mre_top.func.sdc"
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
