// Top level of the two-camera lane detector.
module ldw_top (
  input  logic        front_pclk,
  input  logic        front_vsync,
  input  logic        front_hsync,
  input  logic        front_de,
  input  logic [15:0] front_d,
  output logic        front_reset_n,

  input  logic        rear_pclk,
  input  logic        rear_vsync,
  input  logic        rear_hsync,
  input  logic        rear_de,
  input  logic [15:0] rear_d,
  output logic        rear_reset_n,

  output logic        disp_pclk,
  output logic        disp_de,
  output logic        disp_hsync,
  output logic        disp_vsync,
  output logic [7:0]  disp_r,
  output logic [7:0]  disp_g,
  output logic [7:0]  disp_b,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  input  logic        host_reset_n,

  input  logic        clk_ref,
  output logic [2:0]  led
);

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_pix;
  logic clk_host;
  logic rst_core;
  logic rst_pix;
  logic rst_host;
  logic rst_front;
  logic rst_rear;
  logic pll_core_locked;
  logic pll_pix_locked;
  logic soft_rst_front;
  logic soft_rst_rear;
  logic soft_rst_core;
  logic soft_rst_disp;

  clocks_resets u_clocks (
    .clk_ref            (clk_ref),
    .host_reset_n       (host_reset_n),
    .front_pclk         (front_pclk),
    .rear_pclk          (rear_pclk),
    .soft_rst_front     (soft_rst_front),
    .soft_rst_rear      (soft_rst_rear),
    .soft_rst_core      (soft_rst_core),
    .soft_rst_disp      (soft_rst_disp),
    .clk_core           (clk_core),
    .clk_pix            (clk_pix),
    .clk_host           (clk_host),
    .rst_core           (rst_core),
    .rst_pix            (rst_pix),
    .rst_host           (rst_host),
    .rst_front          (rst_front),
    .rst_rear           (rst_rear),
    .pll_core_locked    (pll_core_locked),
    .pll_pix_locked     (pll_pix_locked)
  );

  // CAMERA INPUTS
  logic        front_vsync_q;
  logic        front_hsync_q;
  logic        front_de_q;
  logic [15:0] front_d_q;
  logic        front_capture_falling;
  logic        front_capture_falling_seen;
  logic        front_use_falling;
  logic        rear_vsync_q;
  logic        rear_hsync_q;
  logic        rear_de_q;
  logic [15:0] rear_d_q;
  logic        rear_capture_falling;
  logic        rear_capture_falling_seen;
  logic        rear_use_falling;

  camera_input #(.WIDTH(19)) u_front_input (
    .pclk                 (front_pclk),
    .reset                (rst_front),
    .pad                  ({front_vsync, front_hsync, front_de, front_d}),
    .capture_falling      (front_capture_falling),
    .capture_falling_seen (front_capture_falling_seen),
    .use_falling          (front_use_falling),
    .q                    ({front_vsync_q, front_hsync_q, front_de_q, front_d_q})
  );

  camera_input #(.WIDTH(19)) u_rear_input (
    .pclk                 (rear_pclk),
    .reset                (rst_rear),
    .pad                  ({rear_vsync, rear_hsync, rear_de, rear_d}),
    .capture_falling      (rear_capture_falling),
    .capture_falling_seen (rear_capture_falling_seen),
    .use_falling          (rear_use_falling),
    .q                    ({rear_vsync_q, rear_hsync_q, rear_de_q, rear_d_q})
  );

  // UNITS
  logic       front_cam_reset_n;
  logic       rear_cam_reset_n;
  logic       disp_pclk_inverted;
  logic       host_spi_miso;
  logic       host_irq_n;
  logic [2:0] host_led;

  // HOST NETS
  logic [camera_pkg::SET_WIDTH-1:0] front_set0_capture;
  logic [camera_pkg::SET_WIDTH-1:0] front_set1_capture;
  logic front_set_tag;
  logic front_lost_flag;
  logic front_mon_clock_toggle;
  logic front_mon_sof_toggle;
  logic [15:0] front_mon_frame_count_gray;
  logic front_mon_sync_error_toggle;
  logic [161:0] front_set0_homography;
  logic [4:0] front_set0_e1;
  logic [4:0] front_set0_e2;
  logic [15:0] front_set0_zmin;
  logic [15:0] front_set0_zmax;
  logic [17:0] front_set0_peak_threshold;
  logic [15:0] front_set0_band_half;
  logic [15:0] front_set0_match_dist;
  logic [3:0] front_set0_fit_passes;
  logic [3:0] front_set0_weight_shift;
  logic [11:0] front_set0_fit_min_points;
  logic [3:0] front_set0_cell_shift;
  logic [161:0] front_set1_homography;
  logic [4:0] front_set1_e1;
  logic [4:0] front_set1_e2;
  logic [15:0] front_set1_zmin;
  logic [15:0] front_set1_zmax;
  logic [17:0] front_set1_peak_threshold;
  logic [15:0] front_set1_band_half;
  logic [15:0] front_set1_match_dist;
  logic [3:0] front_set1_fit_passes;
  logic [3:0] front_set1_weight_shift;
  logic [11:0] front_set1_fit_min_points;
  logic [3:0] front_set1_cell_shift;
  logic [camera_pkg::SET_WIDTH-1:0] rear_set0_capture;
  logic [camera_pkg::SET_WIDTH-1:0] rear_set1_capture;
  logic rear_set_tag;
  logic rear_lost_flag;
  logic rear_mon_clock_toggle;
  logic rear_mon_sof_toggle;
  logic [15:0] rear_mon_frame_count_gray;
  logic rear_mon_sync_error_toggle;
  logic [161:0] rear_set0_homography;
  logic [4:0] rear_set0_e1;
  logic [4:0] rear_set0_e2;
  logic [15:0] rear_set0_zmin;
  logic [15:0] rear_set0_zmax;
  logic [17:0] rear_set0_peak_threshold;
  logic [15:0] rear_set0_band_half;
  logic [15:0] rear_set0_match_dist;
  logic [3:0] rear_set0_fit_passes;
  logic [3:0] rear_set0_weight_shift;
  logic [11:0] rear_set0_fit_min_points;
  logic [3:0] rear_set0_cell_shift;
  logic [161:0] rear_set1_homography;
  logic [4:0] rear_set1_e1;
  logic [4:0] rear_set1_e2;
  logic [15:0] rear_set1_zmin;
  logic [15:0] rear_set1_zmax;
  logic [17:0] rear_set1_peak_threshold;
  logic [15:0] rear_set1_band_half;
  logic [15:0] rear_set1_match_dist;
  logic [3:0] rear_set1_fit_passes;
  logic [3:0] rear_set1_weight_shift;
  logic [11:0] rear_set1_fit_min_points;
  logic [3:0] rear_set1_cell_shift;
  logic front_res_ready;
  logic front_res_we;
  logic [4:0] front_res_addr;
  logic [31:0] front_res_wdata;
  logic front_res_publish;
  logic front_res_tag;
  logic front_res_lost;
  logic rear_res_ready;
  logic rear_res_we;
  logic [4:0] rear_res_addr;
  logic [31:0] rear_res_wdata;
  logic rear_res_publish;
  logic rear_res_tag;
  logic rear_res_lost;
  logic disp_draw_lanes;
  logic disp_draw_status;
  logic disp_tag;
  logic [10:0] disp_active_width;
  logic [10:0] disp_active_height;
  logic [11:0] disp_line_length;
  logic [11:0] disp_frame_lines;
  logic [19:0] disp_delay;

  logic front_mon_marker_lost_toggle;
  logic front_fifo_rd_en;
  logic [35:0] front_fifo_rd_data;
  logic front_fifo_empty;
  logic front_fifo_in_reset;
  logic front_frame_end_pulse;
  logic [3:0] front_frame_end_key;
  logic front_core_busy;
  logic rear_mon_marker_lost_toggle;
  logic rear_fifo_rd_en;
  logic [35:0] rear_fifo_rd_data;
  logic rear_fifo_empty;
  logic rear_fifo_in_reset;
  logic rear_frame_end_pulse;
  logic [3:0] rear_frame_end_key;
  logic rear_core_busy;

  // FRONT CAMERA CHANNEL
  cam_channel u_front_channel (
    .pclk                  (front_pclk),
    .rst_cam               (rst_front),
    .in_d                  (front_d_q),
    .in_vsync              (front_vsync_q),
    .in_hsync              (front_hsync_q),
    .in_de                 (front_de_q),
    .capture_falling_seen  (front_capture_falling_seen),
    .use_falling           (front_use_falling),
    .set0_capture          (front_set0_capture),
    .set1_capture          (front_set1_capture),
    .set_tag               (front_set_tag),
    .lost_flag             (front_lost_flag),
    .mon_clock_toggle      (front_mon_clock_toggle),
    .mon_sof_toggle        (front_mon_sof_toggle),
    .mon_frame_count_gray  (front_mon_frame_count_gray),
    .mon_sync_error_toggle (front_mon_sync_error_toggle),
    .mon_marker_lost_toggle (front_mon_marker_lost_toggle),
    .clk_core              (clk_core),
    .rst_core              (rst_core),
    .fifo_rd_en            (front_fifo_rd_en),
    .fifo_rd_data          (front_fifo_rd_data),
    .fifo_empty            (front_fifo_empty),
    .fifo_in_reset         (front_fifo_in_reset),
    .frame_end_pulse       (front_frame_end_pulse),
    .frame_end_key         (front_frame_end_key)
  );

  // REAR CAMERA CHANNEL
  cam_channel u_rear_channel (
    .pclk                  (rear_pclk),
    .rst_cam               (rst_rear),
    .in_d                  (rear_d_q),
    .in_vsync              (rear_vsync_q),
    .in_hsync              (rear_hsync_q),
    .in_de                 (rear_de_q),
    .capture_falling_seen  (rear_capture_falling_seen),
    .use_falling           (rear_use_falling),
    .set0_capture          (rear_set0_capture),
    .set1_capture          (rear_set1_capture),
    .set_tag               (rear_set_tag),
    .lost_flag             (rear_lost_flag),
    .mon_clock_toggle      (rear_mon_clock_toggle),
    .mon_sof_toggle        (rear_mon_sof_toggle),
    .mon_frame_count_gray  (rear_mon_frame_count_gray),
    .mon_sync_error_toggle (rear_mon_sync_error_toggle),
    .mon_marker_lost_toggle (rear_mon_marker_lost_toggle),
    .clk_core              (clk_core),
    .rst_core              (rst_core),
    .fifo_rd_en            (rear_fifo_rd_en),
    .fifo_rd_data          (rear_fifo_rd_data),
    .fifo_empty            (rear_fifo_empty),
    .fifo_in_reset         (rear_fifo_in_reset),
    .frame_end_pulse       (rear_frame_end_pulse),
    .frame_end_key         (rear_frame_end_key)
  );

  // FRONT CORE CHANNEL
  core_channel u_front_core (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .fifo_rd_en          (front_fifo_rd_en),
    .fifo_rd_data        (front_fifo_rd_data),
    .fifo_empty          (front_fifo_empty),
    .fifo_in_reset       (front_fifo_in_reset),
    .frame_end_pulse     (front_frame_end_pulse),
    .frame_end_key       (front_frame_end_key),
    .set0_homography     (front_set0_homography),
    .set0_e1             (front_set0_e1),
    .set0_e2             (front_set0_e2),
    .set0_zmin           (front_set0_zmin),
    .set0_zmax           (front_set0_zmax),
    .set0_peak_threshold (front_set0_peak_threshold),
    .set0_band_half      (front_set0_band_half),
    .set0_match_dist     (front_set0_match_dist),
    .set0_fit_passes     (front_set0_fit_passes),
    .set0_weight_shift   (front_set0_weight_shift),
    .set0_fit_min_points (front_set0_fit_min_points),
    .set0_cell_shift     (front_set0_cell_shift),
    .set1_homography     (front_set1_homography),
    .set1_e1             (front_set1_e1),
    .set1_e2             (front_set1_e2),
    .set1_zmin           (front_set1_zmin),
    .set1_zmax           (front_set1_zmax),
    .set1_peak_threshold (front_set1_peak_threshold),
    .set1_band_half      (front_set1_band_half),
    .set1_match_dist     (front_set1_match_dist),
    .set1_fit_passes     (front_set1_fit_passes),
    .set1_weight_shift   (front_set1_weight_shift),
    .set1_fit_min_points (front_set1_fit_min_points),
    .set1_cell_shift     (front_set1_cell_shift),
    .res_ready           (front_res_ready),
    .res_we              (front_res_we),
    .res_addr            (front_res_addr),
    .res_wdata           (front_res_wdata),
    .res_publish         (front_res_publish),
    .res_tag             (front_res_tag),
    .res_lost            (front_res_lost),
    .busy                (front_core_busy)
  );

  // REAR CORE CHANNEL
  core_channel u_rear_core (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .fifo_rd_en          (rear_fifo_rd_en),
    .fifo_rd_data        (rear_fifo_rd_data),
    .fifo_empty          (rear_fifo_empty),
    .fifo_in_reset       (rear_fifo_in_reset),
    .frame_end_pulse     (rear_frame_end_pulse),
    .frame_end_key       (rear_frame_end_key),
    .set0_homography     (rear_set0_homography),
    .set0_e1             (rear_set0_e1),
    .set0_e2             (rear_set0_e2),
    .set0_zmin           (rear_set0_zmin),
    .set0_zmax           (rear_set0_zmax),
    .set0_peak_threshold (rear_set0_peak_threshold),
    .set0_band_half      (rear_set0_band_half),
    .set0_match_dist     (rear_set0_match_dist),
    .set0_fit_passes     (rear_set0_fit_passes),
    .set0_weight_shift   (rear_set0_weight_shift),
    .set0_fit_min_points (rear_set0_fit_min_points),
    .set0_cell_shift     (rear_set0_cell_shift),
    .set1_homography     (rear_set1_homography),
    .set1_e1             (rear_set1_e1),
    .set1_e2             (rear_set1_e2),
    .set1_zmin           (rear_set1_zmin),
    .set1_zmax           (rear_set1_zmax),
    .set1_peak_threshold (rear_set1_peak_threshold),
    .set1_band_half      (rear_set1_band_half),
    .set1_match_dist     (rear_set1_match_dist),
    .set1_fit_passes     (rear_set1_fit_passes),
    .set1_weight_shift   (rear_set1_weight_shift),
    .set1_fit_min_points (rear_set1_fit_min_points),
    .set1_cell_shift     (rear_set1_cell_shift),
    .res_ready           (rear_res_ready),
    .res_we              (rear_res_we),
    .res_addr            (rear_res_addr),
    .res_wdata           (rear_res_wdata),
    .res_publish         (rear_res_publish),
    .res_tag             (rear_res_tag),
    .res_lost            (rear_res_lost),
    .busy                (rear_core_busy)
  );

  // HOST
  host_unit u_host (
    .clk_host                    (clk_host),
    .rst_host                    (rst_host),
    .spi_sck                     (spi_sck),
    .spi_cs_n                    (spi_cs_n),
    .spi_mosi                    (spi_mosi),
    .spi_miso                    (host_spi_miso),
    .irq_n                       (host_irq_n),
    .led                         (host_led),
    .pll_core_locked             (pll_core_locked),
    .pll_pix_locked              (pll_pix_locked),
    .soft_rst_front              (soft_rst_front),
    .soft_rst_rear               (soft_rst_rear),
    .soft_rst_core               (soft_rst_core),
    .soft_rst_disp               (soft_rst_disp),
    .front_cam_reset_n           (front_cam_reset_n),
    .rear_cam_reset_n            (rear_cam_reset_n),
    .front_capture_falling       (front_capture_falling),
    .rear_capture_falling        (rear_capture_falling),
    .disp_pclk_inverted          (disp_pclk_inverted),
    .front_set0_capture          (front_set0_capture),
    .front_set1_capture          (front_set1_capture),
    .front_set_tag               (front_set_tag),
    .front_lost_flag             (front_lost_flag),
    .front_mon_clock_toggle      (front_mon_clock_toggle),
    .front_mon_sof_toggle        (front_mon_sof_toggle),
    .front_mon_frame_count_gray  (front_mon_frame_count_gray),
    .front_mon_sync_error_toggle (front_mon_sync_error_toggle),
    .front_mon_marker_lost_toggle (front_mon_marker_lost_toggle),
    .front_set0_homography       (front_set0_homography),
    .front_set0_e1               (front_set0_e1),
    .front_set0_e2               (front_set0_e2),
    .front_set0_zmin             (front_set0_zmin),
    .front_set0_zmax             (front_set0_zmax),
    .front_set0_peak_threshold   (front_set0_peak_threshold),
    .front_set0_band_half        (front_set0_band_half),
    .front_set0_match_dist       (front_set0_match_dist),
    .front_set0_fit_passes       (front_set0_fit_passes),
    .front_set0_weight_shift     (front_set0_weight_shift),
    .front_set0_fit_min_points   (front_set0_fit_min_points),
    .front_set0_cell_shift       (front_set0_cell_shift),
    .front_set1_homography       (front_set1_homography),
    .front_set1_e1               (front_set1_e1),
    .front_set1_e2               (front_set1_e2),
    .front_set1_zmin             (front_set1_zmin),
    .front_set1_zmax             (front_set1_zmax),
    .front_set1_peak_threshold   (front_set1_peak_threshold),
    .front_set1_band_half        (front_set1_band_half),
    .front_set1_match_dist       (front_set1_match_dist),
    .front_set1_fit_passes       (front_set1_fit_passes),
    .front_set1_weight_shift     (front_set1_weight_shift),
    .front_set1_fit_min_points   (front_set1_fit_min_points),
    .front_set1_cell_shift       (front_set1_cell_shift),
    .rear_set0_capture           (rear_set0_capture),
    .rear_set1_capture           (rear_set1_capture),
    .rear_set_tag                (rear_set_tag),
    .rear_lost_flag              (rear_lost_flag),
    .rear_mon_clock_toggle       (rear_mon_clock_toggle),
    .rear_mon_sof_toggle         (rear_mon_sof_toggle),
    .rear_mon_frame_count_gray   (rear_mon_frame_count_gray),
    .rear_mon_sync_error_toggle  (rear_mon_sync_error_toggle),
    .rear_mon_marker_lost_toggle  (rear_mon_marker_lost_toggle),
    .rear_set0_homography        (rear_set0_homography),
    .rear_set0_e1                (rear_set0_e1),
    .rear_set0_e2                (rear_set0_e2),
    .rear_set0_zmin              (rear_set0_zmin),
    .rear_set0_zmax              (rear_set0_zmax),
    .rear_set0_peak_threshold    (rear_set0_peak_threshold),
    .rear_set0_band_half         (rear_set0_band_half),
    .rear_set0_match_dist        (rear_set0_match_dist),
    .rear_set0_fit_passes        (rear_set0_fit_passes),
    .rear_set0_weight_shift      (rear_set0_weight_shift),
    .rear_set0_fit_min_points    (rear_set0_fit_min_points),
    .rear_set0_cell_shift        (rear_set0_cell_shift),
    .rear_set1_homography        (rear_set1_homography),
    .rear_set1_e1                (rear_set1_e1),
    .rear_set1_e2                (rear_set1_e2),
    .rear_set1_zmin              (rear_set1_zmin),
    .rear_set1_zmax              (rear_set1_zmax),
    .rear_set1_peak_threshold    (rear_set1_peak_threshold),
    .rear_set1_band_half         (rear_set1_band_half),
    .rear_set1_match_dist        (rear_set1_match_dist),
    .rear_set1_fit_passes        (rear_set1_fit_passes),
    .rear_set1_weight_shift      (rear_set1_weight_shift),
    .rear_set1_fit_min_points    (rear_set1_fit_min_points),
    .rear_set1_cell_shift        (rear_set1_cell_shift),
    .clk_core                    (clk_core),
    .rst_core                    (rst_core),
    .front_res_ready             (front_res_ready),
    .front_res_we                (front_res_we),
    .front_res_addr              (front_res_addr),
    .front_res_wdata             (front_res_wdata),
    .front_res_publish           (front_res_publish),
    .front_res_tag               (front_res_tag),
    .front_res_lost              (front_res_lost),
    .rear_res_ready              (rear_res_ready),
    .rear_res_we                 (rear_res_we),
    .rear_res_addr               (rear_res_addr),
    .rear_res_wdata              (rear_res_wdata),
    .rear_res_publish            (rear_res_publish),
    .rear_res_tag                (rear_res_tag),
    .rear_res_lost               (rear_res_lost),
    .disp_draw_lanes             (disp_draw_lanes),
    .disp_draw_status            (disp_draw_status),
    .disp_active_width           (disp_active_width),
    .disp_active_height          (disp_active_height),
    .disp_line_length            (disp_line_length),
    .disp_frame_lines            (disp_frame_lines),
    .disp_delay                  (disp_delay),
    .disp_tag                    (disp_tag)
  );

  logic unused_units;
  assign unused_units = ^{front_core_busy, rear_core_busy};

  // CAMERA RESETS
  output_register #(.WIDTH(2)) u_camera_reset (
    .clk   (clk_host),
    .reset (rst_host),
    .d     ({rear_cam_reset_n, front_cam_reset_n}),
    .pad   ({rear_reset_n, front_reset_n})
  );

  // HOST OUTPUTS
  output_register #(.WIDTH(5), .RESET_VALUE(5'b00010)) u_host_out (
    .clk   (clk_host),
    .reset (rst_host),
    .d     ({host_led, host_irq_n, host_spi_miso}),
    .pad   ({led, irq_n, spi_miso})
  );

  // DISPLAY
  logic [7:0] pixel_r;
  logic [7:0] pixel_g;
  logic [7:0] pixel_b;
  logic       pixel_de;
  logic       pixel_hsync;
  logic       pixel_vsync;

  display_unit u_display (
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
    .red                   (pixel_r),
    .green                 (pixel_g),
    .blue                  (pixel_b),
    .de                    (pixel_de),
    .hsync                 (pixel_hsync),
    .vsync                 (pixel_vsync)
  );

  // DISPLAY OUTPUTS
  output_register #(.WIDTH(27)) u_display_out (
    .clk   (clk_pix),
    .reset (rst_pix),
    .d     ({pixel_de, pixel_hsync, pixel_vsync, pixel_r, pixel_g, pixel_b}),
    .pad   ({disp_de, disp_hsync, disp_vsync, disp_r, disp_g, disp_b})
  );

  clock_forward u_display_clock (
    .clk      (clk_pix),
    .reset    (rst_pix),
    .inverted (disp_pclk_inverted),
    .pad      (disp_pclk)
  );

endmodule
