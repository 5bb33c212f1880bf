module nae_tile #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,
  input  logic         lite_phase,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         edge_valid,
  output logic         edge_ready,
  input  logic [63:0]  edge_data,

  output logic [39:0]  m_axi_araddr,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic         res_last,
  output logic [25:0]  res_dest,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic [511:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [511:0] pt_out_data,
  output logic         pt_out_valid
);

  logic          divided_clock;
  logic          lite_clk;
  logic          core_reset_n;
  logic          lite_reset_n;
  logic          core_lite_reset_n;
  logic          core_lite_ready;

  logic          new_valid;
  logic [25:0]   new_source;
  logic [7:0]    new_weight;
  logic [2:0]    new_degree;
  logic          new_row;
  logic          new_taken;
  logic          credit_ok;
  logic          intake_open;
  logic          take_valid;
  logic          take_row;
  logic          take_opens;
  logic          take_breaks;
  logic          take_last;
  logic [25:0]   take_destination;
  logic          edge_accepted;
  logic          error_protocol;
  logic          intake_idle;

  logic [1:0]    row_busy;
  logic          rows_free;
  logic          rows_idle;
  logic          edge_done_valid;
  logic          edge_done_row;
  logic          close_now;
  logic [25:0]   close_destination;
  logic          close_valid;
  logic          close_row;
  logic          drain_free;
  logic [15:0]   drain_select;
  logic [2047:0] drain_data;
  logic          serializer_empty;

  logic [2:0]    op_code;
  logic [7:0]    op_set;
  logic [17:0]   op_tag;
  logic [2:0]    op_degree;
  logic          op_row;
  logic [7:0]    op_weight;
  logic [11:0]   column_code;
  logic [31:0]   column_set;
  logic [71:0]   column_tag;
  logic [11:0]   column_degree;
  logic [3:0]    column_row;
  logic [31:0]   column_weight;
  logic [1023:0] fill_data;
  logic [7:0]    slice_hit;
  logic [15:0]   slice_hit_way;
  logic [15:0]   slice_scan_out;

  logic [39:7]   feature_base;
  logic          flush_request;
  logic          status_init;
  logic          status_flush;
  logic          status_idle;
  logic          tile_idle;
  logic          error_mismatch;
  logic          error_read;
  logic          read_issued;
  logic          read_address_valid;
  logic          read_data_ready;

  logic          request;
  logic          request_write;
  logic [11:0]   request_address;
  logic [31:0]   request_wdata;
  logic [3:0]    request_wstrb;
  logic          acknowledge;
  logic          response_error;
  logic [31:0]   response_data;

  // slice chains go to ports 2s and 2s+1, and the flow stitches the top's own four chains
  assign scan_out = {4'd0, slice_scan_out};

  // clocks and resets
  nae_clock_divider u_clock_divider (
    .clock         (clk),
    .phase         (lite_phase),
    .divided_clock (divided_clock)
  );

  nae_clock_mux u_clock_mux (
    .functional_clock (divided_clock),
    .test_clock       (clk),
    .test_mode        (scan_mode),
    .clock_out        (lite_clk)
  );

  nae_reset_sync u_core_reset_sync (
    .clock       (clk),
    .reset_n_in  (rst_n),
    .test_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  // the core reset for the lite side: synchronized on lite_clk, then two stages that make its
  // assertion synchronous too, so that the slave and the AXI4-Lite master see it at one edge
  nae_reset_sync u_core_lite_reset_sync (
    .clock       (lite_clk),
    .reset_n_in  (rst_n),
    .test_mode   (scan_mode),
    .reset_n_out (core_lite_reset_n)
  );

  nae_reset_step u_core_lite_reset_step (
    .clock       (lite_clk),
    .reset_n_in  (core_lite_reset_n),
    .test_mode   (scan_mode),
    .reset_n_out (core_lite_ready)
  );

  nae_reset_sync u_lite_reset_sync (
    .clock       (lite_clk),
    .reset_n_in  (lite_rst_n),
    .test_mode   (scan_mode),
    .reset_n_out (lite_reset_n)
  );

  // edge intake
  nae_edge_intake u_edge_intake (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .edge_valid       (edge_valid),
    .edge_ready       (edge_ready),
    .edge_data        (edge_data),
    .intake_open      (intake_open),
    .credit_ok        (credit_ok),
    .row_busy         (row_busy),
    .new_valid        (new_valid),
    .new_source       (new_source),
    .new_weight       (new_weight),
    .new_degree       (new_degree),
    .new_row          (new_row),
    .new_taken        (new_taken),
    .take_valid       (take_valid),
    .take_row         (take_row),
    .take_opens       (take_opens),
    .take_breaks      (take_breaks),
    .take_last        (take_last),
    .take_destination (take_destination),
    .edge_accepted    (edge_accepted),
    .error_protocol   (error_protocol),
    .intake_idle      (intake_idle)
  );

  // miss side
  assign rows_idle = rows_free & serializer_empty & intake_idle;

  nae_miss_side u_miss_side (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .new_valid       (new_valid),
    .new_source      (new_source),
    .new_weight      (new_weight),
    .new_degree      (new_degree),
    .new_row         (new_row),
    .new_taken       (new_taken),
    .credit_ok       (credit_ok),
    .op_code         (op_code),
    .op_set          (op_set),
    .op_tag          (op_tag),
    .op_degree       (op_degree),
    .op_row          (op_row),
    .op_weight       (op_weight),
    .fill_data       (fill_data),
    .slice_hit       (slice_hit),
    .slice_hit_way   (slice_hit_way),
    .edge_done_valid (edge_done_valid),
    .edge_done_row   (edge_done_row),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arvalid   (read_address_valid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (read_data_ready),
    .feature_base    (feature_base),
    .flush_request   (flush_request),
    .rows_idle       (rows_idle),
    .intake_open     (intake_open),
    .status_init     (status_init),
    .status_flush    (status_flush),
    .status_idle     (status_idle),
    .error_mismatch  (error_mismatch),
    .error_read      (error_read),
    .read_issued     (read_issued),
    .scan_en         (scan_en)
  );

  // the read port is quiet from the moment the core reset is asserted
  assign m_axi_arvalid = read_address_valid & core_reset_n;
  assign m_axi_rready = read_data_ready & core_reset_n;

  // broadcast to the slices
  nae_broadcast u_broadcast (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .op_code       (op_code),
    .op_set        (op_set),
    .op_tag        (op_tag),
    .op_degree     (op_degree),
    .op_row        (op_row),
    .op_weight     (op_weight),
    .column_code   (column_code),
    .column_set    (column_set),
    .column_tag    (column_tag),
    .column_degree (column_degree),
    .column_row    (column_row),
    .column_weight (column_weight)
  );

  // rows and results
  nae_row_tracker u_row_tracker (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .take_valid        (take_valid),
    .take_row          (take_row),
    .take_opens        (take_opens),
    .take_breaks       (take_breaks),
    .take_last         (take_last),
    .take_destination  (take_destination),
    .edge_done_valid   (edge_done_valid),
    .edge_done_row     (edge_done_row),
    .drain_free        (drain_free),
    .close_now         (close_now),
    .close_destination (close_destination),
    .close_valid       (close_valid),
    .close_row         (close_row),
    .row_busy          (row_busy),
    .rows_free         (rows_free)
  );

  nae_serializer u_serializer (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .close_now         (close_now),
    .close_destination (close_destination),
    .drain_free        (drain_free),
    .drain_select      (drain_select),
    .drain_data        (drain_data),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .res_last          (res_last),
    .res_dest          (res_dest),
    .serializer_empty  (serializer_empty)
  );

  // slices, 0 to 3 north and 4 to 7 south, column s % 4
  nae_slice u_slice0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (slice_scan_out[1:0]),
    .op_code      (column_code[2:0]),
    .op_set       (column_set[7:0]),
    .op_tag       (column_tag[17:0]),
    .op_degree    (column_degree[2:0]),
    .op_row       (column_row[0]),
    .op_weight    (column_weight[7:0]),
    .fill_data    (fill_data[127:0]),
    .close_valid  (close_valid),
    .close_row    (close_row),
    .drain_select (drain_select[1:0]),
    .drain_data   (drain_data[255:0]),
    .hit          (slice_hit[0]),
    .hit_way      (slice_hit_way[1:0])
  );

  nae_slice u_slice1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (slice_scan_out[3:2]),
    .op_code      (column_code[5:3]),
    .op_set       (column_set[15:8]),
    .op_tag       (column_tag[35:18]),
    .op_degree    (column_degree[5:3]),
    .op_row       (column_row[1]),
    .op_weight    (column_weight[15:8]),
    .fill_data    (fill_data[255:128]),
    .close_valid  (close_valid),
    .close_row    (close_row),
    .drain_select (drain_select[3:2]),
    .drain_data   (drain_data[511:256]),
    .hit          (slice_hit[1]),
    .hit_way      (slice_hit_way[3:2])
  );

  nae_slice u_slice2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (slice_scan_out[5:4]),
    .op_code      (column_code[8:6]),
    .op_set       (column_set[23:16]),
    .op_tag       (column_tag[53:36]),
    .op_degree    (column_degree[8:6]),
    .op_row       (column_row[2]),
    .op_weight    (column_weight[23:16]),
    .fill_data    (fill_data[383:256]),
    .close_valid  (close_valid),
    .close_row    (close_row),
    .drain_select (drain_select[5:4]),
    .drain_data   (drain_data[767:512]),
    .hit          (slice_hit[2]),
    .hit_way      (slice_hit_way[5:4])
  );

  nae_slice u_slice3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (slice_scan_out[7:6]),
    .op_code      (column_code[11:9]),
    .op_set       (column_set[31:24]),
    .op_tag       (column_tag[71:54]),
    .op_degree    (column_degree[11:9]),
    .op_row       (column_row[3]),
    .op_weight    (column_weight[31:24]),
    .fill_data    (fill_data[511:384]),
    .close_valid  (close_valid),
    .close_row    (close_row),
    .drain_select (drain_select[7:6]),
    .drain_data   (drain_data[1023:768]),
    .hit          (slice_hit[3]),
    .hit_way      (slice_hit_way[7:6])
  );

  nae_slice u_slice4 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[9:8]),
    .scan_out     (slice_scan_out[9:8]),
    .op_code      (column_code[2:0]),
    .op_set       (column_set[7:0]),
    .op_tag       (column_tag[17:0]),
    .op_degree    (column_degree[2:0]),
    .op_row       (column_row[0]),
    .op_weight    (column_weight[7:0]),
    .fill_data    (fill_data[639:512]),
    .close_valid  (close_valid),
    .close_row    (close_row),
    .drain_select (drain_select[9:8]),
    .drain_data   (drain_data[1279:1024]),
    .hit          (slice_hit[4]),
    .hit_way      (slice_hit_way[9:8])
  );

  nae_slice u_slice5 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:10]),
    .scan_out     (slice_scan_out[11:10]),
    .op_code      (column_code[5:3]),
    .op_set       (column_set[15:8]),
    .op_tag       (column_tag[35:18]),
    .op_degree    (column_degree[5:3]),
    .op_row       (column_row[1]),
    .op_weight    (column_weight[15:8]),
    .fill_data    (fill_data[767:640]),
    .close_valid  (close_valid),
    .close_row    (close_row),
    .drain_select (drain_select[11:10]),
    .drain_data   (drain_data[1535:1280]),
    .hit          (slice_hit[5]),
    .hit_way      (slice_hit_way[11:10])
  );

  nae_slice u_slice6 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[13:12]),
    .scan_out     (slice_scan_out[13:12]),
    .op_code      (column_code[8:6]),
    .op_set       (column_set[23:16]),
    .op_tag       (column_tag[53:36]),
    .op_degree    (column_degree[8:6]),
    .op_row       (column_row[2]),
    .op_weight    (column_weight[23:16]),
    .fill_data    (fill_data[895:768]),
    .close_valid  (close_valid),
    .close_row    (close_row),
    .drain_select (drain_select[13:12]),
    .drain_data   (drain_data[1791:1536]),
    .hit          (slice_hit[6]),
    .hit_way      (slice_hit_way[13:12])
  );

  nae_slice u_slice7 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[15:14]),
    .scan_out     (slice_scan_out[15:14]),
    .op_code      (column_code[11:9]),
    .op_set       (column_set[31:24]),
    .op_tag       (column_tag[71:54]),
    .op_degree    (column_degree[11:9]),
    .op_row       (column_row[3]),
    .op_weight    (column_weight[31:24]),
    .fill_data    (fill_data[1023:896]),
    .close_valid  (close_valid),
    .close_row    (close_row),
    .drain_select (drain_select[15:14]),
    .drain_data   (drain_data[2047:1792]),
    .hit          (slice_hit[7]),
    .hit_way      (slice_hit_way[15:14])
  );

  // registers
  assign tile_idle = status_idle & rows_idle;

  nae_lite_slave u_lite_slave (
    .lite_clk        (lite_clk),
    .lite_reset_n    (lite_reset_n),
    .core_ready      (core_lite_ready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  nae_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .status_init     (status_init),
    .status_flush    (status_flush),
    .status_idle     (tile_idle),
    .error_protocol  (error_protocol),
    .error_mismatch  (error_mismatch),
    .error_read      (error_read),
    .edge_accepted   (edge_accepted),
    .read_issued     (read_issued),
    .feature_base    (feature_base),
    .flush_request   (flush_request)
  );

  // pass-through
  nae_pass_through u_pass_through (
    .clk          (clk),
    .scan_en      (scan_en),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid)
  );

endmodule
