{
  "top": "correlator_tile",
  "files": [
    "rtl/tracker_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_select.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sample_buffer.sv",
    "rtl/pass_scheduler.sv",
    "rtl/carrier_nco.sv",
    "rtl/code_generator.sv",
    "rtl/lane.sv",
    "rtl/sum_accumulator.sv",
    "rtl/accumulator_bank.sv",
    "rtl/context_store.sv",
    "rtl/dump_port.sv",
    "rtl/correlator_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tracker_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/sync_cell.sv",
      "rtl/sram_256x32.sv",
      "rtl/clock_divider.sv",
      "rtl/sample_crossing.sv",
      "rtl/sample_broadcast.sv",
      "rtl/arctangent.sv",
      "rtl/code_discriminator.sv",
      "rtl/dump_arbiter.sv",
      "rtl/loop_filter.sv",
      "rtl/loop_state.sv",
      "rtl/record_writer.sv",
      "rtl/loop_engine.sv",
      "rtl/result_store.sv",
      "rtl/axi_slave.sv",
      "rtl/tracker.sv",
      "tb/tracker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=schedule",
      "+test=overrun +sample_ps=7600",
      "+test=boundary_races",
      "+test=held_updates",
      "+test=pass_end_epoch"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tracker_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/correlator_tile/config.mk",
    "sdc": [
      "constraints/correlator_tile.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multiplier Optimization by Exploring Logical Correlations Among Partial Products",
      "UFO-MAC: A Unified Framework for Optimization of High-Performance Multipliers and Multiply-Accumulators"
    ]
  }
}
