{
  "top": "mlse_top",
  "files": [
    "rtl/common/mlse_clock_gate.sv",
    "rtl/common/mlse_reset_sync.sv",
    "rtl/common/mlse_sync.sv",
    "rtl/tile/mlse_acs.sv",
    "rtl/tile/mlse_acs_group.sv",
    "rtl/tile/mlse_best_state.sv",
    "rtl/tile/mlse_branch.sv",
    "rtl/tile/mlse_feed.sv",
    "rtl/tile/mlse_output.sv",
    "rtl/tile/mlse_pick4.sv",
    "rtl/tile/mlse_reset_tree.sv",
    "rtl/tile/mlse_survivor.sv",
    "rtl/tile/mlse_table.sv",
    "rtl/tile/mlse_tile.sv",
    "rtl/top/mlse_feed_channel.sv",
    "rtl/top/mlse_feed_scheduler.sv",
    "rtl/top/mlse_field_model.sv",
    "rtl/top/mlse_input_ram.sv",
    "rtl/top/mlse_input_writer.sv",
    "rtl/top/mlse_output_reorder.sv",
    "rtl/top/mlse_reg_bridge.sv",
    "eco/top_status_overflow/rtl/top/mlse_register_file.sv",
    "rtl/top/mlse_reorder_ram.sv",
    "rtl/top/mlse_reset_ctrl.sv",
    "rtl/top/mlse_tile_port_stage.sv",
    "rtl/top/mlse_top.sv",
    "rtl/top/mlse_window_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "mlse_top_tb",
    "files": [
      "tb/mlse_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +period_ns=0.8",
      "+test=bursts +then=full_rate_seven +period_ns=0.8",
      "+test=swaps +then=enable_changes +period_ns=0.8",
      "+test=ties +then=one_disabled +period_ns=0.8",
      "+test=malformed +period_ns=0.8",
      "+test=registers +then=engine_registers +period_ns=0.8",
      "+test=core_reset +period_ns=0.8",
      "+test=reg_reset +then=read_at_reg_reset +period_ns=0.8",
      "+test=resets +period_ns=0.8",
      "+test=restarts +period_ns=0.8",
      "+test=random +seed=7 +period_ns=0.8",
      "+test=swap_timing +then=swap_after_idle_load +period_ns=0.8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mlse_model.py",
  "macros": [
    "mlse_tile",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlse_top/config.mk",
    "sdc": [
      "constraints/mlse_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decided_per_cycle",
    "claimed": 7.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
