module nae_miss_side #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 new_valid,
  input  logic [25:0]          new_source,
  input  logic [7:0]           new_weight,
  input  logic [2:0]           new_degree,
  input  logic                 new_row,
  output logic                 new_taken,
  output logic                 credit_ok,

  output logic [2:0]           op_code,
  output logic [7:0]           op_set,
  output logic [17:0]          op_tag,
  output logic [2:0]           op_degree,
  output logic                 op_row,
  output logic [7:0]           op_weight,
  output logic [64*LANES-1:0]  fill_data,

  input  logic [7:0]           slice_hit,
  input  logic [15:0]          slice_hit_way,
  output logic                 edge_done_valid,
  output logic                 edge_done_row,

  output logic [39:0]          m_axi_araddr,
  output logic                 m_axi_arvalid,
  input  logic                 m_axi_arready,
  input  logic [255:0]         m_axi_rdata,
  input  logic [1:0]           m_axi_rresp,
  input  logic                 m_axi_rlast,
  input  logic                 m_axi_rvalid,
  output logic                 m_axi_rready,

  input  logic [39:7]          feature_base,
  input  logic                 flush_request,
  input  logic                 rows_idle,
  output logic                 intake_open,
  output logic                 status_init,
  output logic                 status_flush,
  output logic                 status_idle,
  output logic                 error_mismatch,
  output logic                 error_read,
  output logic                 read_issued,

  input  logic                 scan_en
);

  logic        init_valid;
  logic [7:0]  init_set;
  logic [39:7] active_base;

  logic        fill_request;
  logic        fill_full;
  logic [25:0] fill_source;
  logic [2:0]  fill_degree;
  logic [4:0]  fill_entry;
  logic        fill_write_issued;
  logic        lock_fill;
  logic        lock_replay;

  logic        replay_valid;
  logic [25:0] replay_source;
  logic [7:0]  replay_weight;
  logic [2:0]  replay_degree;
  logic        replay_row;
  logic [4:0]  replay_slot;
  logic        replay_taken;

  logic        issue_lookup;
  logic        issue_replay;
  logic        issue_fill_write;
  logic [4:0]  issue_index;

  logic        park_valid;
  logic        park_new;
  logic [4:0]  park_slot;
  logic [4:0]  park_entry;
  logic [25:0] park_source;
  logic [7:0]  park_weight;
  logic [2:0]  park_degree;
  logic        park_row;
  logic        free_valid;
  logic [4:0]  free_slot;
  logic        release_valid;
  logic [4:0]  release_entry;

  logic        queue_valid;
  logic [25:0] queue_source;
  logic        queue_pop;
  logic [4:0]  return_entry;
  logic [25:0] return_source;
  logic [2:0]  return_degree;
  logic        return_pop;

  logic         beat_valid;
  logic [1:0]   beat_index;
  logic         beat_buffer;
  logic [255:0] beat_data;
  logic         read_buffer;

  nae_init_control u_init_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .feature_base  (feature_base),
    .flush_request (flush_request),
    .rows_idle     (rows_idle),
    .miss_idle     (status_idle),
    .init_valid    (init_valid),
    .init_set      (init_set),
    .active_base   (active_base),
    .intake_open   (intake_open),
    .status_init   (status_init),
    .status_flush  (status_flush)
  );

  assign fill_request = fill_full && !lock_fill && !lock_replay;

  nae_slot_arbiter u_slot_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_valid        (init_valid),
    .init_set          (init_set),
    .fill_request      (fill_request),
    .fill_source       (fill_source),
    .fill_degree       (fill_degree),
    .fill_entry        (fill_entry),
    .fill_write_issued (fill_write_issued),
    .replay_valid      (replay_valid),
    .replay_source     (replay_source),
    .replay_weight     (replay_weight),
    .replay_degree     (replay_degree),
    .replay_row        (replay_row),
    .replay_slot       (replay_slot),
    .replay_taken      (replay_taken),
    .new_valid         (new_valid),
    .new_source        (new_source),
    .new_weight        (new_weight),
    .new_degree        (new_degree),
    .new_row           (new_row),
    .credit_ok         (credit_ok),
    .new_taken         (new_taken),
    .op_code           (op_code),
    .op_set            (op_set),
    .op_tag            (op_tag),
    .op_degree         (op_degree),
    .op_row            (op_row),
    .op_weight         (op_weight),
    .issue_lookup      (issue_lookup),
    .issue_replay      (issue_replay),
    .issue_fill_write  (issue_fill_write),
    .issue_index       (issue_index)
  );

  nae_miss_status u_miss_status (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue_lookup     (issue_lookup),
    .issue_replay     (issue_replay),
    .issue_fill_write (issue_fill_write),
    .issue_index      (issue_index),
    .issue_set        (op_set),
    .issue_tag        (op_tag),
    .issue_degree     (op_degree),
    .issue_row        (op_row),
    .issue_weight     (op_weight),
    .new_taken        (new_taken),
    .slice_hit        (slice_hit),
    .slice_hit_way    (slice_hit_way),
    .edge_done_valid  (edge_done_valid),
    .edge_done_row    (edge_done_row),
    .error_mismatch   (error_mismatch),
    .park_valid       (park_valid),
    .park_new         (park_new),
    .park_slot        (park_slot),
    .park_entry       (park_entry),
    .park_source      (park_source),
    .park_weight      (park_weight),
    .park_degree      (park_degree),
    .park_row         (park_row),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .queue_valid      (queue_valid),
    .queue_source     (queue_source),
    .queue_pop        (queue_pop),
    .return_entry     (return_entry),
    .return_source    (return_source),
    .return_degree    (return_degree),
    .return_pop       (return_pop),
    .lock_set         (fill_source[7:0]),
    .lock_fill        (lock_fill),
    .credit_ok        (credit_ok),
    .status_idle      (status_idle),
    .test_enable      (scan_en)
  );

  nae_park_buffer u_park_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .park_valid    (park_valid),
    .park_new      (park_new),
    .park_slot     (park_slot),
    .park_entry    (park_entry),
    .park_source   (park_source),
    .park_weight   (park_weight),
    .park_degree   (park_degree),
    .park_row      (park_row),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .replay_valid  (replay_valid),
    .replay_source (replay_source),
    .replay_weight (replay_weight),
    .replay_degree (replay_degree),
    .replay_row    (replay_row),
    .replay_slot   (replay_slot),
    .replay_taken  (replay_taken),
    .lock_set      (fill_source[7:0]),
    .lock_replay   (lock_replay),
    .test_enable   (scan_en)
  );

  nae_read_master #(.LANES(LANES)) u_read_master (
    .clk               (clk),
    .rst_n             (rst_n),
    .active_base       (active_base),
    .queue_valid       (queue_valid),
    .queue_source      (queue_source),
    .queue_pop         (queue_pop),
    .return_entry      (return_entry),
    .return_source     (return_source),
    .return_degree     (return_degree),
    .return_pop        (return_pop),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_buffer       (beat_buffer),
    .beat_data         (beat_data),
    .read_buffer       (read_buffer),
    .fill_full         (fill_full),
    .fill_source       (fill_source),
    .fill_degree       (fill_degree),
    .fill_entry        (fill_entry),
    .fill_write_issued (fill_write_issued),
    .error_read        (error_read),
    .read_issued       (read_issued),
    .test_enable       (scan_en)
  );

  // one part per slice, placed beside it
  for (genvar s = 0; s < 8; s++) begin : gen_fill
    nae_fill_buffer #(.LANES(LANES), .SLICE(s)) u_fill_buffer (
      .clk          (clk),
      .test_enable  (scan_en),
      .write_valid  (beat_valid),
      .write_beat   (beat_index),
      .write_buffer (beat_buffer),
      .write_data   (beat_data),
      .read_buffer  (read_buffer),
      .fill_data    (fill_data[8*LANES*s +: 8*LANES])
    );
  end

endmodule
