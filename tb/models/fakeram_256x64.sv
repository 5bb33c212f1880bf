module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [63:0]  rd_out;
  input  logic [7:0]   addr_in;
  input  logic         we_in;
  input  logic [63:0]  wd_in;
  input  logic         clk;
  input  logic         ce_in;

  logic [63:0] memory [256];

  // power-up contents and output are random, like the macro
  initial begin
    for (int word = 0; word < 256; word++)
      memory[word] = {$urandom, $urandom};
    rd_out = {$urandom, $urandom};
  end

  // a write replaces the word and the read returns the old one
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (int word = 0; word < 256; word++)
          memory[word] <= 'x;
        rd_out <= 'x;
      end
      else begin
        rd_out <= memory[addr_in];
        if (we_in)
          memory[addr_in] <= wd_in;
      end
    end
    else if (ce_in === 1'b0) begin
      rd_out <= {$urandom, $urandom};
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
