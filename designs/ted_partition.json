{
  "top": "ted_partition",
  "files": [
    "rtl/ted_pkg.sv",
    "rtl/ted_clock_gate.sv",
    "rtl/ted_sync.sv",
    "rtl/ted_sram.sv",
    "rtl/ted_bin_input.sv",
    "rtl/ted_read_sequencer.sv",
    "rtl/ted_coef_table.sv",
    "rtl/ted_pair_stage.sv",
    "rtl/ted_jones.sv",
    "rtl/ted_conj_product.sv",
    "rtl/ted_lane.sv",
    "rtl/ted_lane_sum.sv",
    "rtl/ted_ring_node.sv",
    "rtl/ted_partition.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ted_tb",
    "files": [
      "rtl/ted_reset_sync.sv",
      "rtl/ted_reset_control.sv",
      "rtl/ted_coef_fanout.sv",
      "rtl/ted_combiner.sv",
      "rtl/ted_normalize.sv",
      "rtl/ted_determinant.sv",
      "rtl/ted_phase.sv",
      "rtl/ted_loop_filter.sv",
      "rtl/ted_top.sv",
      "tb/ted_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=coef_update,preset_open",
      "+test=core_reset_even,preset_core_reset",
      "+test=core_reset_odd,preset_handover",
      "+test=short_core_reset,preset_back_to_back",
      "+test=ring_reset_even,preset_ring_reset",
      "+test=ring_reset_odd,preset_pause",
      "+test=ring_access,preset_closed_write",
      "+test=zero_bins,preset_rails",
      "+test=fade,preset_close",
      "+test=pause",
      "+test=include"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ted_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ted_partition.sdc",
      "constraints/ted_partition_common.sdc",
      "constraints/ted_partition_synth.sdc"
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
