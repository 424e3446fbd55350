{
  "top": "santolina_svr_x12",
  "files": [
    "rtl/svr_reset_sync.sv",
    "rtl/svr_sync2.sv",
    "rtl/svr_clock_gate.sv",
    "rtl/svr_delay_ring.sv",
    "rtl/svr_sram_256x32.sv",
    "rtl/svr_lane_front.sv",
    "rtl/svr_fourth_power.sv",
    "rtl/svr_cordic_vector.sv",
    "rtl/svr_cordic_rotate.sv",
    "rtl/svr_phase_lane.sv",
    "rtl/svr_lane.sv",
    "rtl/svr_tracker.sv",
    "rtl/svr_window.sv",
    "rtl/svr_unwrap.sv",
    "rtl/svr_frame_track.sv",
    "rtl/svr_frame_buffer.sv",
    "rtl/svr_slip_corrector.sv",
    "rtl/svr_register_core.sv",
    "rtl/svr_register_port.sv",
    "rtl/svr_lane_x12.sv",
    "rtl/santolina_svr_x12.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68966,
      "target_ns": 0.68966
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "santolina_svr_tb",
    "files": [
      "model/svr_channel_pkg.sv",
      "model/santolina_svr_model.sv",
      "tb/santolina_svr_tb.sv"
    ],
    "inc": [],
    "defines": {
      "SVR_LANES": "12",
      "SVR_TOP": "santolina_svr_x12"
    },
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=refused",
      "+test=framing",
      "+test=realign",
      "+test=slips",
      "+test=dither",
      "+test=gain",
      "+test=false_lock",
      "+test=noisy",
      "+test=buffer_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/santolina_svr_model.sv",
  "macros": [
    "fakeram7_256x32",
    "svr_lane_x12"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top_x12.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 12
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Real-time Implementation of Digital Coherent Detection"
    ]
  }
}
