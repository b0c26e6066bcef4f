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

  // CAMERA CAPTURE
  logic        front_vsync_q;
  logic        front_hsync_q;
  logic        front_de_q;
  logic [15:0] front_d_q;
  logic        rear_vsync_q;
  logic        rear_hsync_q;
  logic        rear_de_q;
  logic [15:0] rear_d_q;

  input_register #(.WIDTH(19)) u_front_capture (
    .clk   (front_pclk),
    .reset (rst_front),
    .pad   ({front_vsync, front_hsync, front_de, front_d}),
    .q     ({front_vsync_q, front_hsync_q, front_de_q, front_d_q})
  );

  input_register #(.WIDTH(19)) u_rear_capture (
    .clk   (rear_pclk),
    .reset (rst_rear),
    .pad   ({rear_vsync, rear_hsync, rear_de, rear_d}),
    .q     ({rear_vsync_q, rear_hsync_q, rear_de_q, rear_d_q})
  );

  // UNITS
  // Every signal assigned in this section is a placeholder at a unit
  // boundary. Inputs that no unit reads yet are collected in
  // unused_placeholder to keep lint quiet until the units are instanced.

  // Front camera channel (front_pclk, rst_front)
  logic front_ok;                    // host domain
  assign front_ok = 1'b0;

  // Rear camera channel (rear_pclk, rst_rear)
  logic rear_ok;                     // host domain
  assign rear_ok = 1'b0;

  // Core (clk_core, rst_core)
  logic core_ok;                     // host domain
  assign core_ok = 1'b0;

  // Host registers (clk_host, rst_host)
  logic       front_cam_reset_n;
  logic       rear_cam_reset_n;
  logic       host_spi_miso;
  logic       host_irq_n;
  logic [2:0] host_led;

  assign soft_rst_front    = 1'b0;
  assign soft_rst_rear     = 1'b0;
  assign soft_rst_core     = 1'b0;
  assign soft_rst_disp     = 1'b0;
  assign front_cam_reset_n = 1'b1;
  assign rear_cam_reset_n  = 1'b1;
  assign host_spi_miso     = 1'b0;
  assign host_irq_n        = 1'b1;
  assign host_led          = 3'b000;

  // Display overlay (clk_pix, rst_pix) takes the place of status_marks

  logic unused_placeholder;
  assign unused_placeholder = ^{front_vsync_q, front_hsync_q, front_de_q, front_d_q,
                                rear_vsync_q, rear_hsync_q, rear_de_q, rear_d_q,
                                clk_core, rst_core, spi_sck, spi_cs_n, spi_mosi,
                                pll_core_locked, pll_pix_locked};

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

  // DISPLAY TIMING
  logic [10:0] raster_x;
  logic [9:0]  raster_y;
  logic        raster_de;
  logic        raster_hsync;
  logic        raster_vsync;
  logic        raster_frame_start;

  display_timing u_display_timing (
    .clk         (clk_pix),
    .reset       (rst_pix),
    .x           (raster_x),
    .y           (raster_y),
    .de          (raster_de),
    .hsync       (raster_hsync),
    .vsync       (raster_vsync),
    .frame_start (raster_frame_start)
  );

  // STATUS SQUARES
  logic [2:0] status_ok;
  logic [7:0] pixel_r;
  logic [7:0] pixel_g;
  logic [7:0] pixel_b;
  logic       pixel_de;
  logic       pixel_hsync;
  logic       pixel_vsync;

  level_sync #(.WIDTH(3)) u_status_sync (
    .clk       (clk_pix),
    .reset     (rst_pix),
    .level_in  ({core_ok, rear_ok, front_ok}),
    .level_out (status_ok)
  );

  status_marks u_status_marks (
    .clk       (clk_pix),
    .reset     (rst_pix),
    .x         (raster_x),
    .y         (raster_y),
    .de        (raster_de),
    .hsync     (raster_hsync),
    .vsync     (raster_vsync),
    .ok        (status_ok),
    .red       (pixel_r),
    .green     (pixel_g),
    .blue      (pixel_b),
    .de_out    (pixel_de),
    .hsync_out (pixel_hsync),
    .vsync_out (pixel_vsync)
  );

  logic unused_raster;
  assign unused_raster = raster_frame_start;

  // DISPLAY OUTPUTS
  output_register #(.WIDTH(27)) u_display_out (
    .clk   (clk_pix),
    .reset (rst_pix),
    .d     ({pixel_de, pixel_hsync, pixel_vsync, pixel_r, pixel_g, pixel_b}),
    .pad   ({disp_de, disp_hsync, disp_vsync, disp_r, disp_g, disp_b})
  );

  clock_forward u_display_clock (
    .clk   (clk_pix),
    .reset (rst_pix),
    .pad   (disp_pclk)
  );

endmodule
