{
  "top": "hpe_top",
  "files": [
    "build/hpe_top_eco1/src/rtl/common/sync_2ff.sv",
    "build/hpe_top_eco1/src/rtl/common/reset_sync.sv",
    "build/hpe_top_eco1/src/rtl/common/clock_gate.sv",
    "build/hpe_top_eco1/src/rtl/common/clock_mux.sv",
    "build/hpe_top_eco1/src/rtl/common/sram_sp_512x32.sv",
    "build/hpe_top_eco1/src/rtl/common/sram_dp_256x32.sv",
    "build/hpe_top_eco1/src/rtl/common/mbist_engine.sv",
    "build/hpe_top_eco1/src/rtl/part/twiddle_rom.sv",
    "build/hpe_top_eco1/src/rtl/part/complex_multiply.sv",
    "build/hpe_top_eco1/src/rtl/part/fft_w8_multiply.sv",
    "build/hpe_top_eco1/src/rtl/part/fft_sdf_stage.sv",
    "build/hpe_top_eco1/src/rtl/part/fft32.sv",
    "build/hpe_top_eco1/src/rtl/part/ifft8.sv",
    "build/hpe_top_eco1/src/rtl/part/line_buffer.sv",
    "build/hpe_top_eco1/src/rtl/part/bank_ctrl.sv",
    "build/hpe_top_eco1/src/rtl/part/part_ctrl.sv",
    "build/hpe_top_eco1/src/rtl/part/sideband.sv",
    "build/hpe_top_eco1/src/rtl/part/hpe_part.sv",
    "build/hpe_top_eco1/src/rtl/top/pixel_capture.sv",
    "build/hpe_top_eco1/src/rtl/top/window_router.sv",
    "build/hpe_top_eco1/src/rtl/top/field_combine_lane.sv",
    "build/hpe_top_eco1/src/rtl/top/field_combine.sv",
    "build/hpe_top_eco1/src/rtl/top/phase_cordic.sv",
    "build/hpe_top_eco1/src/rtl/top/tilt_unit.sv",
    "build/hpe_top_eco1/src/rtl/top/result_store.sv",
    "build/hpe_top_eco1/src/rtl/top/axis_streamer.sv",
    "build/hpe_top_eco1/src/rtl/top/apb_bridge.sv",
    "build/hpe_top_eco1/src/rtl/top/reg_file.sv",
    "build/hpe_top_eco1/src/rtl/top/jtag_tap.sv",
    "build/hpe_top_eco1/src/rtl/top/bist_capture.sv",
    "build/hpe_top_eco1/src/rtl/top/bist_sequencer.sv",
    "build/hpe_top_eco1/src/rtl/top/hpe_top.sv"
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
      "build/hpe_top_eco1/src/tb/hpe_tb.sv"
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
      "+test=reset_core",
      "+test=reset_apb +then=unmapped",
      "+test=reset_jtag +then=ident",
      "+test=apb_results",
      "+test=bist",
      "+test=bad_frames",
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
