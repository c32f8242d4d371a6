{
  "top": "bunburia_ftl",
  "files": [
    "rtl/release_pkg.sv",
    "rtl/angle_unit.sv",
    "rtl/antenna_sum.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/bunburia_ftl.sv",
    "rtl/clock_gate.sv",
    "rtl/config_channel.sv",
    "rtl/core_registers.sv",
    "rtl/corr_lane.sv",
    "rtl/front_correlator.sv",
    "rtl/front_input.sv",
    "rtl/history_store.sv",
    "rtl/joint_estimator.sv",
    "rtl/loop_accumulator.sv",
    "rtl/loop_engine.sv",
    "rtl/loop_filter.sv",
    "rtl/loop_outputs.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/phase_generator.sv",
    "rtl/phase_rotator.sv",
    "rtl/pilot_input.sv",
    "rtl/product_stream.sv",
    "rtl/reference_fifo.sv",
    "rtl/reference_store.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/revision_ties.sv",
    "rtl/ring_node.sv",
    "rtl/snapshot_channel.sv",
    "rtl/sram_history.sv",
    "rtl/sram_reference.sv",
    "rtl/symbol_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bunburia_ftl_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/TIEHIx1_ASAP7_75t_L.sv",
      "tb/models/TIELOx1_ASAP7_75t_L.sv",
      "tb/ftl_bench.sv",
      "tb/bunburia_ftl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +bubbles=3 +seed=7",
      "+test=corners,fifo",
      "+test=ring,mbist",
      "+test=reset_core,mbist_reset",
      "+test=reset_ring,mbist_refused",
      "+test=reset_min,mbist_ring_reset",
      "+test=lengths,queued",
      "+test=bursts,mbist_coupling +fault_kind=coupling +fault_macro=5 +fault_address=58 +fault_bit=62 +fault_address2=197 +fault_bit2=27",
      "+test=recovery,reset_reference",
      "+test=offsets,mbist_bridge +fault_kind=bridge +fault_macro=2 +fault_address=151 +fault_bit=29 +fault_bit2=30",
      "+test=overlap,order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bunburia_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_lane_cycles",
    "claimed": 3274
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
