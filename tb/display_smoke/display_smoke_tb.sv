// Display unit with taps on its raster, crossing and test stage for the smoke testbench.
module display_smoke_tb (
  input  logic         clk_pix,
  input  logic         rst_pix,
  input  logic         clk_core,
  input  logic         rst_core,

  input  logic         disp_tag,
  input  logic         disp_draw_lanes,
  input  logic         disp_draw_status,
  input  logic [10:0]  disp_active_width,
  input  logic [10:0]  disp_active_height,
  input  logic [11:0]  disp_line_length,
  input  logic [11:0]  disp_frame_lines,
  input  logic [19:0]  disp_delay,
  input  logic         front_lost_flag,
  input  logic         rear_lost_flag,

  input  logic         front_frame_end_pulse,
  input  logic         front_res_we,
  input  logic [4:0]   front_res_addr,
  input  logic [31:0]  front_res_wdata,
  input  logic         front_res_publish,
  input  logic         front_res_tag,
  input  logic         front_res_lost,
  input  logic [161:0] front_set0_homography,
  input  logic [161:0] front_set1_homography,
  input  logic [4:0]   front_set0_e1,
  input  logic [4:0]   front_set0_e2,
  input  logic [4:0]   front_set1_e1,
  input  logic [4:0]   front_set1_e2,
  input  logic [15:0]  front_set0_zmin,
  input  logic [15:0]  front_set0_zmax,
  input  logic [15:0]  front_set1_zmin,
  input  logic [15:0]  front_set1_zmax,

  output logic [7:0]   red,
  output logic [7:0]   green,
  output logic [7:0]   blue,
  output logic         de,
  output logic         hsync,
  output logic         vsync,

  output logic         tap_frame_start,     // raster counters at line 0, column 0
  output logic         tap_frame_end,       // front frame-end event inside the unit
  output logic         tap_copied,
  output logic         tap_setup_done,
  output logic         tap_rows_valid,
  output logic         tap_tested,          // test stage holds a tested pixel
  output logic [7:0]   tap_lane_sign,
  output logic [2:0]   tap_road_sign
);

  display_unit u_dut (
    .clk_pix               (clk_pix),
    .rst_pix               (rst_pix),
    .clk_core              (clk_core),
    .rst_core              (rst_core),
    .disp_tag              (disp_tag),
    .disp_draw_lanes       (disp_draw_lanes),
    .disp_draw_status      (disp_draw_status),
    .disp_active_width     (disp_active_width),
    .disp_active_height    (disp_active_height),
    .disp_line_length      (disp_line_length),
    .disp_frame_lines      (disp_frame_lines),
    .disp_delay            (disp_delay),
    .front_lost_flag       (front_lost_flag),
    .rear_lost_flag        (rear_lost_flag),
    .front_frame_end_pulse (front_frame_end_pulse),
    .front_res_we          (front_res_we),
    .front_res_addr        (front_res_addr),
    .front_res_wdata       (front_res_wdata),
    .front_res_publish     (front_res_publish),
    .front_res_tag         (front_res_tag),
    .front_res_lost        (front_res_lost),
    .front_set0_homography (front_set0_homography),
    .front_set1_homography (front_set1_homography),
    .front_set0_e1         (front_set0_e1),
    .front_set0_e2         (front_set0_e2),
    .front_set1_e1         (front_set1_e1),
    .front_set1_e2         (front_set1_e2),
    .front_set0_zmin       (front_set0_zmin),
    .front_set0_zmax       (front_set0_zmax),
    .front_set1_zmin       (front_set1_zmin),
    .front_set1_zmax       (front_set1_zmax),
    .red                   (red),
    .green                 (green),
    .blue                  (blue),
    .de                    (de),
    .hsync                 (hsync),
    .vsync                 (vsync)
  );

  assign tap_frame_start = u_dut.frame_start;
  assign tap_frame_end   = u_dut.frame_end;
  assign tap_copied      = u_dut.copied;
  assign tap_setup_done  = u_dut.u_engine.setup_done;
  assign tap_rows_valid  = u_dut.rows_valid;
  assign tap_tested      = u_dut.tested;
  assign tap_lane_sign   = u_dut.lane_sign;
  assign tap_road_sign   = u_dut.road_sign;

endmodule
