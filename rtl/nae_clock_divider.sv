module nae_clock_divider (
  input  logic clock,
  input  logic phase,
  output logic divided_clock
);

  logic phase_n;

  // the flop has only an inverting output, so phase is inverted at D
  assign phase_n = ~phase;

  DFFHQNx1_ASAP7_75t_R u_divider (
    .CLK (clock),
    .D   (phase_n),
    .QN  (divided_clock)
  );

endmodule
