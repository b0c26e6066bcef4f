// Input bus captured in the PIO input flip-flops.
module input_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

`ifdef SYNTHESIS

  // keep holds a capture flip-flop on every pin even where no unit reads the
  // bit yet, so all camera inputs have the same capture timing.
  for (genvar i = 0; i < WIDTH; i++) begin : bits
    (* keep *) IFS1P3DX capture (.D(pad[i]), .SP(1'b1), .SCLK(clk), .CD(reset), .Q(q[i]));
  end

`else

  always_ff @(posedge clk or posedge reset) begin
    if (reset) q <= '0;
    else       q <= pad;
  end

`endif

endmodule
