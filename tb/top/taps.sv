// Testbench taps on the point FIFOs, the host unit, the reset synchronisers and the capture, with the frame settings checks bound to the top and their window counts passed back.

module tb_fifo_tap (
  input logic        write_clock,
  input logic        write_enable,
  input logic        write_ready_marker,
  input logic [35:0] write_data,
  input logic        read_clock,
  input logic        pop,
  input logic [35:0] read_data,
  input logic        read_in_reset,
  input logic        frame_end_pulse
);

  import "DPI-C" function int  tb_fifo_register(input string path);
  import "DPI-C" function void tb_fifo_write(input int camera, input longint entry);
  import "DPI-C" function void tb_fifo_read(input int camera, input longint entry);
  import "DPI-C" function void tb_fifo_reset(input int camera, input bit in_reset);
  import "DPI-C" function void tb_frame_end(input int camera, input longint cycle);

  int     camera;
  logic   in_reset_last;
  longint cycle = 0;   // core clock edges, counted as in tb_host_tap

  initial begin
    camera        = tb_fifo_register($sformatf("%m"));
    in_reset_last = 1'b0;
  end

  always @(posedge write_clock)
    if (write_enable && write_ready_marker) tb_fifo_write(camera, 64'(write_data));

  always @(posedge read_clock) begin
    if (pop && !read_in_reset) tb_fifo_read(camera, 64'(read_data));
    if (frame_end_pulse) tb_frame_end(camera, cycle);
    if (read_in_reset != in_reset_last) tb_fifo_reset(camera, read_in_reset);
    in_reset_last <= read_in_reset;
    cycle         <= cycle + 1;
  end

endmodule

module tb_host_tap (
  input logic clk_core,
  input logic front_res_publish,
  input logic front_res_tag,
  input logic front_res_lost,
  input logic rear_res_publish,
  input logic rear_res_tag,
  input logic rear_res_lost,
  input logic front_set_tag,
  input logic rear_set_tag,
  input logic front_lost_flag,
  input logic rear_lost_flag,
  input logic        disp_draw_lanes,
  input logic        disp_draw_status,
  input logic [10:0] disp_active_width,
  input logic [10:0] disp_active_height,
  input logic [11:0] disp_line_length,
  input logic [11:0] disp_frame_lines,
  input logic [19:0] disp_delay,
  input logic        disp_tag
);

  import "DPI-C" function void tb_publish(input int camera, input bit tag, input bit lost, input longint cycle);
  import "DPI-C" function void tb_set_tag(input int camera, input bit tag);
  import "DPI-C" function void tb_lost_flag(input int camera, input bit lost);
  import "DPI-C" function void tb_display_commit(input bit draw_lanes, input bit draw_status, input int width,
                                                 input int height, input int line_length, input int frame_lines,
                                                 input int delay);

  longint cycle = 0;   // core clock edges, counted as in tb_fifo_tap

  always @(posedge clk_core) begin
    if (front_res_publish) tb_publish(0, front_res_tag, front_res_lost, cycle);
    if (rear_res_publish)  tb_publish(1, rear_res_tag, rear_res_lost, cycle);
    cycle <= cycle + 1;
  end

  always @(front_set_tag) tb_set_tag(0, front_set_tag);
  always @(rear_set_tag)  tb_set_tag(1, rear_set_tag);

  always @(front_lost_flag) tb_lost_flag(0, front_lost_flag);
  always @(rear_lost_flag)  tb_lost_flag(1, rear_lost_flag);

  // The display values are stable from one host cycle before the toggle
  always @(disp_tag)
    tb_display_commit(disp_draw_lanes, disp_draw_status, int'(disp_active_width), int'(disp_active_height),
                      int'(disp_line_length), int'(disp_frame_lines), int'(disp_delay));

endmodule

module tb_reset_tap (
  input logic rst_host,
  input logic rst_core,
  input logic rst_pix,
  input logic rst_front,
  input logic rst_rear
);

  import "DPI-C" function void tb_reset_change(input int domain, input bit asserted);

  always @(rst_host)  tb_reset_change(0, rst_host);
  always @(rst_core)  tb_reset_change(1, rst_core);
  always @(rst_pix)   tb_reset_change(2, rst_pix);
  always @(rst_front) tb_reset_change(3, rst_front);
  always @(rst_rear)  tb_reset_change(4, rst_rear);

endmodule

// Makes the capture of one camera see a full FIFO while the scenario asks for it, so
// that a frame marker is lost. The force is on the capture's inputs only and the FIFO
// itself is untouched.
module tb_marker_tap (
  input logic clk
);

  import "DPI-C" function int tb_marker_register(input string path);
  import "DPI-C" function int tb_marker_drop(input int camera);

  int   camera;
  logic dropping;

  initial begin
    camera   = tb_marker_register($sformatf("%m"));
    dropping = 1'b0;
  end

  always @(posedge clk) begin
    if ((tb_marker_drop(camera) != 0) != dropping) begin
      dropping = !dropping;
      if (dropping) begin
        force u_capture.fifo_ready_marker = 1'b0;
        force u_capture.fifo_ready_point  = 1'b0;
      end else begin
        release u_capture.fifo_ready_marker;
        release u_capture.fifo_ready_point;
      end
    end
  end

endmodule

// Passes the frame checker's count of set changes inside a frame's window to the testbench
module tb_window_tap (
  input logic clock,
  input int   changes
);

  import "DPI-C" function int  tb_window_register(input string path);
  import "DPI-C" function void tb_window_change(input int camera, input int changes);

  int camera;
  int changes_last;

  initial begin
    camera       = tb_window_register($sformatf("%m"));
    changes_last = 0;
  end

  always @(posedge clock) begin
    if (changes != changes_last) tb_window_change(camera, changes);
    changes_last <= changes;
  end

endmodule

bind point_fifo tb_fifo_tap u_tb_fifo_tap (
  .write_clock        (write_clock),
  .write_enable       (write_enable),
  .write_ready_marker (write_ready_marker),
  .write_data         (write_data),
  .read_clock         (read_clock),
  .pop                (pop),
  .read_data          (read_data),
  .read_in_reset      (read_in_reset),
  .frame_end_pulse    (frame_end_pulse)
);

bind host_unit tb_host_tap u_tb_host_tap (
  .clk_core          (clk_core),
  .front_res_publish (front_res_publish),
  .front_res_tag     (front_res_tag),
  .front_res_lost    (front_res_lost),
  .rear_res_publish  (rear_res_publish),
  .rear_res_tag      (rear_res_tag),
  .rear_res_lost     (rear_res_lost),
  .front_set_tag     (front_set_tag),
  .rear_set_tag      (rear_set_tag),
  .front_lost_flag   (front_lost_flag),
  .rear_lost_flag    (rear_lost_flag),
  .disp_draw_lanes   (disp_draw_lanes),
  .disp_draw_status  (disp_draw_status),
  .disp_active_width (disp_active_width),
  .disp_active_height(disp_active_height),
  .disp_line_length  (disp_line_length),
  .disp_frame_lines  (disp_frame_lines),
  .disp_delay        (disp_delay),
  .disp_tag          (disp_tag)
);

bind clocks_resets tb_reset_tap u_tb_reset_tap (
  .rst_host  (rst_host),
  .rst_core  (rst_core),
  .rst_pix   (rst_pix),
  .rst_front (rst_front),
  .rst_rear  (rst_rear)
);

bind cam_channel tb_marker_tap u_tb_marker_tap (
  .clk (pclk)
);

// Frame settings checks on the capture, the FIFO read and the core channel of each camera
bind ldw_top frame_settings_checker u_tb_front_frame_check (
  .camera_clock   (front_pclk),
  .camera_reset   (rst_front),
  .vsync_rise     (u_front_channel.u_capture.vsync_rise),
  .start_tag      (u_front_channel.u_capture.start_tag),
  .start_count    (u_front_channel.u_capture.start_count),
  .start_taken    (u_front_channel.u_capture.take_start),
  .start_written  (u_front_channel.fifo_write_enable && u_front_channel.fifo_ready_marker),
  .write_in_reset (u_front_channel.fifo_write_in_reset),
  .capture_set    ({u_front_channel.u_capture.stripe_slope, u_front_channel.u_capture.stripe_base,
                    u_front_channel.u_capture.stripe_all, u_front_channel.u_capture.luma_min,
                    u_front_channel.u_capture.mag_min, u_front_channel.u_capture.frame_lines,
                    u_front_channel.u_capture.line_length, u_front_channel.u_capture.height,
                    u_front_channel.u_capture.width}),
  .core_clock     (clk_core),
  .core_reset     (rst_core),
  .read_in_reset  (front_fifo_in_reset),
  .start_read     (u_front_core.taken && front_fifo_rd_data[35:34] == 2'd1),
  .read_tag       (front_fifo_rd_data[17]),
  .read_count     (front_fifo_rd_data[33:18]),
  .copy           (u_front_core.open_frame),
  .publish        (front_res_publish),
  .publish_lost   (front_res_lost),
  .lost           (front_lost_flag),
  .set0           ({front_set0_homography, front_set0_e1, front_set0_e2, front_set0_zmin, front_set0_zmax,
                    front_set0_peak_threshold, front_set0_band_half, front_set0_match_dist, front_set0_fit_passes,
                    front_set0_weight_shift, front_set0_fit_min_points, front_set0_cell_shift}),
  .set1           ({front_set1_homography, front_set1_e1, front_set1_e2, front_set1_zmin, front_set1_zmax,
                    front_set1_peak_threshold, front_set1_band_half, front_set1_match_dist, front_set1_fit_passes,
                    front_set1_weight_shift, front_set1_fit_min_points, front_set1_cell_shift}),
  .host_clock     (clk_host),
  .host_reset     (rst_host),
  .commit_tag     (front_set_tag),
  .camera_set0    (front_set0_capture),
  .camera_set1    (front_set1_capture)
);

bind ldw_top frame_settings_checker u_tb_rear_frame_check (
  .camera_clock   (rear_pclk),
  .camera_reset   (rst_rear),
  .vsync_rise     (u_rear_channel.u_capture.vsync_rise),
  .start_tag      (u_rear_channel.u_capture.start_tag),
  .start_count    (u_rear_channel.u_capture.start_count),
  .start_taken    (u_rear_channel.u_capture.take_start),
  .start_written  (u_rear_channel.fifo_write_enable && u_rear_channel.fifo_ready_marker),
  .write_in_reset (u_rear_channel.fifo_write_in_reset),
  .capture_set    ({u_rear_channel.u_capture.stripe_slope, u_rear_channel.u_capture.stripe_base,
                    u_rear_channel.u_capture.stripe_all, u_rear_channel.u_capture.luma_min,
                    u_rear_channel.u_capture.mag_min, u_rear_channel.u_capture.frame_lines,
                    u_rear_channel.u_capture.line_length, u_rear_channel.u_capture.height,
                    u_rear_channel.u_capture.width}),
  .core_clock     (clk_core),
  .core_reset     (rst_core),
  .read_in_reset  (rear_fifo_in_reset),
  .start_read     (u_rear_core.taken && rear_fifo_rd_data[35:34] == 2'd1),
  .read_tag       (rear_fifo_rd_data[17]),
  .read_count     (rear_fifo_rd_data[33:18]),
  .copy           (u_rear_core.open_frame),
  .publish        (rear_res_publish),
  .publish_lost   (rear_res_lost),
  .lost           (rear_lost_flag),
  .set0           ({rear_set0_homography, rear_set0_e1, rear_set0_e2, rear_set0_zmin, rear_set0_zmax,
                    rear_set0_peak_threshold, rear_set0_band_half, rear_set0_match_dist, rear_set0_fit_passes,
                    rear_set0_weight_shift, rear_set0_fit_min_points, rear_set0_cell_shift}),
  .set1           ({rear_set1_homography, rear_set1_e1, rear_set1_e2, rear_set1_zmin, rear_set1_zmax,
                    rear_set1_peak_threshold, rear_set1_band_half, rear_set1_match_dist, rear_set1_fit_passes,
                    rear_set1_weight_shift, rear_set1_fit_min_points, rear_set1_cell_shift}),
  .host_clock     (clk_host),
  .host_reset     (rst_host),
  .commit_tag     (rear_set_tag),
  .camera_set0    (rear_set0_capture),
  .camera_set1    (rear_set1_capture)
);

bind frame_settings_checker tb_window_tap u_tb_window_tap (
  .clock   (core_clock),
  .changes (window_changes)
);

`ifdef PLANT_DISPLAY_VALID_ONLY
// Planted fault that draws every valid front lane, built only to show that display_new_lane fails
module tb_plant_valid_only;
  initial force ldw_top.u_display.lane_trusted = ldw_top.u_display.lane_valid;
endmodule

bind ldw_top tb_plant_valid_only u_tb_plant_valid_only ();
`endif
