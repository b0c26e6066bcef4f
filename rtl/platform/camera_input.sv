// Camera pins sampled at both PCLK edges, with the capture's choice of edge.
module camera_input #(
  parameter int WIDTH = 1
) (
  input  logic             pclk,
  input  logic             reset,
  input  logic [WIDTH-1:0] pad,
  input  logic             capture_falling,        // host domain level
  output logic             capture_falling_seen,
  input  logic             use_falling,            // selection held by the capture
  output logic [WIDTH-1:0] q
);

  // DOUBLE-EDGE CELLS
  logic [WIDTH-1:0] rise_sample;
  logic [WIDTH-1:0] fall_sample;

`ifdef SYNTHESIS

  // keep holds a cell on every pin even where no unit reads the bit yet, so
  // all camera inputs have the same capture timing.
  for (genvar i = 0; i < WIDTH; i++) begin : bits
    (* keep *) IDDRX1F capture (.D(pad[i]), .SCLK(pclk), .RST(reset), .Q0(rise_sample[i]), .Q1(fall_sample[i]));
  end

`else

  // The sample of a rising edge and that of the falling edge after it are
  // presented together at the next rising edge.
  logic [WIDTH-1:0] rise_held;
  logic [WIDTH-1:0] fall_held;

  always_ff @(posedge pclk or posedge reset) begin
    if (reset) rise_held <= '0;
    else       rise_held <= pad;
  end

  always_ff @(negedge pclk or posedge reset) begin
    if (reset) fall_held <= '0;
    else       fall_held <= pad;
  end

  always_ff @(posedge pclk or posedge reset) begin
    if (reset) begin
      rise_sample <= '0;
      fall_sample <= '0;
    end else begin
      rise_sample <= rise_held;
      fall_sample <= fall_held;
    end
  end

`endif

  // EDGE BIT
  // Left out of the camera reset, because the level belongs to the host
  // domain and the capture takes it only at a VSYNC rising edge.
  sync_stages u_edge_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (capture_falling),
    .sync_out (capture_falling_seen)
  );

  // SELECT
  assign q = use_falling ? fall_sample : rise_sample;

endmodule
