{
  "top": "shikra_iq",
  "files": [
    "rtl/iq_ahb_slave.sv",
    "rtl/iq_async_reset_flop.sv",
    "rtl/iq_bist.sv",
    "rtl/iq_clock_control.sv",
    "rtl/iq_clock_gate.sv",
    "rtl/iq_clocks.sv",
    "rtl/iq_config_sync.sv",
    "rtl/iq_core.sv",
    "rtl/iq_counters.sv",
    "rtl/iq_dispatch.sv",
    "rtl/iq_history.sv",
    "rtl/iq_issue.sv",
    "rtl/iq_load_select.sv",
    "rtl/iq_reset_sync.sv",
    "rtl/iq_shift_phase.sv",
    "rtl/iq_slice.sv",
    "rtl/iq_sram.sv",
    "rtl/iq_sync.sv",
    "rtl/iq_tap.sv",
    "rtl/iq_wakeup.sv",
    "rtl/shikra_iq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shikra_iq_tb",
    "files": [
      "model/iq_model_pkg.sv",
      "tb/iq_stim_pkg.sv",
      "tb/shikra_iq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset +seed=3",
      "+test=registers +seed=4",
      "+test=scan_modes +seed=5",
      "+test=slices +seed=6",
      "+test=age +seed=7",
      "+test=bist +seed=8",
      "+test=replay +seed=9",
      "+test=idle_wake +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iq_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Case Study: Energy Efficient High Throughput Chip Multi-Processor Using Reduced-complexity Cores for Transaction Processing Workload",
      "IBM POWER5 Chip: a Dual-Core Multithreaded Processor"
    ]
  }
}