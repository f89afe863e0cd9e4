{
  "top": "hpe_top",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sram_sp_512x32.sv",
    "rtl/common/sram_dp_256x32.sv",
    "rtl/common/mbist_engine.sv",
    "rtl/part/twiddle_rom.sv",
    "rtl/part/complex_multiply.sv",
    "rtl/part/fft_w8_multiply.sv",
    "rtl/part/fft_w16_multiply.sv",
    "rtl/part/fft_sdf_stage.sv",
    "rtl/part/fft_bank_stage.sv",
    "rtl/part/fft_ring_stage.sv",
    "rtl/part/fft32.sv",
    "rtl/part/ifft8.sv",
    "rtl/part/line_buffer.sv",
    "rtl/part/bank_ctrl.sv",
    "rtl/part/part_ctrl.sv",
    "rtl/part/sideband.sv",
    "rtl/part/hpe_part.sv",
    "rtl/top/pixel_capture.sv",
    "rtl/top/window_router.sv",
    "rtl/top/field_combine_lane.sv",
    "rtl/top/field_combine.sv",
    "rtl/top/phase_cordic.sv",
    "rtl/top/tilt_unit.sv",
    "rtl/top/result_store.sv",
    "rtl/top/axis_streamer.sv",
    "rtl/top/apb_bridge.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/bist_capture.sv",
    "rtl/top/bist_sequencer.sv",
    "rtl/top/hpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hpe_tb",
    "files": [
      "tb/hpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=tvalid_wait",
      "+test=settings",
      "+test=reset_core +then=apb_reset_cross",
      "+test=reset_apb +then=unmapped",
      "+test=reset_jtag +then=ident",
      "+test=apb_results",
      "+test=bist +then=bist_poll",
      "+test=bad_frames +then=pad_spacing",
      "+test=tilt_sweep",
      "+test=dark_jtag"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hpe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "hpe_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hpe_top/settings.tcl",
    "sdc": [
      "constraints/hpe_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
