{
  "top": "cbr_slice",
  "files": [
    "build/eco1/src/rtl/cbr_pkg.sv",
    "build/eco1/src/rtl/cbr_clock_gate.sv",
    "build/eco1/src/rtl/cbr_csr.sv",
    "build/eco1/src/rtl/cbr_dir.sv",
    "build/eco1/src/rtl/cbr_dir_bank.sv",
    "build/eco1/src/rtl/cbr_drain_order.sv",
    "build/eco1/src/rtl/cbr_fanout.sv",
    "build/eco1/src/rtl/cbr_line_buf.sv",
    "build/eco1/src/rtl/cbr_link_rx.sv",
    "build/eco1/src/rtl/cbr_link_tx.sv",
    "build/eco1/src/rtl/cbr_reset_sync.sv",
    "build/eco1/src/rtl/cbr_rf_128x64.sv",
    "build/eco1/src/rtl/cbr_slice.sv",
    "build/eco1/src/rtl/cbr_sram_256x64.sv",
    "build/eco1/src/rtl/cbr_sync.sv",
    "build/eco1/src/rtl/cbr_tracker.sv",
    "build/eco1/src/rtl/cbr_tracker_queue.sv",
    "build/eco1/src/rtl/cbr_wbbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_csr",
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
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cbr_tb",
    "files": [
      "build/eco1/src/tb/models/fakeram_256x64.v",
      "build/eco1/src/tb/models/fakeregfile_128x64.v",
      "build/eco1/src/tb/cbr_ref_pkg.sv",
      "build/eco1/src/tb/cbr_home_pkg.sv",
      "build/eco1/src/tb/cbr_board_pkg.sv",
      "build/eco1/src/tb/cbr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fanout",
      "+test=crossing",
      "+test=eviction +victims=12",
      "+test=credits",
      "+test=errors",
      "+test=timeout",
      "+test=registers +power_up=csr_first +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +power_up=together +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_sweep +power_up=core_first +verilator+rand+reset+2 +verilator+seed+6",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/tb/cbr_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cbr_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snoop_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
