module nae_fill_buffer #(
  parameter int LANES = 16,
  parameter int SLICE = 0
) (
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 write_valid,
  input  logic [1:0]           write_beat,
  input  logic                 write_buffer,
  input  logic [255:0]         write_data,
  input  logic                 read_buffer,
  output logic [8*LANES-1:0]   fill_data
);

  // feature f of a vertex travels in beat f/32 at byte f%32
  localparam int FIRST_FEATURE = LANES * SLICE;
  localparam int FIRST_BEAT = FIRST_FEATURE / 32;
  localparam int LAST_BEAT = (FIRST_FEATURE + LANES - 1) / 32;

  logic [8*LANES-1:0] buffer [2];

  for (genvar b = 0; b < 2; b++) begin : gen_buffer
    logic [LAST_BEAT:FIRST_BEAT] beat_clock;

    for (genvar k = FIRST_BEAT; k <= LAST_BEAT; k++) begin : gen_beat
      nae_clock_gate u_beat_gate (
        .clock       (clk),
        .enable      (write_valid && write_beat == 2'(k) && write_buffer == 1'(b)),
        .test_enable (test_enable),
        .gated_clock (beat_clock[k])
      );
    end

    for (genvar j = 0; j < LANES; j++) begin : gen_feature
      localparam int BEAT = (FIRST_FEATURE + j) / 32;
      localparam int POSITION = (FIRST_FEATURE + j) % 32;
      logic [7:0] feature;

      always_ff @(posedge beat_clock[BEAT]) begin
        feature <= write_data[8*POSITION +: 8];
      end

      assign buffer[b][8*j +: 8] = feature;
    end
  end

  assign fill_data = buffer[read_buffer];

endmodule
