{
  "top": "tbu",
  "files": [
    "build/stepping_b/src/rtl/common/clk_gate.sv",
    "build/stepping_b/src/rtl/common/sync_2ff.sv",
    "build/stepping_b/src/rtl/common/sram_256x64.sv",
    "build/stepping_b/src/rtl/common/sram_64x256.sv",
    "build/stepping_b/src/rtl/slice/bc_fifo.sv",
    "build/stepping_b/src/rtl/slice/walker.sv",
    "build/stepping_b/src/rtl/slice/encoder.sv",
    "build/stepping_b/src/rtl/slice/zstate.sv",
    "build/stepping_b/src/rtl/slice/packer.sv",
    "build/stepping_b/src/rtl/slice/wq.sv",
    "build/stepping_b/src/rtl/slice/vis_reader.sv",
    "build/stepping_b/src/rtl/slice/replay_reader.sv",
    "build/stepping_b/src/rtl/slice/slice_ctl.sv",
    "build/stepping_b/src/rtl/slice/tbu_slice.sv",
    "build/stepping_b/src/rtl/top/setup.sv",
    "build/stepping_b/src/rtl/top/bcast.sv",
    "build/stepping_b/src/rtl/top/merge_chain.sv",
    "build/stepping_b/src/rtl/top/wr_merge.sv",
    "build/stepping_b/src/rtl/top/rd_merge.sv",
    "build/stepping_b/src/rtl/top/rp_merge.sv",
    "build/stepping_b/src/rtl/top/rev_ties.sv",
    "build/stepping_b/src/rtl/top/apb_regs.sv",
    "build/stepping_b/src/rtl/top/rst_ctl.sv",
    "build/stepping_b/src/rtl/top/cmd_ctl.sv",
    "build/stepping_b/src/rtl/top/slice_gates.sv",
    "build/stepping_b/src/rtl/top/tbu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "port": "por_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tbu_tb",
    "files": [
      "build/stepping_b/src/tb/tb_pkg.sv",
      "build/stepping_b/src/tb/tb_clock.sv",
      "build/stepping_b/src/tb/tb_apb_master.sv",
      "build/stepping_b/src/tb/tb_prim_source.sv",
      "build/stepping_b/src/tb/tb_axi_memory.sv",
      "build/stepping_b/src/tb/tb_axi_checker.sv",
      "build/stepping_b/src/tb/tb_write_scoreboard.sv",
      "build/stepping_b/src/tb/tb_replay_sink.sv",
      "build/stepping_b/src/tb/tb_replay_scoreboard.sv",
      "build/stepping_b/src/tb/tb_latency_monitor.sv",
      "build/stepping_b/src/tb/tb_watchdog.sv",
      "build/stepping_b/src/tb/tbu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +stepping=B",
      "+test=frame +stepping=B",
      "+test=bypass +stepping=B",
      "+test=replay_latency +stepping=B",
      "+test=axi_delay +stepping=B",
      "+test=core_reset +stepping=B",
      "+test=apb_reset +stepping=B",
      "+test=reset_sweep +stepping=B",
      "+test=por +verilator+rand+reset+2 +stepping=B",
      "+test=stall +stepping=B",
      "+test=depth_off,discard +stepping=B",
      "+test=backpressure +stepping=B"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tbu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "tbu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tbu/config.mk",
    "sdc": [
      "build/stepping_b/src/constraints/tbu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_single_tile_cycles_per_prim",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
