module nae_first_set #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]              node_found;
  logic [LEVELS-1:0]             node_index [WIDTH];

  // binary tree, the lower half wins at every node
  always_comb begin
    node_found = bits;
    for (int n = 0; n < WIDTH; n++) begin
      node_index[n] = '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int n = 0; n < WIDTH / 2; n++) begin
        if (n < (WIDTH >> level)) begin
          if (node_found[2*n]) begin
            node_index[n] = node_index[2*n];
          end else begin
            node_index[n] = node_index[2*n+1] | LEVELS'(1 << (level - 1));
          end
          node_found[n] = node_found[2*n] | node_found[2*n+1];
        end
      end
    end
  end

  assign found = node_found[0];
  assign index = node_index[0];

endmodule
