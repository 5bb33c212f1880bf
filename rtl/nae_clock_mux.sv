module nae_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock_out
);

  logic test_mode_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (functional_clock),
    .A2 (test_mode_n),
    .B1 (test_clock),
    .B2 (test_mode),
    .Y  (clock_out)
  );

endmodule
