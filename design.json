{
  "top": "porpoise_fec",
  "files": [
    "rtl/porpoise_gf_pkg.sv",
    "rtl/porpoise_back_end.sv",
    "rtl/porpoise_buffer_ports.sv",
    "rtl/porpoise_clock_gate.sv",
    "rtl/porpoise_control_interface.sv",
    "rtl/porpoise_control_plane.sv",
    "rtl/porpoise_correction_lane.sv",
    "rtl/porpoise_decoder_core.sv",
    "rtl/porpoise_descrambler.sv",
    "rtl/porpoise_fec.sv",
    "rtl/porpoise_frame_aligner.sv",
    "rtl/porpoise_front_end.sv",
    "rtl/porpoise_key_solver.sv",
    "rtl/porpoise_latency_line.sv",
    "rtl/porpoise_line_input.sv",
    "rtl/porpoise_match_unit.sv",
    "rtl/porpoise_output_stage.sv",
    "rtl/porpoise_register_file.sv",
    "rtl/porpoise_reset_sync.sv",
    "rtl/porpoise_root_counter.sv",
    "rtl/porpoise_row_buffer.sv",
    "rtl/porpoise_solver_element.sv",
    "rtl/porpoise_sync.sv",
    "rtl/porpoise_syndrome_array.sv",
    "rtl/porpoise_syndrome_slice.sv",
    "rtl/porpoise_trigger_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "porpoise_fec_tb",
    "files": [
      "tb/porpoise_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors,level_start_order",
      "+test=offsets_a",
      "+test=offsets_b",
      "+test=relock,slip_pause",
      "+test=gaps,slip_budget",
      "+test=registers,arm_window_order",
      "+test=trigger,settings_order,level_order",
      "+test=core_reset,arm_order",
      "+test=fabric_reset,disarm_order",
      "+test=reset_sweep",
      "+test=reset_sweep +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/porpoise_fec.sdc"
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
