{
  "top": "ted_top",
  "files": [
    "build/eco/integrator_preset/src/rtl/ted_pkg.sv",
    "build/eco/integrator_preset/src/rtl/ted_clock_gate.sv",
    "build/eco/integrator_preset/src/rtl/ted_sync.sv",
    "build/eco/integrator_preset/src/rtl/ted_sram.sv",
    "build/eco/integrator_preset/src/rtl/ted_bin_input.sv",
    "build/eco/integrator_preset/src/rtl/ted_read_sequencer.sv",
    "build/eco/integrator_preset/src/rtl/ted_coef_table.sv",
    "build/eco/integrator_preset/src/rtl/ted_pair_stage.sv",
    "build/eco/integrator_preset/src/rtl/ted_jones.sv",
    "build/eco/integrator_preset/src/rtl/ted_conj_product.sv",
    "build/eco/integrator_preset/src/rtl/ted_lane.sv",
    "build/eco/integrator_preset/src/rtl/ted_lane_sum.sv",
    "build/eco/integrator_preset/src/rtl/ted_ring_node.sv",
    "build/eco/integrator_preset/src/rtl/ted_reset_sync.sv",
    "build/eco/integrator_preset/src/rtl/ted_reset_control.sv",
    "build/eco/integrator_preset/src/rtl/ted_coef_fanout.sv",
    "build/eco/integrator_preset/src/rtl/ted_combiner.sv",
    "build/eco/integrator_preset/src/rtl/ted_normalize.sv",
    "build/eco/integrator_preset/src/rtl/ted_determinant.sv",
    "build/eco/integrator_preset/src/rtl/ted_phase.sv",
    "build/eco/integrator_preset/src/rtl/ted_loop_filter.sv",
    "build/eco/integrator_preset/src/rtl/ted_partition.sv",
    "build/eco/integrator_preset/src/rtl/ted_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.67797,
      "target_ns": 0.67797
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "ted_tb",
    "files": [
      "build/eco/integrator_preset/src/tb/ted_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/integrator_preset/src/tests/cases"
    ],
    "plusargs": [
      "+cases=build/eco/integrator_preset/src/tests/cases +test=workload",
      "+cases=build/eco/integrator_preset/src/tests/cases +test=coef_update,preset_open",
      "+cases=build/eco/integrator_preset/src/tests/cases +test=core_reset_even,preset_core_reset",
      "+cases=build/eco/integrator_preset/src/tests/cases +test=core_reset_odd,preset_handover",
      "+cases=build/eco/integrator_preset/src/tests/cases +test=short_core_reset,preset_back_to_back",
      "+cases=build/eco/integrator_preset/src/tests/cases +test=ring_reset_even,preset_ring_reset",
      "+cases=build/eco/integrator_preset/src/tests/cases +test=ring_reset_odd,preset_pause",
      "+cases=build/eco/integrator_preset/src/tests/cases +test=ring_access,preset_closed_write",
      "+cases=build/eco/integrator_preset/src/tests/cases +test=zero_bins,preset_rails",
      "+cases=build/eco/integrator_preset/src/tests/cases +test=fade,preset_close",
      "+cases=build/eco/integrator_preset/src/tests/cases +test=pause",
      "+cases=build/eco/integrator_preset/src/tests/cases +test=include"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/integrator_preset/src/model/ted_model.py",
  "macros": [
    "fakeregfile_32x46",
    "ted_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ted_top.sdc",
      "constraints/ted_top_common.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
