module nae_edge_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        edge_valid,
  output logic        edge_ready,
  input  logic [63:0] edge_data,

  input  logic        intake_open,
  input  logic        credit_ok,
  input  logic [1:0]  row_busy,

  output logic        new_valid,
  output logic [25:0] new_source,
  output logic [7:0]  new_weight,
  output logic [2:0]  new_degree,
  output logic        new_row,
  input  logic        new_taken,

  output logic        take_valid,
  output logic        take_row,
  output logic        take_opens,
  output logic        take_breaks,
  output logic        take_last,
  output logic [25:0] take_destination,

  output logic        edge_accepted,
  output logic        error_protocol,
  output logic        intake_idle
);

  logic        accept;
  logic        take;
  logic        main_load;
  logic        skid_load;
  logic        main_valid;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [63:0] main_edge;
  logic [63:0] skid_edge;
  logic        main_opens;
  logic        main_breaks;
  logic        skid_opens;
  logic        skid_breaks;
  logic        main_early;
  logic        skid_early;
  logic [25:0] previous_destination;
  logic        previous_last;
  logic        previous_seen;
  logic        port_same;
  logic        port_opens;
  logic        port_breaks;
  logic        current_row;
  logic        row_ok;
  logic        ready;
  logic        port_clean;
  logic        continuing;
  logic        continuing_next;
  logic        main_held;
  logic        main_fill;
  logic        main_clock;
  logic        skid_clock;

  // the synchronous reset acts one edge late, so the reset also masks the port directly
  assign edge_ready = ready & rst_n;
  assign accept = edge_valid & edge_ready;

  // destination change against the edge captured before
  assign port_same = previous_seen & (edge_data[25:0] == previous_destination);
  assign port_opens = !port_same | previous_last;
  assign port_breaks = previous_seen & !port_same & !previous_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_seen <= 1'b0;
      previous_last <= 1'b0;
    end else if (accept) begin
      previous_seen <= 1'b1;
      previous_last <= edge_data[63];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      previous_destination <= edge_data[25:0];
    end
  end

  // while the intake is closed, edges of an open destination are still taken, and at most one
  // edge of a new destination is taken and held until the intake opens. Each edge keeps whether it
  // was accepted while the intake was open (early): an early edge is never held, however long it
  // waits for its slot, a row or miss resources, so its destination stays before a flush's division
  // and the flush waits for it
  assign port_clean = port_opens & !port_breaks;
  assign continuing_next = accept ? (!edge_data[63] & (intake_open | !port_clean)) : continuing;
  assign main_held = main_valid & main_opens & !main_breaks & !main_early & !intake_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      continuing <= 1'b0;
    end else begin
      continuing <= continuing_next;
    end
  end

  // row assignment
  assign new_row = main_opens ? !current_row : current_row;
  assign row_ok = !main_opens | !row_busy[!current_row];

  // offer to the slot arbiter
  assign new_valid = main_valid & !main_held & credit_ok & row_ok;
  assign new_source = main_edge[51:26];
  assign new_weight = main_edge[59:52];
  assign new_degree = main_edge[62:60];
  assign take = new_valid & new_taken;

  assign take_valid = take;
  assign take_row = new_row;
  assign take_opens = main_opens;
  assign take_breaks = main_breaks;
  assign take_last = main_edge[63];
  assign take_destination = main_edge[25:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_row <= 1'b1;
    end else if (take && main_opens) begin
      current_row <= !current_row;
    end
  end

  // skid buffer
  assign main_load = !main_valid | take;
  assign skid_load = accept & !main_load;
  assign skid_valid_next = skid_valid ? !main_load : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      ready <= (intake_open | continuing_next) & !skid_valid_next;
    end
  end

  // the arbiter decides late in the cycle, so new_taken only reaches the gate enables
  assign main_fill = main_load & (skid_valid | accept);

  nae_clock_gate u_main_gate (
    .clock       (clk),
    .enable      (main_fill),
    .test_enable (scan_en),
    .gated_clock (main_clock)
  );

  always_ff @(posedge main_clock) begin
    if (skid_valid) begin
      main_edge <= skid_edge;
      main_opens <= skid_opens;
      main_breaks <= skid_breaks;
      main_early <= skid_early;
    end else begin
      main_edge <= edge_data;
      main_opens <= port_opens;
      main_breaks <= port_breaks;
      main_early <= intake_open;
    end
  end

  nae_clock_gate u_skid_gate (
    .clock       (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_edge <= edge_data;
    skid_opens <= port_opens;
    skid_breaks <= port_breaks;
    skid_early <= intake_open;
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_accepted <= 1'b0;
      error_protocol <= 1'b0;
    end else begin
      edge_accepted <= accept;
      error_protocol <= take & main_breaks;
    end
  end

  assign intake_idle = !main_valid | main_held;

endmodule
