// Clock generation and per-domain reset synchronisers.
module clocks_resets (
  input  logic clk_ref,              // 27 MHz board reference
  input  logic host_reset_n,
  input  logic front_pclk,
  input  logic rear_pclk,
  input  logic soft_rst_front,       // host domain, from flip-flops
  input  logic soft_rst_rear,
  input  logic soft_rst_core,
  input  logic soft_rst_disp,
  output logic clk_core,
  output logic clk_pix,
  output logic clk_host,
  output logic rst_core,
  output logic rst_pix,
  output logic rst_host,
  output logic rst_front,
  output logic rst_rear,
  output logic pll_core_locked,      // host domain
  output logic pll_pix_locked        // host domain
);

  // PLLS
  logic core_lock;
  logic pix_lock;

  ecp5_pll #(.CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(4), .CLKOP_CPHASE(2)) u_pll_core (
    .clk_in  (clk_ref),
    .clk_out (clk_core),
    .locked  (core_lock)
  );

  ecp5_pll #(.CLKI_DIV(4), .CLKFB_DIV(11), .CLKOP_DIV(8), .CLKOP_CPHASE(3)) u_pll_pix (
    .clk_in  (clk_ref),
    .clk_out (clk_pix),
    .locked  (pix_lock)
  );

  assign clk_host = clk_ref;

  // RESET SOURCES
  logic host_reset;

  assign host_reset = ~host_reset_n;

  // RESET SYNCHRONISERS
  reset_sync u_reset_host  (.clk(clk_host),   .reset_in(host_reset),                                  .reset_out(rst_host));
  reset_sync u_reset_core  (.clk(clk_core),   .reset_in(host_reset | ~core_lock | soft_rst_core),   .reset_out(rst_core));
  reset_sync u_reset_pix   (.clk(clk_pix),    .reset_in(host_reset | ~pix_lock | soft_rst_disp), .reset_out(rst_pix));
  reset_sync u_reset_front (.clk(front_pclk), .reset_in(host_reset | soft_rst_front),               .reset_out(rst_front));
  reset_sync u_reset_rear  (.clk(rear_pclk),  .reset_in(host_reset | soft_rst_rear),                .reset_out(rst_rear));

  // LOCK STATUS
  level_sync #(.WIDTH(2)) u_lock_sync (
    .clk       (clk_host),
    .reset     (rst_host),
    .level_in  ({pix_lock, core_lock}),
    .level_out ({pll_pix_locked, pll_core_locked})
  );

endmodule
