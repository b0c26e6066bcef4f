// A table named through a function, which the stamp check cannot follow.
module unresolved_name (
  input  logic [1:0] index,
  output logic [7:0] weight
);

  function automatic string table_path(input string name);
    return {"rtl/tables/", name, ".hex"};
  endfunction

  logic [7:0] weight_table [0:63];

  initial $readmemh(table_path("irls_weight"), weight_table);

  assign weight = weight_table[{4'd0, index}];

endmodule
