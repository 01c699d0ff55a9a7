{
  "top": "mlse_tile",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_levels.sv",
    "rtl/mlse_engine_compare.sv",
    "rtl/mlse_engine_minimum.sv",
    "rtl/mlse_carry_lookahead.sv",
    "rtl/mlse_acs.sv",
    "rtl/mlse_engine.sv",
    "rtl/mlse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mlse_tb",
    "files": [
      "rtl/mlse_sync2.sv",
      "rtl/mlse_reset_sync.sv",
      "rtl/mlse_fabric.sv",
      "rtl/mlse_commit_core.sv",
      "rtl/mlse_regfile_64x64.sv",
      "rtl/mlse_regfile_128x64.sv",
      "rtl/mlse_input_stage.sv",
      "rtl/mlse_scheduler.sv",
      "rtl/mlse_corner_turn.sv",
      "rtl/mlse_tile_feed.sv",
      "rtl/mlse_survivor_memory.sv",
      "rtl/mlse_traceback.sv",
      "rtl/mlse_reorder.sv",
      "rtl/mlse_output_stage.sv",
      "rtl/mlse_top.sv",
      "rtl/sim/fakeregfile_64x64.v",
      "rtl/sim/fakeregfile_128x64.v",
      "tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=2",
      "+test=core_reset +seed=3",
      "+test=fabric_reset +seed=4",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=commit +seed=6",
      "+test=core_commit +seed=7",
      "+test=ahb +seed=8",
      "+test=segment +seed=9",
      "+test=stress +seed=10",
      "+test=segment_commit +seed=11",
      "+test=window_start,minimum_crosstalk,minimum_survivor_tie +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlse_tile/config.mk",
    "sdc": [
      "constraints/mlse_tile.func.sdc",
      "constraints/mlse_tile.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_throughput",
    "claimed": 0.75
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
