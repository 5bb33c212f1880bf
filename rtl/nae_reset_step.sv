// Two plain register stages after a reset synchronizer, so that the reset they pass asserts as well
// as releases in step with their clock: every register that reads the output sees a reset arrive
// at the same edge. test_mode bypasses them, as it bypasses the synchronizer before them.
module nae_reset_step (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first;
  logic second;

  always_ff @(posedge clock) begin
    first <= reset_n_in;
    second <= first;
  end

  assign reset_n_out = test_mode ? reset_n_in : second;

endmodule
