{
  "top": "atu_top",
  "files": [
    "build/r34/source/rtl/common/atu_clock_gate.sv",
    "build/r34/source/rtl/common/atu_sram_128x64.sv",
    "build/r34/source/rtl/common/atu_sram_256x64.sv",
    "build/r34/source/rtl/common/atu_sync.sv",
    "build/r34/source/rtl/slice/atu_input_queue.sv",
    "build/r34/source/rtl/slice/atu_lookup.sv",
    "build/r34/source/rtl/slice/atu_slice.sv",
    "build/r34/source/rtl/slice/atu_slice_output.sv",
    "build/r34/source/rtl/slice/atu_slice_teardown.sv",
    "build/r34/source/rtl/slice/atu_tc_arbiter.sv",
    "build/r34/source/rtl/slice/atu_tc_fill.sv",
    "build/r34/source/rtl/slice/atu_tc_init.sv",
    "build/r34/source/rtl/slice/atu_tc_sweep.sv",
    "build/r34/source/rtl/slice/atu_walk_port.sv",
    "build/r34/source/rtl/slice/atu_walker.sv",
    "build/r34/source/rtl/slice/atu_walker_entry.sv",
    "build/r34/source/rtl/slice/atu_walker_match.sv",
    "build/r34/source/rtl/slice/atu_walker_miss_queue.sv",
    "build/r34/source/rtl/slice/atu_walker_pending.sv",
    "build/r34/source/rtl/slice/atu_walker_step.sv",
    "build/r34/source/rtl/slice/atu_walker_tables.sv",
    "build/r34/source/rtl/slice/atu_walker_walk_queue.sv",
    "build/r34/source/rtl/top/atu_apb_regs.sv",
    "build/r34/source/rtl/top/atu_command_core.sv",
    "build/r34/source/rtl/top/atu_dispatch.sv",
    "build/r34/source/rtl/top/atu_init_status.sv",
    "build/r34/source/rtl/top/atu_output_stage.sv",
    "build/r34/source/rtl/top/atu_request_port.sv",
    "build/r34/source/rtl/top/atu_reset_pipe.sv",
    "build/r34/source/rtl/top/atu_response_merge.sv",
    "build/r34/source/rtl/top/atu_round_robin.sv",
    "build/r34/source/rtl/top/atu_spine_queue.sv",
    "build/r34/source/rtl/top/atu_stray_counter.sv",
    "build/r34/source/rtl/top/atu_teardown.sv",
    "build/r34/source/rtl/top/atu_top.sv",
    "build/r34/source/rtl/top/atu_walk_arbiter.sv",
    "build/r34/source/rtl/top/atu_walk_response.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "atu_top_tb",
    "files": [
      "build/r34/source/model/macros/fakeram_256x64.sv",
      "build/r34/source/model/macros/fakeram7_128x64.sv",
      "build/r34/source/model/atu_ref_model.sv",
      "build/r34/source/tb/atu_tb_pkg.sv",
      "build/r34/source/tb/ICGx1_ASAP7_75t_L.sv",
      "build/r34/source/tb/atu_apb_driver.sv",
      "build/r34/source/tb/atu_fabric_model.sv",
      "build/r34/source/tb/atu_request_driver.sv",
      "build/r34/source/tb/atu_response_monitor.sv",
      "build/r34/source/tb/atu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=miss_merge",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=teardown",
      "+test=walker_full",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=fill_race",
      "+test=cache_maintenance"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r34/source/model/atu_ref_model.sv",
  "macros": [
    "atu_slice",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top_34/config.mk",
    "sdc": [
      "constraints/atu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_translations_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
