module nae_slice_tags (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        s0_lookup,
  input  logic        s0_fill_read,
  input  logic        s0_fill_write,
  input  logic        s0_init,
  input  logic [7:0]  s0_set,
  input  logic [17:0] s0_tag,
  input  logic [2:0]  s0_degree,
  input  logic        s1_lookup,
  input  logic        s1_fill_read,
  input  logic [7:0]  s1_set,
  input  logic [17:0] s1_tag,
  input  logic [63:0] tag_read_data0,
  input  logic [63:0] tag_read_data1,
  output logic        tag_enable,
  output logic        tag_write,
  output logic [7:0]  tag_address,
  output logic [63:0] tag_write_data0,
  output logic [63:0] tag_write_data1,
  output logic [3:0]  bank_write,
  output logic [3:0]  way_match
);

  logic [3:0][21:0] way_field;
  logic [3:0]       way_valid;
  logic [3:0][2:0]  way_degree;

  logic             pending_valid;
  logic [7:0]       pending_set;
  logic [3:0][21:0] pending_field;
  logic             pending_root;
  logic             pending_b01;
  logic             pending_b23;

  logic             victim_write;
  logic [1:0]       victim_way;
  logic [3:0][21:0] victim_field;
  logic             victim_root;
  logic             victim_b01;
  logic             victim_b23;

  // way fields of the set read in S0
  assign way_field[0] = tag_read_data0[21:0];
  assign way_field[1] = tag_read_data0[43:22];
  assign way_field[2] = tag_read_data1[21:0];
  assign way_field[3] = tag_read_data1[43:22];

  for (genvar way = 0; way < 4; way++) begin : gen_compare
    assign way_valid[way] = way_field[way][18];
    assign way_degree[way] = way_field[way][21:19];
    assign way_match[way] = way_valid[way] & (way_field[way][17:0] == s1_tag);
  end

  // pseudo-LRU bits in force
  logic pending_hit;
  logic current_root;
  logic current_b01;
  logic current_b23;

  assign pending_hit = pending_valid & (pending_set == s1_set);
  assign current_root = pending_hit ? pending_root : tag_read_data0[44];
  assign current_b01 = pending_hit ? pending_b01 : tag_read_data0[45];
  assign current_b23 = pending_hit ? pending_b23 : tag_read_data1[44];

  // lookup hit and its pseudo-LRU update
  logic [1:0] match_way;
  logic       lookup_hit;
  logic       hit_root;
  logic       hit_b01;
  logic       hit_b23;
  logic       plru_change;

  assign match_way = {way_match[3] | way_match[2], way_match[3] | way_match[1]};
  assign lookup_hit = s1_lookup & (|way_match);
  assign hit_root = ~match_way[1];
  assign hit_b01 = match_way[1] ? current_b01 : ~match_way[0];
  assign hit_b23 = match_way[1] ? ~match_way[0] : current_b23;
  assign plru_change = {hit_root, hit_b01, hit_b23} != {current_root, current_b01, current_b23};

  // pending update
  logic s0_idle;
  logic pending_write;
  logic same_set_write;
  logic pending_create;
  logic pending_cancel;
  logic pending_clock;

  assign s0_idle = ~(s0_lookup | s0_fill_read | s0_fill_write | s0_init);
  assign pending_write = s0_idle & pending_valid;

  // a fill-write or init at S0 replaces the words that the lookup in S1 has read,
  // and an update built from them would restore the old tags
  assign same_set_write = (s0_fill_write | s0_init) & (s0_set == s1_set);
  assign pending_create = lookup_hit & plru_change & ~same_set_write;
  assign pending_cancel = (s0_fill_read | s0_fill_write | s0_init) & (s0_set == pending_set);

  always_ff @(posedge clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else if (pending_create)
      pending_valid <= 1'b1;
    else if (pending_write | pending_cancel)
      pending_valid <= 1'b0;
  end

  nae_clock_gate u_pending_gate (
    .clock       (clk),
    .enable      (pending_create),
    .test_enable (scan_en),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_set <= s1_set;
    pending_field <= way_field;
    pending_root <= hit_root;
    pending_b01 <= hit_b01;
    pending_b23 <= hit_b23;
  end

  // degree minimum
  logic [3:0] lowest_degree;

  for (genvar way = 0; way < 4; way++) begin : gen_lowest
    logic [3:0] not_above;

    for (genvar other = 0; other < 4; other++) begin : gen_other
      if (other == way) begin : gen_self
        assign not_above[other] = 1'b1;
      end
      else begin : gen_pair
        assign not_above[other] = way_degree[way] <= way_degree[other];
      end
    end

    assign lowest_degree[way] = &not_above;
  end

  // victim choice
  logic [1:0] pointed_way;
  logic [1:0] other_way;
  logic [1:0] victim;

  assign pointed_way = current_root ? {1'b1, current_b23} : {1'b0, current_b01};
  assign other_way = current_root ? {1'b0, current_b01} : {1'b1, current_b23};

  always_comb begin
    if (!way_valid[0])
      victim = 2'd0;
    else if (!way_valid[1])
      victim = 2'd1;
    else if (!way_valid[2])
      victim = 2'd2;
    else if (!way_valid[3])
      victim = 2'd3;
    else if (lowest_degree[pointed_way])
      victim = pointed_way;
    else if (lowest_degree[pointed_way ^ 2'd1])
      victim = pointed_way ^ 2'd1;
    else if (lowest_degree[other_way])
      victim = other_way;
    else
      victim = other_way ^ 2'd1;
  end

  // victim and merged words for the fill-write
  logic victim_clock;

  always_ff @(posedge clk) begin
    if (reset)
      victim_write <= 1'b0;
    else if (s1_fill_read)
      victim_write <= ~(|way_match);
    else if (s0_fill_write)
      victim_write <= 1'b0;
  end

  nae_clock_gate u_victim_gate (
    .clock       (clk),
    .enable      (s1_fill_read),
    .test_enable (scan_en),
    .gated_clock (victim_clock)
  );

  always_ff @(posedge victim_clock) begin
    victim_way <= victim;
    victim_field <= way_field;
    victim_root <= ~victim[1];
    victim_b01 <= victim[1] ? current_b01 : ~victim[0];
    victim_b23 <= victim[1] ? ~victim[0] : current_b23;
  end

  // fill-write words
  logic             fill_write;
  logic [21:0]      new_field;
  logic [3:0][21:0] fill_field;

  assign fill_write = s0_fill_write & victim_write;
  assign new_field = {s0_degree, 1'b1, s0_tag};

  for (genvar way = 0; way < 4; way++) begin : gen_fill
    assign fill_field[way] = (victim_way == way) ? new_field : victim_field[way];
    assign bank_write[way] = fill_write & (victim_way == way);
  end

  // tag macro port
  logic [63:0] fill_word0;
  logic [63:0] fill_word1;
  logic [63:0] pending_word0;
  logic [63:0] pending_word1;

  assign fill_word0 = {18'b0, victim_b01, victim_root, fill_field[1], fill_field[0]};
  assign fill_word1 = {19'b0, victim_b23, fill_field[3], fill_field[2]};
  assign pending_word0 = {18'b0, pending_b01, pending_root, pending_field[1], pending_field[0]};
  assign pending_word1 = {19'b0, pending_b23, pending_field[3], pending_field[2]};

  assign tag_enable = s0_lookup | s0_fill_read | s0_init | fill_write | pending_write;
  assign tag_write = s0_init | fill_write | pending_write;
  assign tag_address = pending_write ? pending_set : s0_set;
  assign tag_write_data0 = fill_write ? fill_word0 : (pending_write ? pending_word0 : 64'b0);
  assign tag_write_data1 = fill_write ? fill_word1 : (pending_write ? pending_word1 : 64'b0);

endmodule
