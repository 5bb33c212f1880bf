module nae_slice #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out,
  input  logic [2:0]            op_code,
  input  logic [7:0]            op_set,
  input  logic [17:0]           op_tag,
  input  logic [2:0]            op_degree,
  input  logic                  op_row,
  input  logic [7:0]            op_weight,
  input  logic [8*LANES-1:0]    fill_data,
  input  logic                  close_valid,
  input  logic                  close_row,
  input  logic [1:0]            drain_select,
  output logic [16*LANES-1:0]   drain_data,
  output logic                  hit,
  output logic [1:0]            hit_way
);

  localparam int FEATURE_BITS = 8 * LANES;
  localparam int ROW_BITS = 24 * LANES;

  localparam logic [2:0] OP_LOOKUP = 3'd1;
  localparam logic [2:0] OP_FILL_READ = 3'd2;
  localparam logic [2:0] OP_FILL_WRITE = 3'd3;
  localparam logic [2:0] OP_INIT = 3'd4;

  // chains are stitched by the flow
  assign scan_out = 2'b0;

  logic reset;

  always_ff @(posedge clk)
    reset <= ~rst_n;

  // S0 operation register
  logic                    s0_lookup;
  logic                    s0_fill_read;
  logic                    s0_fill_write;
  logic                    s0_init;
  logic [7:0]              s0_set;
  logic [17:0]             s0_tag;
  logic [2:0]              s0_degree;
  logic                    s0_row;
  logic [7:0]              s0_weight;
  logic [FEATURE_BITS-1:0] s0_fill_data;
  logic                    fill_load;
  logic                    fill_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      s0_lookup <= 1'b0;
      s0_fill_read <= 1'b0;
      s0_fill_write <= 1'b0;
      s0_init <= 1'b0;
    end
    else begin
      s0_lookup <= op_code == OP_LOOKUP;
      s0_fill_read <= op_code == OP_FILL_READ;
      s0_fill_write <= op_code == OP_FILL_WRITE;
      s0_init <= op_code == OP_INIT;
    end
  end

  always_ff @(posedge clk) begin
    s0_set <= op_set;
    s0_tag <= op_tag;
    s0_degree <= op_degree;
    s0_row <= op_row;
    s0_weight <= op_weight;
  end

  assign fill_load = op_code == OP_FILL_WRITE;

  nae_clock_gate u_fill_gate (
    .clock       (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clock (fill_clock)
  );

  always_ff @(posedge fill_clock)
    s0_fill_data <= fill_data;

  // S1 operation register
  logic        s1_lookup;
  logic        s1_fill_read;
  logic [7:0]  s1_set;
  logic [17:0] s1_tag;
  logic        s1_row;
  logic [7:0]  s1_weight;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_lookup <= 1'b0;
      s1_fill_read <= 1'b0;
    end
    else begin
      s1_lookup <= s0_lookup;
      s1_fill_read <= s0_fill_read;
    end
  end

  always_ff @(posedge clk) begin
    s1_set <= s0_set;
    s1_tag <= s0_tag;
    s1_row <= s0_row;
    s1_weight <= s0_weight;
  end

  // tags, victim and pending update
  logic        tag_enable;
  logic        tag_write;
  logic [7:0]  tag_address;
  logic [63:0] tag_write_data0;
  logic [63:0] tag_write_data1;
  logic [63:0] tag_read_data0;
  logic [63:0] tag_read_data1;
  logic [3:0]  bank_write;
  logic [3:0]  way_match;

  nae_slice_tags u_tags (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .s0_lookup       (s0_lookup),
    .s0_fill_read    (s0_fill_read),
    .s0_fill_write   (s0_fill_write),
    .s0_init         (s0_init),
    .s0_set          (s0_set),
    .s0_tag          (s0_tag),
    .s0_degree       (s0_degree),
    .s1_lookup       (s1_lookup),
    .s1_fill_read    (s1_fill_read),
    .s1_set          (s1_set),
    .s1_tag          (s1_tag),
    .tag_read_data0  (tag_read_data0),
    .tag_read_data1  (tag_read_data1),
    .tag_enable      (tag_enable),
    .tag_write       (tag_write),
    .tag_address     (tag_address),
    .tag_write_data0 (tag_write_data0),
    .tag_write_data1 (tag_write_data1),
    .bank_write      (bank_write),
    .way_match       (way_match)
  );

  nae_sram_256x64 u_tag0 (
    .clk          (clk),
    .chip_enable  (tag_enable),
    .write_enable (tag_write),
    .address      (tag_address),
    .write_data   (tag_write_data0),
    .read_data    (tag_read_data0),
    .test_disable (scan_mode)
  );

  nae_sram_256x64 u_tag1 (
    .clk          (clk),
    .chip_enable  (tag_enable),
    .write_enable (tag_write),
    .address      (tag_address),
    .write_data   (tag_write_data1),
    .read_data    (tag_read_data1),
    .test_disable (scan_mode)
  );

  // data banks, one per way
  logic [3:0]   bank_enable;
  logic [127:0] bank_write_data;
  logic [127:0] bank_read_data0;
  logic [127:0] bank_read_data1;
  logic [127:0] bank_read_data2;
  logic [127:0] bank_read_data3;

  assign bank_enable = {4{s0_lookup}} | bank_write;
  assign bank_write_data = 128'(s0_fill_data);

  nae_sram_256x128 u_bank0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (s0_set),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data0),
    .test_disable (scan_mode)
  );

  nae_sram_256x128 u_bank1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (s0_set),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data1),
    .test_disable (scan_mode)
  );

  nae_sram_256x128 u_bank2 (
    .clk          (clk),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (s0_set),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data2),
    .test_disable (scan_mode)
  );

  nae_sram_256x128 u_bank3 (
    .clk          (clk),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (s0_set),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data3),
    .test_disable (scan_mode)
  );

  // S1 way select and hit
  logic [127:0] selected_data;
  logic         lookup_hit;
  logic [1:0]   match_way;

  nae_slice_way_mux #(
    .WIDTH (128)
  ) u_way_mux (
    .select    (way_match),
    .way0_data (bank_read_data0),
    .way1_data (bank_read_data1),
    .way2_data (bank_read_data2),
    .way3_data (bank_read_data3),
    .selected  (selected_data)
  );

  assign lookup_hit = s1_lookup & (|way_match);
  assign match_way = {way_match[3] | way_match[2], way_match[3] | way_match[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      hit <= 1'b0;
      hit_way <= 2'd0;
    end
    else begin
      hit <= lookup_hit;
      hit_way <= lookup_hit ? match_way : 2'd0;
    end
  end

  // S2 features and weight
  logic                    s2_valid;
  logic                    s2_row;
  logic [7:0]              s2_weight;
  logic [FEATURE_BITS-1:0] s2_features;
  logic                    s2_clock;

  always_ff @(posedge clk) begin
    if (reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= lookup_hit;
  end

  nae_clock_gate u_s2_gate (
    .clock       (clk),
    .enable      (lookup_hit),
    .test_enable (scan_en),
    .gated_clock (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_row <= s1_row;
    s2_weight <= s1_weight;
    s2_features <= selected_data[FEATURE_BITS-1:0];
  end

  // S3 and S4 valid and row
  logic s3_valid;
  logic s3_row;
  logic s4_valid;
  logic s4_row;
  logic s3_clock;
  logic s4_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  nae_clock_gate u_s3_gate (
    .clock       (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clock (s3_clock)
  );

  nae_clock_gate u_s4_gate (
    .clock       (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clock (s4_clock)
  );

  always_ff @(posedge s3_clock)
    s3_row <= s2_row;

  always_ff @(posedge s4_clock)
    s4_row <= s3_row;

  // close register
  logic closing;
  logic closing_row;

  always_ff @(posedge clk) begin
    if (reset)
      closing <= 1'b0;
    else
      closing <= close_valid;
  end

  always_ff @(posedge clk)
    closing_row <= close_row;

  // row and drain clocks
  logic [1:0] row_clear;
  logic [1:0] row_enable;
  logic       row0_clock;
  logic       row1_clock;
  logic       drain_clock;

  // a clear wins over an add, because the top never adds into a row in its close cycle
  assign row_clear[0] = reset | (closing & ~closing_row);
  assign row_clear[1] = reset | (closing & closing_row);
  assign row_enable[0] = row_clear[0] | (s4_valid & ~s4_row);
  assign row_enable[1] = row_clear[1] | (s4_valid & s4_row);

  nae_clock_gate u_row0_gate (
    .clock       (clk),
    .enable      (row_enable[0]),
    .test_enable (scan_en),
    .gated_clock (row0_clock)
  );

  nae_clock_gate u_row1_gate (
    .clock       (clk),
    .enable      (row_enable[1]),
    .test_enable (scan_en),
    .gated_clock (row1_clock)
  );

  nae_clock_gate u_drain_gate (
    .clock       (clk),
    .enable      (closing),
    .test_enable (scan_en),
    .gated_clock (drain_clock)
  );

  // multiply-accumulate lanes
  logic [ROW_BITS-1:0] drain_bits;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    nae_slice_lane u_lane (
      .s3_clock    (s3_clock),
      .s4_clock    (s4_clock),
      .row0_clock  (row0_clock),
      .row1_clock  (row1_clock),
      .drain_clock (drain_clock),
      .feature     (s2_features[8*lane+7:8*lane]),
      .weight      (s2_weight),
      .row_clear   (row_clear),
      .drain_row   (closing_row),
      .drain_word  (drain_bits[24*lane+23:24*lane])
    );
  end

  // drain window
  logic [1:0]            window_select;
  logic [16*LANES-1:0]   drain_window;

  always_ff @(posedge clk)
    window_select <= drain_select;

  always_comb begin
    case (window_select)
      2'd0:    drain_window = drain_bits[16*LANES-1:0];
      2'd1:    drain_window = drain_bits[24*LANES-1:8*LANES];
      2'd2:    drain_window = {{(8*LANES){1'b0}}, drain_bits[24*LANES-1:16*LANES]};
      default: drain_window = '0;
    endcase
  end

  always_ff @(posedge clk)
    drain_data <= drain_window;

endmodule
