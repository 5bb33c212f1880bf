module nae_slice_lane (
  input  logic        s3_clock,
  input  logic        s4_clock,
  input  logic        row0_clock,
  input  logic        row1_clock,
  input  logic        drain_clock,
  input  logic [7:0]  feature,
  input  logic [7:0]  weight,
  input  logic [1:0]  row_clear,
  input  logic        drain_row,
  output logic [23:0] drain_word
);

  logic signed [11:0] low_product;
  logic signed [11:0] high_product;
  logic signed [15:0] product;
  logic [23:0]        product_extended;
  logic [23:0]        row0;
  logic [23:0]        row1;

  // multiplier first half, one partial product per weight nibble
  always_ff @(posedge s3_clock) begin
    low_product <= $signed(feature) * $signed({1'b0, weight[3:0]});
    high_product <= $signed(feature) * $signed(weight[7:4]);
  end

  // multiplier second half
  always_ff @(posedge s4_clock)
    product <= 16'(low_product) + (16'(high_product) <<< 4);

  // accumulator rows
  assign product_extended = {{8{product[15]}}, product};

  always_ff @(posedge row0_clock) begin
    if (row_clear[0])
      row0 <= 24'b0;
    else
      row0 <= row0 + product_extended;
  end

  always_ff @(posedge row1_clock) begin
    if (row_clear[1])
      row1 <= 24'b0;
    else
      row1 <= row1 + product_extended;
  end

  // drain copy
  always_ff @(posedge drain_clock)
    drain_word <= drain_row ? row1 : row0;

endmodule
