// EHXPLLL with CLKOP feedback, or a behavioural model outside synthesis.
module ecp5_pll #(
  parameter int CLKI_DIV     = 1,
  parameter int CLKFB_DIV    = 1,
  parameter int CLKOP_DIV    = 8,
  /* verilator lint_off UNUSEDPARAM */
  parameter int CLKOP_CPHASE = 3   // synthesis only
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk_in,
  output logic clk_out,
  output logic locked
);

`ifdef SYNTHESIS

  // keep holds the PLL in the netlist before any logic runs on its output,
  // so placement and the derived clock constraint are exercised from the start.
  (* keep, ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (CLKI_DIV),
    .CLKFB_DIV       (CLKFB_DIV),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (CLKOP_DIV),
    .CLKOP_CPHASE    (CLKOP_CPHASE),
    .CLKOP_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP")
  ) pll (
    .CLKI         (clk_in),
    .CLKFB        (clk_out),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_out),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

`else

  timeunit 1ns;
  timeprecision 1ps;

  // The model output follows the measured reference period scaled by the
  // feedback ratio, so a testbench can move clk_core and clk_pix by moving
  // clk_ref. Lock is asserted after 16 reference edges and never dropped.
  localparam int LOCK_EDGES = 16;

  realtime reference_edge;
  realtime output_half_period;
  realtime vco_period;
  int      reference_count;
  logic    clock_model;

  initial begin
    reference_edge     = 0.0;
    output_half_period = 0.0;
    reference_count    = 0;
    clock_model        = 1'b0;
  end

  always @(posedge clk_in) begin
    if (reference_count > 0)
      output_half_period <= ($realtime - reference_edge) * CLKI_DIV / (2.0 * CLKFB_DIV);
    reference_edge <= $realtime;
    if (reference_count < LOCK_EDGES) reference_count <= reference_count + 1;
  end

  // VCO RANGE
  assign vco_period = 2.0 * output_half_period / CLKOP_DIV;

  always @(posedge clk_in) begin
    if (reference_count == LOCK_EDGES - 1 && (vco_period < 1.25 || vco_period > 2.5))
      $error("VCO period %0.3f ns is outside 400 to 800 MHz", vco_period);
  end

  /* verilator lint_off ZERODLY */
  always begin
    if (output_half_period > 0.0) #(output_half_period) clock_model = ~clock_model;
    else @(posedge clk_in);
  end
  /* verilator lint_on ZERODLY */

  assign clk_out = clock_model;
  assign locked  = reference_count >= LOCK_EDGES;

`endif

endmodule
