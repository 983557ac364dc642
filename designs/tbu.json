{
  "top": "tbu",
  "files": [
    "rtl/common/clk_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/slice/bc_fifo.sv",
    "rtl/slice/walker.sv",
    "rtl/slice/encoder.sv",
    "rtl/slice/zstate.sv",
    "rtl/slice/packer.sv",
    "rtl/slice/wq.sv",
    "rtl/slice/vis_reader.sv",
    "rtl/slice/replay_reader.sv",
    "rtl/slice/slice_ctl.sv",
    "rtl/slice/tbu_slice.sv",
    "rtl/top/setup.sv",
    "rtl/top/bcast.sv",
    "rtl/top/merge_chain.sv",
    "rtl/top/wr_merge.sv",
    "rtl/top/rd_merge.sv",
    "rtl/top/rp_merge.sv",
    "rtl/top/rev_ties.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/rst_ctl.sv",
    "rtl/top/cmd_ctl.sv",
    "rtl/top/slice_gates.sv",
    "rtl/top/tbu.sv"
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
      "tb/tb_pkg.sv",
      "tb/tb_clock.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_prim_source.sv",
      "tb/tb_axi_memory.sv",
      "tb/tb_axi_checker.sv",
      "tb/tb_write_scoreboard.sv",
      "tb/tb_replay_sink.sv",
      "tb/tb_replay_scoreboard.sv",
      "tb/tb_latency_monitor.sv",
      "tb/tb_watchdog.sv",
      "tb/tbu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=bypass",
      "+test=replay_latency",
      "+test=axi_delay",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_sweep",
      "+test=por +verilator+rand+reset+2",
      "+test=stall",
      "+test=depth_off,discard",
      "+test=backpressure"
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
      "constraints/tbu_func.sdc"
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
