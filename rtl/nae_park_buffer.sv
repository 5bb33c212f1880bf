module nae_park_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        park_valid,
  input  logic        park_new,
  input  logic [4:0]  park_slot,
  input  logic [4:0]  park_entry,
  input  logic [25:0] park_source,
  input  logic [7:0]  park_weight,
  input  logic [2:0]  park_degree,
  input  logic        park_row,

  input  logic        free_valid,
  input  logic [4:0]  free_slot,

  input  logic        release_valid,
  input  logic [4:0]  release_entry,

  output logic        replay_valid,
  output logic [25:0] replay_source,
  output logic [7:0]  replay_weight,
  output logic [2:0]  replay_degree,
  output logic        replay_row,
  output logic [4:0]  replay_slot,
  input  logic        replay_taken,

  input  logic [7:0]  lock_set,
  output logic        lock_replay,

  input  logic        test_enable
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_WAIT = 2'd1;
  localparam logic [1:0] SLOT_READY = 2'd2;
  localparam logic [1:0] SLOT_FLIGHT = 2'd3;

  logic [1:0]  slot_state [32];
  logic [25:0] slot_source [32];
  logic [7:0]  slot_weight [32];
  logic [2:0]  slot_degree [32];
  logic        slot_row [32];
  logic [4:0]  slot_entry [32];

  logic [31:0] slot_empty;
  logic [31:0] slot_ready;
  logic [31:0] slot_locked;
  logic [4:0]  empty_index;
  logic [31:0] slot_candidate;
  logic        ready_found;
  logic [4:0]  ready_index;
  logic [4:0]  park_index;
  logic        pick_valid;
  logic [4:0]  pick_index;
  logic        pick_load;
  logic        stage_load;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      slot_empty[k] = slot_state[k] == SLOT_FREE;
      slot_ready[k] = slot_state[k] == SLOT_READY;
      slot_locked[k] = slot_ready[k] && slot_source[k][7:0] == lock_set;
      slot_candidate[k] = slot_ready[k] && !(pick_valid && pick_index == 5'(k));
    end
  end

  nae_first_set #(.WIDTH(32)) u_empty_pick (
    .bits  (slot_empty),
    .found (),
    .index (empty_index)
  );

  nae_first_set #(.WIDTH(32)) u_ready_pick (
    .bits  (slot_candidate),
    .found (ready_found),
    .index (ready_index)
  );

  // a replay that misses again parks in its own slot
  assign park_index = park_new ? empty_index : park_slot;

  // replays leave in two registered steps, pick a ready slot and then read it
  assign stage_load = pick_valid && (!replay_valid || replay_taken);
  assign pick_load = ready_found && (!pick_valid || stage_load);

  // slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 32; k++) begin
        slot_state[k] <= SLOT_FREE;
      end
    end else begin
      for (int k = 0; k < 32; k++) begin
        if (park_valid && park_index == 5'(k)) begin
          slot_state[k] <= SLOT_WAIT;
        end else if (free_valid && free_slot == 5'(k)) begin
          slot_state[k] <= SLOT_FREE;
        end else if (release_valid && slot_state[k] == SLOT_WAIT && slot_entry[k] == release_entry) begin
          slot_state[k] <= SLOT_READY;
        end else if (stage_load && pick_index == 5'(k)) begin
          slot_state[k] <= SLOT_FLIGHT;
        end
      end
    end
  end

  // slot contents, one clock gate per slot
  for (genvar k = 0; k < 32; k++) begin : gen_slot
    logic        slot_clock;
    logic [25:0] source;
    logic [7:0]  weight;
    logic [2:0]  degree;
    logic        row;
    logic [4:0]  entry;

    nae_clock_gate u_slot_gate (
      .clock       (clk),
      .enable      (park_valid && park_index == 5'(k)),
      .test_enable (test_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      source <= park_source;
      weight <= park_weight;
      degree <= park_degree;
      row <= park_row;
      entry <= park_entry;
    end

    assign slot_source[k] = source;
    assign slot_weight[k] = weight;
    assign slot_degree[k] = degree;
    assign slot_row[k] = row;
    assign slot_entry[k] = entry;
  end

  // replay stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (pick_load) begin
      pick_valid <= 1'b1;
    end else if (stage_load) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_index <= ready_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (stage_load) begin
      replay_valid <= 1'b1;
    end else if (replay_taken) begin
      replay_valid <= 1'b0;
    end
  end

  logic stage_clock;

  nae_clock_gate u_stage_gate (
    .clock       (clk),
    .enable      (stage_load),
    .test_enable (test_enable),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    replay_source <= slot_source[pick_index];
    replay_weight <= slot_weight[pick_index];
    replay_degree <= slot_degree[pick_index];
    replay_row <= slot_row[pick_index];
    replay_slot <= pick_index;
  end

  // set lock from ready slots. A staged replay needs none, because it takes the free slot
  // of a fill pair at the latest and so passes S0 ahead of the fill-write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_replay <= 1'b0;
    end else begin
      lock_replay <= |slot_locked;
    end
  end

endmodule
