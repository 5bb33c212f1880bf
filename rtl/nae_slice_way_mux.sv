module nae_slice_way_mux #(
  parameter int WIDTH = 128
) (
  input  logic [3:0]       select,
  input  logic [WIDTH-1:0] way0_data,
  input  logic [WIDTH-1:0] way1_data,
  input  logic [WIDTH-1:0] way2_data,
  input  logic [WIDTH-1:0] way3_data,
  output logic [WIDTH-1:0] selected
);

  // select is one-hot from the tag compare, so an and-or tree is enough
  assign selected = ({WIDTH{select[0]}} & way0_data)
                  | ({WIDTH{select[1]}} & way1_data)
                  | ({WIDTH{select[2]}} & way2_data)
                  | ({WIDTH{select[3]}} & way3_data);

endmodule
