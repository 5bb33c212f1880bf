module nae_row_tracker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        take_valid,
  input  logic        take_row,
  input  logic        take_opens,
  input  logic        take_breaks,
  input  logic        take_last,
  input  logic [25:0] take_destination,

  input  logic        edge_done_valid,
  input  logic        edge_done_row,

  input  logic        drain_free,
  output logic        close_now,
  output logic [25:0] close_destination,
  output logic        close_valid,
  output logic        close_row,

  output logic [1:0]  row_busy,
  output logic        rows_free
);

  logic [1:0]  row_last;
  logic [1:0][25:0] row_destination;
  logic [1:0][6:0] row_count;
  logic        newest_row;
  logic        oldest_row;
  logic        oldest_done;
  logic        oldest_drained;

  // closing order
  assign oldest_row = row_busy[!newest_row] ? !newest_row : newest_row;
  assign oldest_done = edge_done_valid & (edge_done_row == oldest_row);
  assign oldest_drained = (row_count[oldest_row] == 7'd0) | ((row_count[oldest_row] == 7'd1) & oldest_done);

  assign close_now = row_busy[oldest_row] & row_last[oldest_row] & oldest_drained & drain_free;
  assign close_destination = row_destination[oldest_row];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_row <= 1'b1;
    end else if (take_valid && take_opens) begin
      newest_row <= take_row;
    end
  end

  // per row state
  for (genvar r = 0; r < 2; r++) begin : g_row
    logic increment;
    logic decrement;

    assign increment = take_valid & (take_row == r);
    assign decrement = edge_done_valid & (edge_done_row == r);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_busy[r] <= 1'b0;
        row_last[r] <= 1'b0;
        row_count[r] <= 7'd0;
      end else begin
        if (close_now && oldest_row == r) begin
          row_busy[r] <= 1'b0;
        end else if (increment && take_opens) begin
          row_busy[r] <= 1'b1;
        end

        // a destination change without last closes the row it leaves
        if (increment && take_opens) begin
          row_last[r] <= take_last;
        end else if (increment) begin
          row_last[r] <= row_last[r] | take_last;
        end else if (take_valid && take_breaks) begin
          row_last[r] <= 1'b1;
        end

        row_count[r] <= row_count[r] + {6'd0, increment} - {6'd0, decrement};
      end
    end

    always_ff @(posedge clk) begin
      if (increment && take_opens) begin
        row_destination[r] <= take_destination;
      end
    end
  end

  // close register at the slice pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_row <= 1'b0;
    end else begin
      close_valid <= close_now;
      if (close_now) begin
        close_row <= oldest_row;
      end
    end
  end

  assign rows_free = !row_busy[0] & !row_busy[1];

endmodule
