// Output bus launched from the PIO output flip-flops.
module output_register #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pad
);

`ifdef SYNTHESIS

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    if (RESET_VALUE[i]) begin : preset
      OFS1P3BX launch (.D(d[i]), .SP(1'b1), .SCLK(clk), .PD(reset), .Q(pad[i]));
    end else begin : clear
      OFS1P3DX launch (.D(d[i]), .SP(1'b1), .SCLK(clk), .CD(reset), .Q(pad[i]));
    end
  end

`else

  always_ff @(posedge clk or posedge reset) begin
    if (reset) pad <= RESET_VALUE;
    else       pad <= d;
  end

`endif

endmodule
