module nae_slot_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init_valid,
  input  logic [7:0]  init_set,

  input  logic        fill_request,
  input  logic [25:0] fill_source,
  input  logic [2:0]  fill_degree,
  input  logic [4:0]  fill_entry,
  output logic        fill_write_issued,

  input  logic        replay_valid,
  input  logic [25:0] replay_source,
  input  logic [7:0]  replay_weight,
  input  logic [2:0]  replay_degree,
  input  logic        replay_row,
  input  logic [4:0]  replay_slot,
  output logic        replay_taken,

  input  logic        new_valid,
  input  logic [25:0] new_source,
  input  logic [7:0]  new_weight,
  input  logic [2:0]  new_degree,
  input  logic        new_row,
  input  logic        credit_ok,
  output logic        new_taken,

  output logic [2:0]  op_code,
  output logic [7:0]  op_set,
  output logic [17:0] op_tag,
  output logic [2:0]  op_degree,
  output logic        op_row,
  output logic [7:0]  op_weight,

  output logic        issue_lookup,
  output logic        issue_replay,
  output logic        issue_fill_write,
  output logic [4:0]  issue_index
);

  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_LOOKUP = 3'd1;
  localparam logic [2:0] OP_FILL_READ = 3'd2;
  localparam logic [2:0] OP_FILL_WRITE = 3'd3;
  localparam logic [2:0] OP_INIT = 3'd4;

  // fill pair steps: 0 idle, 1 free slot, 2 fill-write, 3 free slot
  logic [1:0] fill_step;
  logic       fill_read_now;
  logic       fill_write_now;
  logic       slot_free;

  // the slot after the fill-write is closed to a new pair because the set lock is registered
  // and sees that fill-write one cycle late
  assign fill_read_now = fill_step == 2'd0 && fill_request && !init_valid;
  assign fill_write_now = fill_step == 2'd2;
  assign slot_free = !init_valid && !fill_read_now && !fill_write_now;
  assign replay_taken = slot_free && replay_valid;
  assign new_taken = slot_free && !replay_valid && new_valid && credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_step <= 2'd0;
    end else if (fill_read_now || fill_step != 2'd0) begin
      fill_step <= fill_step + 2'd1;
    end
  end

  // slot
  always_comb begin
    op_code = OP_NOP;
    op_set = '0;
    op_tag = '0;
    op_degree = '0;
    op_row = 1'b0;
    op_weight = '0;
    if (init_valid) begin
      op_code = OP_INIT;
      op_set = init_set;
    end else if (fill_read_now || fill_write_now) begin
      op_code = fill_write_now ? OP_FILL_WRITE : OP_FILL_READ;
      op_set = fill_source[7:0];
      op_tag = fill_source[25:8];
      op_degree = fill_degree;
    end else if (replay_valid) begin
      op_code = OP_LOOKUP;
      op_set = replay_source[7:0];
      op_tag = replay_source[25:8];
      op_degree = replay_degree;
      op_row = replay_row;
      op_weight = replay_weight;
    end else if (new_taken) begin
      op_code = OP_LOOKUP;
      op_set = new_source[7:0];
      op_tag = new_source[25:8];
      op_degree = new_degree;
      op_row = new_row;
      op_weight = new_weight;
    end
  end

  // record for the miss-status stage
  assign issue_lookup = replay_taken || new_taken;
  assign issue_replay = replay_taken;
  assign issue_fill_write = fill_write_now;
  assign issue_index = fill_write_now ? fill_entry : replay_slot;
  assign fill_write_issued = fill_write_now;

endmodule
