{
  "top": "tsu",
  "files": [
    "rtl/clock_pll.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/queue_ram.sv",
    "rtl/payload_rf.sv",
    "rtl/freemask_rf.sv",
    "rtl/residency_ram.sv",
    "rtl/regport.sv",
    "rtl/pll_ctrl.sv",
    "rtl/core_regs.sv",
    "rtl/link_fifo.sv",
    "rtl/intake.sv",
    "rtl/depcheck.sv",
    "rtl/retire.sv",
    "rtl/pe_table.sv",
    "rtl/directory.sv",
    "rtl/allocator.sv",
    "rtl/dispatcher.sv",
    "rtl/tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 8.13802,
      "target_ns": 8.13802
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "tb/tsu_bench_pkg.sv",
      "tb/tsu_desc_driver.sv",
      "tb/tsu_dma_engine.sv",
      "tb/tsu_pe_array.sv",
      "tb/tsu_reg_master.sv",
      "tb/tsu_scoreboard.sv",
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=backlog",
      "+test=locality",
      "+test=wakeup",
      "+test=fence",
      "+test=stall",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=ref_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_64x64",
    "clock_pll"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tasks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
