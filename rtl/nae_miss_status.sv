module nae_miss_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue_lookup,
  input  logic        issue_replay,
  input  logic        issue_fill_write,
  input  logic [4:0]  issue_index,
  input  logic [7:0]  issue_set,
  input  logic [17:0] issue_tag,
  input  logic [2:0]  issue_degree,
  input  logic        issue_row,
  input  logic [7:0]  issue_weight,
  input  logic        new_taken,

  input  logic [7:0]  slice_hit,
  input  logic [15:0] slice_hit_way,

  output logic        edge_done_valid,
  output logic        edge_done_row,
  output logic        error_mismatch,

  output logic        park_valid,
  output logic        park_new,
  output logic [4:0]  park_slot,
  output logic [4:0]  park_entry,
  output logic [25:0] park_source,
  output logic [7:0]  park_weight,
  output logic [2:0]  park_degree,
  output logic        park_row,
  output logic        free_valid,
  output logic [4:0]  free_slot,
  output logic        release_valid,
  output logic [4:0]  release_entry,

  output logic        queue_valid,
  output logic [25:0] queue_source,
  input  logic        queue_pop,
  output logic [4:0]  return_entry,
  output logic [25:0] return_source,
  output logic [2:0]  return_degree,
  input  logic        return_pop,

  input  logic [7:0]  lock_set,
  output logic        lock_fill,

  output logic        credit_ok,
  output logic        status_idle,

  input  logic        test_enable
);

  // shadow of the issued slots, stage 6 is M
  logic [6:1]  shadow_lookup;
  logic [6:1]  shadow_replay;
  logic [6:1]  shadow_fill_write;
  logic [4:0]  shadow_index [6:1];
  logic [25:0] shadow_source [6:1];
  logic [2:0]  shadow_degree [6:1];
  logic        shadow_row [6:1];
  logic [7:0]  shadow_weight [6:1];
  logic [25:0] compare_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_lookup <= '0;
      shadow_replay <= '0;
      shadow_fill_write <= '0;
    end else begin
      shadow_lookup <= {shadow_lookup[5:1], issue_lookup};
      shadow_replay <= {shadow_replay[5:1], issue_replay};
      shadow_fill_write <= {shadow_fill_write[5:1], issue_fill_write};
    end
  end

  always_ff @(posedge clk) begin
    shadow_index[1] <= issue_index;
    shadow_source[1] <= {issue_tag, issue_set};
    shadow_degree[1] <= issue_degree;
    shadow_row[1] <= issue_row;
    shadow_weight[1] <= issue_weight;
    // copy of the M source that drives only the 32 comparators
    compare_source <= shadow_source[5];
    for (int s = 2; s <= 6; s++) begin
      shadow_index[s] <= shadow_index[s-1];
      shadow_source[s] <= shadow_source[s-1];
      shadow_degree[s] <= shadow_degree[s-1];
      shadow_row[s] <= shadow_row[s-1];
      shadow_weight[s] <= shadow_weight[s-1];
    end
  end

  // slice results
  logic [7:0]  hit;
  logic [15:0] hit_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= '0;
      hit_way <= '0;
    end else begin
      hit <= slice_hit;
      hit_way <= slice_hit_way;
    end
  end

  logic        m_lookup;
  logic        m_replay;
  logic        m_fill_write;
  logic [4:0]  m_index;
  logic [25:0] m_source;
  logic        m_hit;
  logic        m_miss;
  logic        hits_differ;
  logic        ways_differ;

  assign m_lookup = shadow_lookup[6];
  assign m_replay = shadow_replay[6];
  assign m_fill_write = shadow_fill_write[6];
  assign m_index = shadow_index[6];
  assign m_source = shadow_source[6];
  assign m_hit = hit[0];
  assign m_miss = m_lookup && !m_hit;

  always_comb begin
    hits_differ = 1'b0;
    ways_differ = 1'b0;
    for (int s = 1; s < 8; s++) begin
      hits_differ = hits_differ | (hit[s] != hit[0]);
      ways_differ = ways_differ | (hit_way[2*s +: 2] != hit_way[1:0]);
    end
  end

  assign edge_done_valid = m_lookup && m_hit;
  assign edge_done_row = shadow_row[6];
  assign error_mismatch = m_lookup && (hits_differ || (m_hit && ways_differ));

  // entry table
  logic [31:0] entry_valid;
  logic [25:0] entry_source [32];
  logic [2:0]  entry_degree [32];

  logic [31:0] entry_match;
  logic        match_found;
  logic [4:0]  match_index;
  logic [4:0]  free_index;
  logic        allocate;

  always_comb begin
    match_index = '0;
    for (int e = 0; e < 32; e++) begin
      entry_match[e] = entry_valid[e] && entry_source[e] == compare_source;
      if (entry_match[e]) begin
        match_index = match_index | 5'(e);
      end
    end
    match_found = |entry_match;
  end

  nae_first_set #(.WIDTH(32)) u_free_pick (
    .bits  (~entry_valid),
    .found (),
    .index (free_index)
  );

  // the registered table already holds every allocation of earlier cycles
  assign allocate = m_miss && !match_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (allocate && free_index == 5'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (m_fill_write && m_index == 5'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < 32; e++) begin : gen_entry
    logic        entry_clock;
    logic [25:0] source;
    logic [2:0]  degree;

    nae_clock_gate u_entry_gate (
      .clock       (clk),
      .enable      (allocate && free_index == 5'(e)),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      source <= m_source;
      degree <= shadow_degree[6];
    end

    assign entry_source[e] = source;
    assign entry_degree[e] = degree;
  end

  // park buffer commands
  assign park_valid = m_miss;
  assign park_new = !m_replay;
  assign park_slot = m_index;
  assign park_entry = match_found ? match_index : free_index;
  assign park_source = m_source;
  assign park_weight = shadow_weight[6];
  assign park_degree = shadow_degree[6];
  assign park_row = shadow_row[6];
  assign free_valid = m_lookup && m_hit && m_replay;
  assign free_slot = m_index;
  assign release_valid = m_fill_write;
  assign release_entry = m_index;

  // read order, one list read by the address queue and by the return list
  logic [4:0] order_entry [32];
  logic [5:0] write_pointer;
  logic [5:0] queue_pointer;
  logic [5:0] return_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (allocate) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // the slot at the write pointer is written in every cycle and kept only by an allocation,
  // to take the merge result off these enables. That slot is never live, because the
  // return head always holds or has returned one of the allocated entries.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (write_pointer[4:0] == 5'(k)) begin
        order_entry[k] <= free_index;
      end
    end
  end

  // each head is read in two registered steps, entry number first and its source next,
  // to keep the two 32-way multiplexers out of one cycle
  localparam logic [1:0] HEAD_EMPTY = 2'd0;
  localparam logic [1:0] HEAD_ENTRY = 2'd1;
  localparam logic [1:0] HEAD_SOURCE = 2'd2;

  logic [1:0]  queue_state;
  logic [4:0]  queue_entry;
  logic [1:0]  return_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_state <= HEAD_EMPTY;
      queue_pointer <= '0;
    end else begin
      case (queue_state)
        HEAD_EMPTY: begin
          if (write_pointer != queue_pointer) begin
            queue_state <= HEAD_ENTRY;
            queue_pointer <= queue_pointer + 6'd1;
          end
        end
        HEAD_ENTRY: begin
          queue_state <= HEAD_SOURCE;
        end
        default: begin
          if (queue_pop) begin
            queue_state <= HEAD_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_state == HEAD_EMPTY) begin
      queue_entry <= order_entry[queue_pointer[4:0]];
    end
    if (queue_state == HEAD_ENTRY) begin
      queue_source <= entry_source[queue_entry];
    end
  end

  assign queue_valid = queue_state == HEAD_SOURCE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_state <= HEAD_EMPTY;
      return_pointer <= '0;
    end else begin
      case (return_state)
        HEAD_EMPTY: begin
          if (write_pointer != return_pointer) begin
            return_state <= HEAD_ENTRY;
            return_pointer <= return_pointer + 6'd1;
          end
        end
        HEAD_ENTRY: begin
          return_state <= HEAD_SOURCE;
        end
        default: begin
          if (return_pop) begin
            return_state <= HEAD_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (return_state == HEAD_EMPTY) begin
      return_entry <= order_entry[return_pointer[4:0]];
    end
    if (return_state == HEAD_ENTRY) begin
      return_source <= entry_source[return_entry];
      return_degree <= entry_degree[return_entry];
    end
  end

  // set lock from fill-writes between issue and M
  logic [6:1] shadow_locked;

  always_comb begin
    for (int s = 1; s <= 6; s++) begin
      shadow_locked[s] = shadow_fill_write[s] && shadow_source[s][7:0] == lock_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_fill <= 1'b0;
    end else begin
      lock_fill <= |shadow_locked;
    end
  end

  // credits: new lookups in flight plus occupied park slots
  logic [5:0] credit_used;
  logic [5:0] credit_used_next;

  always_comb begin
    credit_used_next = credit_used;
    if (new_taken && !(m_lookup && m_hit)) begin
      credit_used_next = credit_used + 6'd1;
    end else if (!new_taken && m_lookup && m_hit) begin
      credit_used_next = credit_used - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_used <= '0;
      credit_ok <= 1'b0;
      status_idle <= 1'b0;
    end else begin
      credit_used <= credit_used_next;
      credit_ok <= credit_used_next < 6'd32;
      status_idle <= credit_used_next == 6'd0 && entry_valid == '0;
    end
  end

endmodule
