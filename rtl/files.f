rtl/platform/ecp5_cells.sv
rtl/platform/reset_sync.sv
rtl/platform/level_sync.sv
rtl/platform/ecp5_pll.sv
rtl/platform/clocks_resets.sv
rtl/platform/input_register.sv
rtl/platform/output_register.sv
rtl/platform/clock_forward.sv
rtl/platform/display_timing.sv
rtl/platform/status_marks.sv
rtl/top/ldw_top.sv
