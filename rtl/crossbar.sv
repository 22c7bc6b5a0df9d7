// Output source crossbar

module crossbar (
  input  logic [319:0] in_data,
  input  logic [15:0]  in_valid,
  input  logic [31:0]  in_sub,
  input  logic [15:0]  select,
  output logic [19:0]  out_data,
  output logic         out_valid,
  output logic [1:0]   out_sub
);

  // Select one input, one-hot AND-OR
  always_comb begin
    out_data = '0;
    out_valid = 1'b0;
    out_sub = '0;
    for (int source = 0; source < 16; source++) begin
      out_data = out_data | (in_data[20*source +: 20] & {20{select[source]}});
      out_valid = out_valid | (in_valid[source] & select[source]);
      out_sub = out_sub | (in_sub[2*source +: 2] & {2{select[source]}});
    end
  end

endmodule
