{
  "top": "atu_slice",
  "files": [
    "rtl/common/atu_clock_gate.sv",
    "rtl/common/atu_sram_128x64.sv",
    "rtl/common/atu_sram_256x64.sv",
    "rtl/common/atu_sync.sv",
    "rtl/slice/atu_input_queue.sv",
    "rtl/slice/atu_lookup.sv",
    "rtl/slice/atu_slice.sv",
    "rtl/slice/atu_slice_output.sv",
    "rtl/slice/atu_slice_teardown.sv",
    "rtl/slice/atu_tc_arbiter.sv",
    "rtl/slice/atu_tc_fill.sv",
    "rtl/slice/atu_tc_init.sv",
    "rtl/slice/atu_tc_sweep.sv",
    "rtl/slice/atu_walk_port.sv",
    "rtl/slice/atu_walker.sv",
    "rtl/slice/atu_walker_entry.sv",
    "rtl/slice/atu_walker_match.sv",
    "rtl/slice/atu_walker_miss_queue.sv",
    "rtl/slice/atu_walker_pending.sv",
    "rtl/slice/atu_walker_step.sv",
    "rtl/slice/atu_walker_tables.sv",
    "rtl/slice/atu_walker_walk_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "atu_top_tb",
    "files": [
      "rtl/top/atu_apb_regs.sv",
      "rtl/top/atu_command_core.sv",
      "rtl/top/atu_dispatch.sv",
      "rtl/top/atu_init_status.sv",
      "rtl/top/atu_output_stage.sv",
      "rtl/top/atu_request_port.sv",
      "rtl/top/atu_reset_pipe.sv",
      "rtl/top/atu_response_merge.sv",
      "rtl/top/atu_round_robin.sv",
      "rtl/top/atu_spine_queue.sv",
      "rtl/top/atu_stray_counter.sv",
      "rtl/top/atu_teardown.sv",
      "rtl/top/atu_top.sv",
      "rtl/top/atu_walk_arbiter.sv",
      "rtl/top/atu_walk_response.sv",
      "model/macros/fakeram_256x64.sv",
      "model/macros/fakeram7_128x64.sv",
      "model/atu_ref_model.sv",
      "tb/atu_tb_pkg.sv",
      "tb/ICGx1_ASAP7_75t_L.sv",
      "tb/atu_apb_driver.sv",
      "tb/atu_fabric_model.sv",
      "tb/atu_request_driver.sv",
      "tb/atu_response_monitor.sv",
      "tb/atu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
  "model": "model/atu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice_31/config.mk",
    "sdc": [
      "constraints/atu_slice.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}