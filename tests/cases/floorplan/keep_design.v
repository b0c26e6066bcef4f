// Test design of flow/region_keep.py: a small register pipeline under the
// instance name of the rear core channel, so that flow/floorplan.py keeps its
// cells in the rear half of the device. Register s takes its data from the
// input buffers, so its flip-flops share a slice with no LUT of theirs.
module keep_stage (
    input  logic       clk,
    input  logic [7:0] a,
    output logic [7:0] q
);
    logic [7:0] r, s;
    always_ff @(posedge clk) begin
        s <= a;
        r <= a + 8'd3;
        q <= r ^ {r[3:0], r[7:4]} ^ s;
    end
endmodule

module keep_design (
    input  logic       clk,
    input  logic [7:0] a,
    output logic [7:0] q
);
    keep_stage u_rear_core (.clk(clk), .a(a), .q(q));
endmodule
