rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/clock_gate.sv
rtl/common/clock_mux.sv
rtl/common/sram_sp_512x32.sv
rtl/common/sram_dp_256x32.sv
rtl/common/mbist_engine.sv
rtl/part/twiddle_rom.sv
rtl/part/complex_multiply.sv
rtl/part/fft_w8_multiply.sv
rtl/part/fft_w16_multiply.sv
rtl/part/fft_sdf_stage.sv
rtl/part/fft_bank_stage.sv
rtl/part/fft_ring_stage.sv
rtl/part/fft32.sv
rtl/part/ifft8.sv
rtl/part/line_buffer.sv
rtl/part/bank_ctrl.sv
rtl/part/part_ctrl.sv
rtl/part/sideband.sv
rtl/part/hpe_part.sv
rtl/top/pixel_capture.sv
rtl/top/window_router.sv
rtl/top/field_combine_lane.sv
rtl/top/field_combine.sv
rtl/top/phase_cordic.sv
rtl/top/tilt_unit.sv
rtl/top/result_store.sv
rtl/top/axis_streamer.sv
rtl/top/apb_bridge.sv
rtl/top/reg_file.sv
rtl/top/jtag_tap.sv
rtl/top/bist_capture.sv
rtl/top/bist_sequencer.sv
rtl/top/hpe_top.sv
