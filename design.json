{
  "top": "karnali",
  "files": [
    "rtl/kx_pkg.sv",
    "rtl/kx_apb.sv",
    "rtl/kx_apb_monitor.sv",
    "rtl/kx_apb_registers.sv",
    "rtl/kx_check.sv",
    "rtl/kx_check_attrs.sv",
    "rtl/kx_check_front.sv",
    "rtl/kx_check_queue.sv",
    "rtl/kx_check_scope.sv",
    "rtl/kx_check_stack.sv",
    "rtl/kx_classify.sv",
    "rtl/kx_clock_gate.sv",
    "rtl/kx_event.sv",
    "rtl/kx_extract.sv",
    "rtl/kx_extract_align.sv",
    "rtl/kx_extract_fold.sv",
    "rtl/kx_extract_holes.sv",
    "rtl/kx_extract_region.sv",
    "rtl/kx_extract_resends.sv",
    "rtl/kx_extract_scan.sv",
    "rtl/kx_extract_select.sv",
    "rtl/kx_extract_text.sv",
    "rtl/kx_ingress.sv",
    "rtl/kx_reset_sync.sv",
    "rtl/kx_sram_log.sv",
    "rtl/kx_sram_name.sv",
    "rtl/kx_sram_tag.sv",
    "rtl/kx_symtab.sv",
    "rtl/kx_symtab_queue.sv",
    "rtl/kx_symtab_sweep.sv",
    "rtl/kx_sync.sv",
    "rtl/karnali.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "karnali_tb",
    "files": [
      "tb/karnali_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=errors",
      "+test=flush",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/karnali_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/karnali_func.sdc"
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
