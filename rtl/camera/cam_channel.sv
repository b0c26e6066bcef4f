// Camera channel from the captured pixel bus to the point FIFO read port.
module cam_channel
  import camera_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_cam,
  input  logic [15:0] in_d,
  input  logic        in_vsync,
  input  logic        in_hsync,
  input  logic        in_de,
  input  logic        capture_falling_seen,
  output logic        use_falling,

  input  logic [SET_WIDTH-1:0] set0_capture,   // host domain, written only while set_tag names the other set
  input  logic [SET_WIDTH-1:0] set1_capture,
  input  logic        set_tag,
  input  logic        lost_flag,

  output logic        mon_clock_toggle,
  output logic        mon_sof_toggle,
  output logic [15:0] mon_frame_count_gray,
  output logic        mon_sync_error_toggle,
  output logic        mon_marker_lost_toggle,

  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        fifo_rd_en,
  output logic [35:0] fifo_rd_data,
  output logic        fifo_empty,
  output logic        fifo_in_reset,
  output logic        frame_end_pulse,
  output logic [3:0]  frame_end_key
);

  logic [7:0] unused_chroma;

  assign unused_chroma = in_d[7:0];

  // CAPTURE
  logic                 stream_valid;
  logic [7:0]           stream_luma;
  logic [10:0]          stream_column;
  logic                 stream_store;
  logic                 stream_emit;
  logic                 stream_top_clamp;
  logic                 stream_bottom_clamp;
  logic                 stream_first;
  logic                 stream_last;
  logic [TAG_WIDTH-1:0] stream_tag;
  logic [11:0]          frame_mag_min;
  logic [7:0]           frame_luma_min;
  logic                 frame_stripe_all;
  logic [15:0]          frame_stripe_base;
  logic [15:0]          frame_stripe_slope;

  logic                 mark_valid;
  logic                 mark_point;
  logic                 mark_frame_last;
  logic                 mark_epoch;
  logic [35:0]          mark_entry;

  logic                 fifo_write_enable;
  logic [35:0]          fifo_write_data;
  logic                 fifo_ready_point;
  logic                 fifo_ready_marker;
  logic                 fifo_write_in_reset;
  logic                 frame_end;
  logic [3:0]           frame_end_count;

  cam_capture u_capture (
    .clk                   (pclk),
    .rst                   (rst_cam),
    .in_luma               (in_d[15:8]),
    .in_vsync              (in_vsync),
    .in_hsync              (in_hsync),
    .in_de                 (in_de),
    .capture_falling_seen  (capture_falling_seen),
    .use_falling           (use_falling),
    .set0_capture          (set0_capture),
    .set1_capture          (set1_capture),
    .set_tag               (set_tag),
    .lost_flag             (lost_flag),
    .stream_valid          (stream_valid),
    .stream_luma           (stream_luma),
    .stream_column         (stream_column),
    .stream_store          (stream_store),
    .stream_emit           (stream_emit),
    .stream_top_clamp      (stream_top_clamp),
    .stream_bottom_clamp   (stream_bottom_clamp),
    .stream_first          (stream_first),
    .stream_last           (stream_last),
    .stream_tag            (stream_tag),
    .frame_mag_min         (frame_mag_min),
    .frame_luma_min        (frame_luma_min),
    .frame_stripe_all      (frame_stripe_all),
    .frame_stripe_base     (frame_stripe_base),
    .frame_stripe_slope    (frame_stripe_slope),
    .mark_valid            (mark_valid),
    .mark_point            (mark_point),
    .mark_frame_last       (mark_frame_last),
    .mark_epoch            (mark_epoch),
    .mark_entry            (mark_entry),
    .fifo_write_enable     (fifo_write_enable),
    .fifo_write_data       (fifo_write_data),
    .fifo_ready_point      (fifo_ready_point),
    .fifo_ready_marker     (fifo_ready_marker),
    .fifo_in_reset         (fifo_write_in_reset),
    .frame_end             (frame_end),
    .frame_end_count       (frame_end_count),
    .mon_clock_toggle      (mon_clock_toggle),
    .mon_sof_toggle        (mon_sof_toggle),
    .mon_frame_count_gray  (mon_frame_count_gray),
    .mon_sync_error_toggle (mon_sync_error_toggle),
    .mon_marker_lost_toggle (mon_marker_lost_toggle)
  );

  // GRADIENT
  logic                 gradient_valid;
  logic signed [10:0]   gradient_gx;
  logic signed [10:0]   gradient_gy;
  logic [7:0]           gradient_luma_max;
  logic                 gradient_stripe;
  logic                 gradient_stripe_on;
  logic [TAG_WIDTH-1:0] gradient_tag;

  gradient #(.TAG_WIDTH(TAG_WIDTH)) u_gradient (
    .clk             (pclk),
    .rst             (rst_cam),
    .in_valid        (stream_valid),
    .in_luma         (stream_luma),
    .in_column       (stream_column),
    .in_store        (stream_store),
    .in_emit         (stream_emit),
    .in_top_clamp    (stream_top_clamp),
    .in_bottom_clamp (stream_bottom_clamp),
    .in_first        (stream_first),
    .in_last         (stream_last),
    .in_region_top   (stream_tag[TAG_Y +: 10] == 10'd0),
    .in_tag          (stream_tag),
    .stripe_base     (frame_stripe_base),
    .stripe_slope    (frame_stripe_slope),
    .stripe_on       (gradient_stripe_on),
    .out_valid       (gradient_valid),
    .out_gx          (gradient_gx),
    .out_gy          (gradient_gy),
    .out_luma_max    (gradient_luma_max),
    .out_stripe      (gradient_stripe),
    .out_tag         (gradient_tag)
  );

  // ORIENTATION
  logic                        cordic_valid;
  logic [11:0]                 cordic_magnitude;
  logic signed [9:0]           cordic_theta;
  logic [CORDIC_TAG_WIDTH-1:0] cordic_tag;

  cordic_vector #(.TAG_WIDTH(CORDIC_TAG_WIDTH)) u_cordic (
    .clk           (pclk),
    .rst           (rst_cam),
    .in_valid      (gradient_valid),
    .in_gx         (gradient_gx),
    .in_gy         (gradient_gy),
    .in_tag        ({gradient_stripe, gradient_luma_max, gradient_tag}),
    .out_valid     (cordic_valid),
    .out_magnitude (cordic_magnitude),
    .out_theta     (cordic_theta),
    .out_tag       (cordic_tag)
  );

  // MARKING POINTS
  marking_points u_marking (
    .clk            (pclk),
    .rst            (rst_cam),
    .in_valid       (cordic_valid),
    .in_magnitude   (cordic_magnitude),
    .in_theta       (cordic_theta),
    .in_tag         (cordic_tag),
    .mag_min        (frame_mag_min),
    .luma_min       (frame_luma_min),
    .stripe_all     (frame_stripe_all),
    .stripe_on      (gradient_stripe_on),
    .out_valid      (mark_valid),
    .out_point      (mark_point),
    .out_frame_last (mark_frame_last),
    .out_epoch      (mark_epoch),
    .out_entry      (mark_entry)
  );

  // POINT FIFO
  point_fifo u_fifo (
    .write_clock        (pclk),
    .write_reset_in     (rst_cam),
    .write_enable       (fifo_write_enable),
    .write_data         (fifo_write_data),
    .write_ready_point  (fifo_ready_point),
    .write_ready_marker (fifo_ready_marker),
    .write_in_reset     (fifo_write_in_reset),
    .frame_end          (frame_end),
    .frame_end_count    (frame_end_count),
    .read_clock         (clk_core),
    .read_reset_in      (rst_core),
    .read_request       (fifo_rd_en),
    .read_data          (fifo_rd_data),
    .read_empty         (fifo_empty),
    .read_in_reset      (fifo_in_reset),
    .frame_end_pulse    (frame_end_pulse),
    .frame_end_key      (frame_end_key)
  );

endmodule
