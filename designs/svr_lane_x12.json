{
  "top": "svr_lane_x12",
  "files": [
    "rtl/svr_reset_sync.sv",
    "rtl/svr_sync2.sv",
    "rtl/svr_clock_gate.sv",
    "rtl/svr_delay_ring.sv",
    "rtl/svr_lane_front.sv",
    "rtl/svr_fourth_power.sv",
    "rtl/svr_cordic_vector.sv",
    "rtl/svr_cordic_rotate.sv",
    "rtl/svr_phase_lane.sv",
    "rtl/svr_lane.sv",
    "rtl/svr_lane_x12.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68966,
      "target_ns": 0.68966
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "santolina_svr_tb",
    "files": [
      "rtl/svr_sram_256x32.sv",
      "rtl/svr_tracker.sv",
      "rtl/svr_window.sv",
      "rtl/svr_unwrap.sv",
      "rtl/svr_frame_track.sv",
      "rtl/svr_frame_buffer.sv",
      "rtl/svr_slip_corrector.sv",
      "rtl/svr_register_core.sv",
      "rtl/svr_register_port.sv",
      "rtl/santolina_svr_x12.sv",
      "model/svr_channel_pkg.sv",
      "model/santolina_svr_model.sv",
      "tb/santolina_svr_tb.sv"
    ],
    "inc": [],
    "defines": {
      "SVR_LANES": "12",
      "SVR_TOP": "santolina_svr_x12"
    },
    "instance": "dut.g_lane[0].u_lane",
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
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_x12.mk",
    "sdc": [
      "constraints/lane_x12_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Real-time Implementation of Digital Coherent Detection"
    ]
  }
}
