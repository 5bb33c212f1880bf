module nae_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_qn;
  logic second_qn;
  logic first_q;

  // both stages clear asynchronously (QN high) while reset_n_in is low
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clock),
    .D      (1'b1),
    .RESETN (reset_n_in),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  assign first_q = ~first_qn;

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clock),
    .D      (first_q),
    .RESETN (reset_n_in),
    .SETN   (1'b1),
    .QN     (second_qn)
  );

  // scan bypass
  assign reset_n_out = test_mode ? reset_n_in : ~second_qn;

endmodule
