module nae_read_master #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:7]  active_base,

  input  logic         queue_valid,
  input  logic [25:0]  queue_source,
  output logic         queue_pop,
  input  logic [4:0]   return_entry,
  input  logic [25:0]  return_source,
  input  logic [2:0]   return_degree,
  output logic         return_pop,

  output logic [39:0]  m_axi_araddr,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic         beat_valid,
  output logic [1:0]   beat_index,
  output logic         beat_buffer,
  output logic [255:0] beat_data,
  output logic         read_buffer,

  output logic         fill_full,
  output logic [25:0]  fill_source,
  output logic [2:0]   fill_degree,
  output logic [4:0]   fill_entry,
  input  logic         fill_write_issued,

  output logic         error_read,
  output logic         read_issued,

  input  logic         test_enable
);

  localparam logic [1:0] LAST_BEAT = 2'(LANES / 4 - 1);

  // address
  logic address_load;
  logic address_clock;
  logic [39:7] address_high;

  assign address_load = queue_valid && (!m_axi_arvalid || m_axi_arready);
  assign queue_pop = address_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      if (address_load) begin
        m_axi_arvalid <= 1'b1;
      end else if (m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
      read_issued <= m_axi_arvalid && m_axi_arready;
    end
  end

  nae_clock_gate u_address_gate (
    .clock       (clk),
    .enable      (address_load),
    .test_enable (test_enable),
    .gated_clock (address_clock)
  );

  // a record is 128-byte aligned, so the low seven address bits are a constant, not register bits
  always_ff @(posedge address_clock) begin
    address_high <= active_base + 33'(queue_source);
  end

  assign m_axi_araddr = {address_high, 7'b0};

  // beat acceptance, counted at the port
  logic       accept;
  logic       accept_first;
  logic       accept_last;
  logic [1:0] accept_beat;
  logic [1:0] accept_beat_next;
  logic       accept_buffer;
  logic       accept_buffer_next;
  logic [1:0] buffer_busy;
  logic [1:0] buffer_busy_next;
  logic [5:0] reads_waiting;
  logic [5:0] reads_waiting_next;
  logic [2:1] free_delay;
  logic       free_pointer;

  assign accept = m_axi_rvalid && m_axi_rready;
  assign accept_first = accept && accept_beat == 2'd0;
  assign accept_last = accept && accept_beat == LAST_BEAT;

  always_comb begin
    accept_beat_next = accept_beat;
    accept_buffer_next = accept_buffer;
    if (accept_last) begin
      accept_beat_next = 2'd0;
      accept_buffer_next = !accept_buffer;
    end else if (accept) begin
      accept_beat_next = accept_beat + 2'd1;
    end

    for (int b = 0; b < 2; b++) begin
      buffer_busy_next[b] = buffer_busy[b];
      if (free_delay[2] && free_pointer == 1'(b)) begin
        buffer_busy_next[b] = 1'b0;
      end
      if (accept_first && accept_buffer == 1'(b)) begin
        buffer_busy_next[b] = 1'b1;
      end
    end

    reads_waiting_next = reads_waiting + 6'(read_issued) - 6'(accept_first);
  end

  // rready stays low between reads so that a stray beat cannot enter a buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_beat <= '0;
      accept_buffer <= 1'b0;
      buffer_busy <= '0;
      reads_waiting <= '0;
      m_axi_rready <= 1'b0;
    end else begin
      accept_beat <= accept_beat_next;
      accept_buffer <= accept_buffer_next;
      buffer_busy <= buffer_busy_next;
      reads_waiting <= reads_waiting_next;
      m_axi_rready <= accept_beat_next != 2'd0 || (!buffer_busy_next[accept_buffer_next] && reads_waiting_next != 6'd0);
    end
  end

  // beat register. Reads are framed by the beat count, and a wrong rlast is reported as a
  // read error like an error response.
  logic [1:0] beat_response;
  logic       beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      error_read <= 1'b0;
    end else begin
      beat_valid <= accept;
      error_read <= beat_valid && (beat_response != 2'b00 || beat_last != (beat_index == LAST_BEAT));
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= m_axi_rdata;
    beat_response <= m_axi_rresp;
    beat_last <= m_axi_rlast;
    if (accept) begin
      beat_index <= accept_beat;
      beat_buffer <= accept_buffer;
    end
  end

  // vertex of each buffer, taken from the return list with its first beat
  logic [1:0]  buffer_full;
  logic [25:0] buffer_source [2];
  logic [2:0]  buffer_degree [2];
  logic [4:0]  buffer_entry [2];
  logic        issue_pointer;

  assign return_pop = beat_valid && beat_index == 2'd0;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (return_pop && beat_buffer == 1'(b)) begin
        buffer_source[b] <= return_source;
        buffer_degree[b] <= return_degree;
        buffer_entry[b] <= return_entry;
      end
    end
  end

  // fill pairs, the buffer is freed once its fill-write has left the slice pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= '0;
      issue_pointer <= 1'b0;
      free_delay <= '0;
      free_pointer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (beat_valid && beat_index == LAST_BEAT && beat_buffer == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (fill_write_issued && issue_pointer == 1'(b)) begin
          buffer_full[b] <= 1'b0;
        end
      end
      if (fill_write_issued) begin
        issue_pointer <= !issue_pointer;
      end
      free_delay <= {free_delay[1], fill_write_issued};
      if (free_delay[2]) begin
        free_pointer <= !free_pointer;
      end
    end
  end

  assign fill_full = buffer_full[issue_pointer];
  assign fill_source = buffer_source[issue_pointer];
  assign fill_degree = buffer_degree[issue_pointer];
  assign fill_entry = buffer_entry[issue_pointer];
  assign read_buffer = free_pointer;

endmodule
