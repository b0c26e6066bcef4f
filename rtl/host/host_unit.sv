// Host unit: SPI registers, settings commit, camera monitors and result crossings.
module host_unit
  import camera_pkg::*;
(
  input  logic         clk_host,
  input  logic         rst_host,

  input  logic         spi_sck,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  output logic         irq_n,
  output logic [2:0]   led,

  input  logic         pll_core_locked,   // asynchronous
  input  logic         pll_pix_locked,    // asynchronous
  output logic         soft_rst_front,
  output logic         soft_rst_rear,
  output logic         soft_rst_core,
  output logic         soft_rst_disp,
  output logic         front_cam_reset_n,
  output logic         rear_cam_reset_n,
  output logic         front_capture_falling,
  output logic         rear_capture_falling,
  output logic         disp_pclk_inverted,

  // FRONT CAMERA CHANNEL
  output logic [98:0]  front_set0_capture,
  output logic [98:0]  front_set1_capture,
  output logic         front_set_tag,
  output logic         front_lost_flag,
  input  logic         front_mon_clock_toggle,   // asynchronous
  input  logic         front_mon_sof_toggle,
  input  logic [15:0]  front_mon_frame_count_gray,
  input  logic         front_mon_sync_error_toggle,
  input  logic         front_mon_marker_lost_toggle,

  output logic [161:0] front_set0_homography,
  output logic [4:0]   front_set0_e1,
  output logic [4:0]   front_set0_e2,
  output logic [15:0]  front_set0_zmin,
  output logic [15:0]  front_set0_zmax,
  output logic [17:0]  front_set0_peak_threshold,
  output logic [15:0]  front_set0_band_half,
  output logic [15:0]  front_set0_match_dist,
  output logic [3:0]   front_set0_fit_passes,
  output logic [3:0]   front_set0_weight_shift,
  output logic [11:0]  front_set0_fit_min_points,
  output logic [3:0]   front_set0_cell_shift,

  output logic [161:0] front_set1_homography,
  output logic [4:0]   front_set1_e1,
  output logic [4:0]   front_set1_e2,
  output logic [15:0]  front_set1_zmin,
  output logic [15:0]  front_set1_zmax,
  output logic [17:0]  front_set1_peak_threshold,
  output logic [15:0]  front_set1_band_half,
  output logic [15:0]  front_set1_match_dist,
  output logic [3:0]   front_set1_fit_passes,
  output logic [3:0]   front_set1_weight_shift,
  output logic [11:0]  front_set1_fit_min_points,
  output logic [3:0]   front_set1_cell_shift,

  // REAR CAMERA CHANNEL
  output logic [98:0]  rear_set0_capture,
  output logic [98:0]  rear_set1_capture,
  output logic         rear_set_tag,
  output logic         rear_lost_flag,
  input  logic         rear_mon_clock_toggle,   // asynchronous
  input  logic         rear_mon_sof_toggle,
  input  logic [15:0]  rear_mon_frame_count_gray,
  input  logic         rear_mon_sync_error_toggle,
  input  logic         rear_mon_marker_lost_toggle,

  output logic [161:0] rear_set0_homography,
  output logic [4:0]   rear_set0_e1,
  output logic [4:0]   rear_set0_e2,
  output logic [15:0]  rear_set0_zmin,
  output logic [15:0]  rear_set0_zmax,
  output logic [17:0]  rear_set0_peak_threshold,
  output logic [15:0]  rear_set0_band_half,
  output logic [15:0]  rear_set0_match_dist,
  output logic [3:0]   rear_set0_fit_passes,
  output logic [3:0]   rear_set0_weight_shift,
  output logic [11:0]  rear_set0_fit_min_points,
  output logic [3:0]   rear_set0_cell_shift,

  output logic [161:0] rear_set1_homography,
  output logic [4:0]   rear_set1_e1,
  output logic [4:0]   rear_set1_e2,
  output logic [15:0]  rear_set1_zmin,
  output logic [15:0]  rear_set1_zmax,
  output logic [17:0]  rear_set1_peak_threshold,
  output logic [15:0]  rear_set1_band_half,
  output logic [15:0]  rear_set1_match_dist,
  output logic [3:0]   rear_set1_fit_passes,
  output logic [3:0]   rear_set1_weight_shift,
  output logic [11:0]  rear_set1_fit_min_points,
  output logic [3:0]   rear_set1_cell_shift,

  // RESULT CROSSINGS
  input  logic         clk_core,
  input  logic         rst_core,
  output logic         front_res_ready,
  input  logic         front_res_we,
  input  logic [4:0]   front_res_addr,
  input  logic [31:0]  front_res_wdata,
  input  logic         front_res_publish,
  input  logic         front_res_tag,
  input  logic         front_res_lost,
  output logic         rear_res_ready,
  input  logic         rear_res_we,
  input  logic [4:0]   rear_res_addr,
  input  logic [31:0]  rear_res_wdata,
  input  logic         rear_res_publish,
  input  logic         rear_res_tag,
  input  logic         rear_res_lost,

  output logic         disp_draw_lanes,
  output logic         disp_draw_status,
  output logic [10:0]  disp_active_width,
  output logic [10:0]  disp_active_height,
  output logic [11:0]  disp_line_length,
  output logic [11:0]  disp_frame_lines,
  output logic [19:0]  disp_delay,
  output logic         disp_tag
);

  // SPI SLAVE
  logic        burst_start;
  logic        bus_idle;
  logic        write_strobe;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        fetch_strobe;
  logic [7:0]  fetch_address;
  logic [31:0] fetch_data;
  logic        sent_strobe;
  logic [7:0]  sent_address;

  spi_slave u_spi (
    .clk           (clk_host),
    .rst           (rst_host),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .burst_start   (burst_start),
    .bus_idle      (bus_idle),
    .write_strobe  (write_strobe),
    .write_address (write_address),
    .write_data    (write_data),
    .fetch_strobe  (fetch_strobe),
    .fetch_address (fetch_address),
    .fetch_data    (fetch_data),
    .sent_strobe   (sent_strobe),
    .sent_address  (sent_address)
  );

  // PLL LOCK
  logic core_locked;
  logic pix_locked;

  sync_stages #(.WIDTH(2)) u_lock_sync (
    .clk      (clk_host),
    .rst      (rst_host),
    .async_in ({pll_pix_locked, pll_core_locked}),
    .sync_out ({pix_locked, core_locked})
  );

  // CAMERA MONITORS
  logic [15:0] front_frame_count;
  logic [15:0] rear_frame_count;
  logic        front_lost_rise;
  logic        rear_lost_rise;
  logic        front_sync_error;
  logic        rear_sync_error;
  logic        front_marker_lost;
  logic        rear_marker_lost;

  // The frame timer follows the newest committed geometry.
  logic [11:0] front_line_length;
  logic [11:0] front_frame_lines;
  logic [11:0] rear_line_length;
  logic [11:0] rear_frame_lines;

  assign front_line_length = front_set_tag ? front_set1_capture[SET_LINE_LENGTH +: 12] : front_set0_capture[SET_LINE_LENGTH +: 12];
  assign front_frame_lines = front_set_tag ? front_set1_capture[SET_FRAME_LINES +: 12] : front_set0_capture[SET_FRAME_LINES +: 12];
  assign rear_line_length  = rear_set_tag  ? rear_set1_capture[SET_LINE_LENGTH +: 12]  : rear_set0_capture[SET_LINE_LENGTH +: 12];
  assign rear_frame_lines  = rear_set_tag  ? rear_set1_capture[SET_FRAME_LINES +: 12]  : rear_set0_capture[SET_FRAME_LINES +: 12];

  camera_monitor u_front_monitor (
    .clk                    (clk_host),
    .rst                    (rst_host),
    .hold                   (soft_rst_front),
    .mon_clock_toggle       (front_mon_clock_toggle),
    .mon_sof_toggle         (front_mon_sof_toggle),
    .mon_frame_count_gray   (front_mon_frame_count_gray),
    .mon_sync_error_toggle  (front_mon_sync_error_toggle),
    .mon_marker_lost_toggle (front_mon_marker_lost_toggle),
    .line_length            (front_line_length),
    .frame_lines            (front_frame_lines),
    .lost                   (front_lost_flag),
    .lost_rise              (front_lost_rise),
    .frame_count            (front_frame_count),
    .sync_error             (front_sync_error),
    .marker_lost            (front_marker_lost)
  );

  camera_monitor u_rear_monitor (
    .clk                    (clk_host),
    .rst                    (rst_host),
    .hold                   (soft_rst_rear),
    .mon_clock_toggle       (rear_mon_clock_toggle),
    .mon_sof_toggle         (rear_mon_sof_toggle),
    .mon_frame_count_gray   (rear_mon_frame_count_gray),
    .mon_sync_error_toggle  (rear_mon_sync_error_toggle),
    .mon_marker_lost_toggle (rear_mon_marker_lost_toggle),
    .line_length            (rear_line_length),
    .frame_lines            (rear_frame_lines),
    .lost                   (rear_lost_flag),
    .lost_rise              (rear_lost_rise),
    .frame_count            (rear_frame_count),
    .sync_error             (rear_sync_error),
    .marker_lost            (rear_marker_lost)
  );

  // RESULT CROSSINGS
  logic [31:0] front_result_data;
  logic [31:0] rear_result_data;
  logic        front_result_valid;
  logic        rear_result_valid;
  logic        front_published;
  logic        rear_published;
  logic        front_published_tag;
  logic        rear_published_tag;
  logic        front_published_lost;
  logic        rear_published_lost;

  result_xfer u_front_xfer (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .clk_host       (clk_host),
    .rst_host       (rst_host),
    .res_ready      (front_res_ready),
    .res_we         (front_res_we),
    .res_addr       (front_res_addr),
    .res_wdata      (front_res_wdata),
    .res_publish    (front_res_publish),
    .res_tag        (front_res_tag),
    .res_lost       (front_res_lost),
    .freeze         (burst_start),
    .read_word      (fetch_address[4:0]),
    .read_data      (front_result_data),
    .result_valid   (front_result_valid),
    .published      (front_published),
    .published_tag  (front_published_tag),
    .published_lost (front_published_lost)
  );

  result_xfer u_rear_xfer (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .clk_host       (clk_host),
    .rst_host       (rst_host),
    .res_ready      (rear_res_ready),
    .res_we         (rear_res_we),
    .res_addr       (rear_res_addr),
    .res_wdata      (rear_res_wdata),
    .res_publish    (rear_res_publish),
    .res_tag        (rear_res_tag),
    .res_lost       (rear_res_lost),
    .freeze         (burst_start),
    .read_word      (fetch_address[4:0]),
    .read_data      (rear_result_data),
    .result_valid   (rear_result_valid),
    .published      (rear_published),
    .published_tag  (rear_published_tag),
    .published_lost (rear_published_lost)
  );

  // SETTINGS
  logic        front_settings_write;
  logic        rear_settings_write;
  logic [31:0] front_settings_data;
  logic [31:0] rear_settings_data;
  logic        front_commit;
  logic        rear_commit;
  logic        front_commit_busy;
  logic        rear_commit_busy;

  camera_settings u_front_settings (
    .clk                 (clk_host),
    .rst                 (rst_host),
    .write_strobe        (front_settings_write),
    .write_offset        (write_address[4:0]),
    .write_data          (write_data),
    .read_offset         (fetch_address[4:0]),
    .read_data           (front_settings_data),
    .commit_request      (front_commit),
    .bus_idle            (bus_idle),
    .camera_lost         (front_lost_flag),
    .published           (front_published),
    .published_tag       (front_published_tag),
    .published_lost      (front_published_lost),
    .busy                (front_commit_busy),
    .set0_capture        (front_set0_capture),
    .set1_capture        (front_set1_capture),
    .set_tag             (front_set_tag),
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
    .set1_cell_shift     (front_set1_cell_shift)
  );

  camera_settings u_rear_settings (
    .clk                 (clk_host),
    .rst                 (rst_host),
    .write_strobe        (rear_settings_write),
    .write_offset        (write_address[4:0]),
    .write_data          (write_data),
    .read_offset         (fetch_address[4:0]),
    .read_data           (rear_settings_data),
    .commit_request      (rear_commit),
    .bus_idle            (bus_idle),
    .camera_lost         (rear_lost_flag),
    .published           (rear_published),
    .published_tag       (rear_published_tag),
    .published_lost      (rear_published_lost),
    .busy                (rear_commit_busy),
    .set0_capture        (rear_set0_capture),
    .set1_capture        (rear_set1_capture),
    .set_tag             (rear_set_tag),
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
    .set1_cell_shift     (rear_set1_cell_shift)
  );

  // REGISTERS
  logic irq;

  host_registers u_registers (
    .clk                  (clk_host),
    .rst                  (rst_host),
    .bus_idle             (bus_idle),
    .write_strobe         (write_strobe),
    .write_address        (write_address),
    .write_data           (write_data),
    .fetch_strobe         (fetch_strobe),
    .fetch_address        (fetch_address),
    .fetch_data           (fetch_data),
    .sent_strobe          (sent_strobe),
    .sent_address         (sent_address),
    .pll_core_locked      (core_locked),
    .pll_pix_locked       (pix_locked),
    .front_lost           (front_lost_flag),
    .rear_lost            (rear_lost_flag),
    .front_lost_rise      (front_lost_rise),
    .rear_lost_rise       (rear_lost_rise),
    .front_frame_count    (front_frame_count),
    .rear_frame_count     (rear_frame_count),
    .front_sync_error     (front_sync_error),
    .rear_sync_error      (rear_sync_error),
    .front_marker_lost    (front_marker_lost),
    .rear_marker_lost     (rear_marker_lost),
    .front_result_valid   (front_result_valid),
    .rear_result_valid    (rear_result_valid),
    .front_published      (front_published),
    .rear_published       (rear_published),
    .front_commit_busy    (front_commit_busy),
    .rear_commit_busy     (rear_commit_busy),
    .front_settings_write (front_settings_write),
    .rear_settings_write  (rear_settings_write),
    .front_settings_data  (front_settings_data),
    .rear_settings_data   (rear_settings_data),
    .front_result_data    (front_result_data),
    .rear_result_data     (rear_result_data),
    .front_commit         (front_commit),
    .rear_commit          (rear_commit),
    .irq                  (irq),
    .soft_rst_front       (soft_rst_front),
    .soft_rst_rear        (soft_rst_rear),
    .soft_rst_core        (soft_rst_core),
    .soft_rst_disp        (soft_rst_disp),
    .front_cam_reset_n    (front_cam_reset_n),
    .rear_cam_reset_n     (rear_cam_reset_n),
    .front_capture_falling (front_capture_falling),
    .rear_capture_falling  (rear_capture_falling),
    .disp_pclk_inverted    (disp_pclk_inverted),
    .disp_draw_lanes      (disp_draw_lanes),
    .disp_draw_status     (disp_draw_status),
    .disp_active_width    (disp_active_width),
    .disp_active_height   (disp_active_height),
    .disp_line_length     (disp_line_length),
    .disp_frame_lines     (disp_frame_lines),
    .disp_delay           (disp_delay),
    .disp_tag             (disp_tag)
  );

  // OUTPUTS
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      irq_n <= 1'b1;
      led   <= 3'b000;
    end else begin
      irq_n <= ~irq;
      led   <= {~rear_lost_flag, ~front_lost_flag, core_locked & pix_locked};
    end
  end

endmodule
