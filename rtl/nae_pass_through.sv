module nae_pass_through (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [511:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [511:0] pt_out_data,
  output logic         pt_out_valid
);

  logic         first_clock;
  logic         second_clock;
  logic         first_valid;
  logic [511:0] first_data;

  // first stage
  nae_clock_gate u_first_gate (
    .clock       (clk),
    .enable      (pt_in_valid),
    .test_enable (scan_en),
    .gated_clock (first_clock)
  );

  // no reset on either stage, so a core reset never interrupts the neighbour's stream
  always_ff @(posedge clk) begin
    first_valid <= pt_in_valid;
  end

  always_ff @(posedge first_clock) begin
    first_data <= pt_in_data;
  end

  // second stage
  nae_clock_gate u_second_gate (
    .clock       (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gated_clock (second_clock)
  );

  always_ff @(posedge clk) begin
    pt_out_valid <= first_valid;
  end

  always_ff @(posedge second_clock) begin
    pt_out_data <= first_data;
  end

endmodule
