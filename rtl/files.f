rtl/platform/ecp5_cells.sv
rtl/platform/ecp5_multiplier.sv
rtl/platform/ecp5_ebr.sv
rtl/platform/ecp5_ram.sv
rtl/platform/ecp5_rom.sv
rtl/platform/ecp5_addsub.sv
rtl/platform/ecp5_row_buffer.sv
rtl/platform/reset_sync.sv
rtl/platform/level_sync.sv
rtl/platform/ecp5_pll.sv
rtl/platform/clocks_resets.sv
rtl/platform/input_register.sv
rtl/platform/output_register.sv
rtl/platform/clock_forward.sv
rtl/common/sync_stages.sv
rtl/common/sync_reset_either.sv
rtl/tables/table_pkg.sv
rtl/camera/camera_pkg.sv
rtl/camera/cordic_vector.sv
rtl/camera/gradient.sv
rtl/camera/marking_points.sv
rtl/camera/cam_capture.sv
rtl/camera/point_fifo.sv
rtl/camera/cam_channel.sv
rtl/core/proj_divider.sv
rtl/core/proj_shifter.sv
rtl/core/projection.sv
rtl/core/vote_bank.sv
rtl/core/vote_bank_checker.sv
rtl/core/core_settings_checker.sv
rtl/core/frame_settings_checker.sv
rtl/core/vote_engine.sv
rtl/core/peak_ram.sv
rtl/core/peak_list.sv
rtl/core/peak_engine.sv
rtl/core/fit_accumulator.sv
rtl/core/fit_small_multiplier.sv
rtl/core/fit_divider.sv
rtl/core/fit_datapath.sv
rtl/core/fit_solver.sv
rtl/core/fitter.sv
rtl/core/core_channel.sv
rtl/host/spi_slave.sv
rtl/host/host_registers.sv
rtl/host/camera_settings.sv
rtl/host/camera_monitor.sv
rtl/host/result_xfer.sv
rtl/host/host_unit.sv
rtl/display/display_test.sv
rtl/display/display_engine.sv
rtl/display/display_settings_checker.sv
rtl/display/display_raster.sv
rtl/display/display_crossing.sv
rtl/display/display_unit.sv
rtl/top/ldw_top.sv
