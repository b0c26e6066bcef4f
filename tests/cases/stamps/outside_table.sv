// A table read from outside rtl/, where the synthesis stamps do not look.
module outside_table #(
  parameter TABLE_DIR = "tests/cases/stamps"
) (
  input  logic [1:0] index,
  output logic [7:0] weight
);

  logic [7:0] weight_table [0:3];

  initial $readmemh({TABLE_DIR, "/outside_table.hex"}, weight_table);

  assign weight = weight_table[index];

endmodule
