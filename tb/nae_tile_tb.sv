`timescale 1ns/1ps

module nae_tile_tb;

  import nae_tb_memory::*;

  localparam logic [31:0] ID_VALUE = 32'h4E414510;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ERROR = 12'h00C;
  localparam logic [11:0] ADDRESS_BASE_LOW = 12'h010;
  localparam logic [11:0] ADDRESS_BASE_HIGH = 12'h014;
  localparam logic [11:0] ADDRESS_EDGE_COUNT = 12'h018;
  localparam logic [11:0] ADDRESS_READ_COUNT = 12'h01C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int KIND_EDGE = 1;
  localparam int KIND_RESULT = 2;
  localparam int KIND_READ = 3;
  localparam int KIND_SEGMENT = 4;
  localparam int KIND_PATTERN = 6;
  localparam int KIND_PATTERN_ADDRESS = 7;
  localparam int KIND_END = 255;

  localparam int EXACT_READS = 0;
  localparam int CHECK_LATENCY = 1;
  localparam int PROTOCOL_ERROR = 2;
  localparam int WORKLOAD = 3;
  localparam int READ_ERROR = 4;
  localparam int FLUSH_BEFORE = 5;
  localparam int FLUSH_DURING = 6;
  localparam int TEST_MODE = 7;

  localparam int FAULT_RRESP = 0;
  localparam int FAULT_RLAST_MISSING = 1;
  localparam int FAULT_RLAST_EARLY = 2;

  localparam int RESET_CORE = 1;
  localparam int RESET_LITE = 2;
  localparam int RESET_BOTH = 3;

  localparam int VECTOR_LIMIT = 16384;
  localparam int SEGMENT_LIMIT = 32;
  localparam int HIT_LATENCY = 12;
  localparam int INTAKE_LATEST = 273;
  localparam int INIT_CYCLES = 256;
  localparam int SRAM_COUNT = 48;
  localparam int BANK_IDLE_CYCLES = 128;

  // run settings
  longint core_cycle = 0;
  logic fabric_clk = 1'b0;
  real period_ns = 1.25;
  real drive_ns;
  string test_name = "protocol";
  string case_name;
  int seed = 1;
  int errors = 0;
  longint watchdog_cycles = 200000;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic lite_phase = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic edge_valid = 1'b0;
  logic edge_ready;
  logic [63:0] edge_data = '0;

  logic [39:0] m_axi_araddr;
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;

  logic res_valid;
  logic res_ready = 1'b0;
  logic [255:0] res_data;
  logic res_last;
  logic [25:0] res_dest;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  logic [511:0] pt_in_data = '0;
  logic pt_in_valid = 1'b0;
  logic [511:0] pt_out_data;
  logic pt_out_valid;

  // Every port is named, and .* then fails the build on any port of the tile
  // that this list lacks, such as an ARLEN that must stay off the ports.
  nae_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .lite_phase(lite_phase),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .edge_valid(edge_valid),
    .edge_ready(edge_ready),
    .edge_data(edge_data),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .res_dest(res_dest),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .pt_in_data(pt_in_data),
    .pt_in_valid(pt_in_valid),
    .pt_out_data(pt_out_data),
    .pt_out_valid(pt_out_valid),
    .*
  );

  // reporting
  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, core_cycle, message);
  endtask

  task automatic finish_bench();
    $display("SRAM macros %0d, macro cycles checked off %0d", fakeram_check::macros, fakeram_check::checks);
    if (fakeram_check::macros != SRAM_COUNT)
      fail($sformatf("%0d SRAM macro models, expected %0d", fakeram_check::macros, SRAM_COUNT));
    if (fakeram_check::checks == 0)
      fail("no SRAM chip enable was checked");
    if (fakeram_check::faults > 0)
      fail($sformatf("%0d SRAM cycles enabled where the macro must be off", fakeram_check::faults));
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // bench random numbers, independent of the simulator's own
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < 32'(percent);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // Core and fabric clocks rise in one step, so that no process sees one edge
  // before the other. The fabric clock toggles at every core edge (400 MHz).
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 5.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      fabric_clk = ~fabric_clk;
      core_cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // lite_phase is high in the core cycle that ends at a rising fabric edge
  always @(posedge clk) begin
    #(drive_ns);
    lite_phase = ~fabric_clk;
  end

  task automatic wait_core(int count);
    repeat (count) @(posedge clk);
    #(drive_ns);
  endtask

  // In test mode the lite domain runs on clk, and so does the bench's AXI4-Lite master.
  function automatic bit lite_edge();
    return fabric_clk || scan_mode;
  endfunction

  task automatic wait_fabric(int count);
    repeat (count) begin
      @(posedge clk);
      while (!lite_edge())
        @(posedge clk);
    end
    #(drive_ns);
  endtask

  // reset history, counted in core edges
  int core_reset_low = 0;
  int core_reset_high = 0;
  int lite_reset_low = 0;
  int lite_reset_high = 0;

  always @(posedge clk) begin
    core_reset_low <= rst_n ? 0 : core_reset_low + 1;
    core_reset_high <= rst_n ? core_reset_high + 1 : 0;
    lite_reset_low <= lite_rst_n ? 0 : lite_reset_low + 1;
    lite_reset_high <= lite_rst_n ? lite_reset_high + 1 : 0;
  end

  // case vectors
  logic [295:0] vectors [VECTOR_LIMIT];
  int vector_count = 0;
  int segment_count = 0;
  int segment_first [SEGMENT_LIMIT];
  int segment_last [SEGMENT_LIMIT];

  function automatic int line_kind(int index);
    return int'(vectors[index][7:0]);
  endfunction

  function automatic logic [31:0] line_aux(int index);
    return vectors[index][39:8];
  endfunction

  function automatic logic [255:0] line_data(int index);
    return vectors[index][295:40];
  endfunction

  task automatic load_case();
    string path;
    path = {"tests/cases/", case_name, ".hex"};
    for (int index = 0; index < VECTOR_LIMIT; index++)
      vectors[index] = {288'b0, 8'(KIND_END)};
    $readmemh(path, vectors);
    for (int index = 0; index < VECTOR_LIMIT; index++) begin
      case (line_kind(index))
        KIND_SEGMENT: begin
          if (segment_count > 0)
            segment_last[segment_count - 1] = index;
          segment_first[segment_count] = index;
          segment_count++;
        end
        KIND_PATTERN_ADDRESS: begin
          pattern_address[line_aux(index)] = line_data(index)[39:0];
          pattern_count = int'(line_aux(index)) + 1;
        end
        KIND_PATTERN:
          pattern_beat[line_aux(index)] = line_data(index);
        default: ;
      endcase
      if (line_kind(index) == KIND_END) begin
        vector_count = index;
        break;
      end
    end
    if (line_kind(vector_count) != KIND_END)
      fail($sformatf("%s has no end line within %0d lines", path, VECTOR_LIMIT));
    if (segment_count == 0)
      fail($sformatf("no segments in %s", path));
    else
      segment_last[segment_count - 1] = vector_count;
  endtask

  // segment settings
  int edge_percent = 100;
  int result_percent = 100;
  int arready_percent = 100;
  int rvalid_percent = 100;
  int latency_min = 4;
  int latency_max = 4;
  logic [7:0] segment_flags = '0;
  int error_read = 0;
  logic [39:0] segment_base = '0;
  int reset_kind = 0;
  int reset_after = 0;
  int fault_kind = 0;
  bit flush_owed = 1'b0;
  int current_segment = -1;

  // edge source
  int feed_index = 0;
  int feed_end = 0;
  int feed_gap = 0;
  bit feed_holding = 1'b0;
  longint feed_offer_cycle = 0;
  longint edges_since_reset = 0;
  longint edges_in_segment = 0;
  longint first_edge_cycle = -1;
  longint last_edge_cycle = -1;
  real first_edge_ns = 0.0;
  real last_edge_ns = 0.0;
  longint latency_mark = -1;
  bit latency_armed = 1'b0;
  logic edge_valid_next = 1'b0;
  logic [63:0] edge_data_next = '0;

  function automatic int next_line(int index, int last, int kind);
    while (index < last && line_kind(index) != kind)
      index++;
    return index;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      edge_valid_next = 1'b0;
      feed_holding = 1'b0;
      feed_index = feed_end;
    end else begin
      if (edge_valid && edge_ready) begin
        edges_since_reset++;
        edges_in_segment++;
        if (segment_flags[WORKLOAD]) begin
          if (first_edge_cycle < 0) begin
            first_edge_cycle = core_cycle;
            first_edge_ns = $realtime;
          end
          last_edge_cycle = core_cycle;
          last_edge_ns = $realtime;
        end
        if (latency_armed && edge_data[63]) begin
          latency_mark = core_cycle;
          latency_armed = 1'b0;
        end
        feed_holding = 1'b0;
        feed_index = next_line(feed_index + 1, feed_end, KIND_EDGE);
        if (feed_index < feed_end)
          feed_gap = int'(line_aux(feed_index));
      end
      if (!feed_holding) begin
        edge_valid_next = 1'b0;
        if (feed_index < feed_end) begin
          if (feed_gap > 0)
            feed_gap--;
          else if (chance(edge_percent)) begin
            edge_valid_next = 1'b1;
            edge_data_next = line_data(feed_index)[63:0];
            feed_holding = 1'b1;
            feed_offer_cycle = core_cycle + 1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    #(drive_ns);
    edge_valid = edge_valid_next && rst_n;
    edge_data = edge_data_next;
  end

  // Edge intake stays closed during reset and the tag initialization after it
  longint release_cycle = 0;
  bit flush_active = 1'b0;
  bit intake_seen_open = 1'b0;
  longint intake_open_cycles = -1;
  int intake_earliest = INIT_CYCLES;
  int intake_latest = INTAKE_LATEST;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_cycle = core_cycle;
      intake_seen_open = 1'b0;
    end else if (edge_ready && !intake_seen_open) begin
      intake_seen_open = 1'b1;
      intake_open_cycles = core_cycle - release_cycle - 1;
      if (intake_open_cycles < intake_earliest || intake_open_cycles > intake_latest)
        fail($sformatf("edge_ready rose %0d cycles after rst_n, outside %0d to %0d",
                       intake_open_cycles, intake_earliest, intake_latest));
    end
    if ((core_reset_low >= 2 && !rst_n) || (rst_n && !intake_seen_open && release_cycle > 0 && !flush_active)) begin
      if (edge_ready)
        fail("edge_ready high in core reset");
      if (m_axi_arvalid)
        fail("m_axi_arvalid high in core reset");
      if (m_axi_rready)
        fail("m_axi_rready high in core reset");
      if (res_valid)
        fail("res_valid high in core reset");
    end
  end

  // SRAM macros that must be off at the next edge
  // All are off with scan_mode high, and from the fifth edge of a core reset,
  // when the slices have cleared their operation registers and pending updates.
  // The data banks also stay off in the tag initialization after a reset, and
  // from 128 cycles after a segment settles, which leaves time for 32 replays
  // behind each of the two fill buffers.
  int settled_cycles = 0;

  always @(posedge clk) begin
    #(drive_ns);
    settled_cycles = (rst_n && segment_settled()) ? settled_cycles + 1 : 0;
    fakeram_check::all_off = scan_mode || (!rst_n && core_reset_low >= 4);
    fakeram_check::data_off = (rst_n && !intake_seen_open) || settled_cycles >= BANK_IDLE_CYCLES;
  end

  // core outputs come from registers, so they never move inside a cycle
  logic [326:0] core_outputs_early = '0;

  always @(posedge clk) begin
    if (rst_n && core_reset_high > 3
        && core_outputs_early != {edge_ready, m_axi_arvalid, m_axi_araddr, m_axi_rready, res_valid, res_last,
                                  res_dest, res_data})
      fail("a core-domain output changed inside a cycle");
    #(drive_ns / 2.0);
    core_outputs_early = {edge_ready, m_axi_arvalid, m_axi_araddr, m_axi_rready, res_valid, res_last, res_dest,
                          res_data};
  end

  // constant outputs, from time 0 and through every reset
  // A value is reported when it first appears, so a bit that stays wrong gives one error.
  logic [8:0] constant_bits_reported = '0;

  task automatic check_constant_bits();
    logic [8:0] constant_bits;
    constant_bits = {m_axi_araddr[6:0], s_axil_bresp[0], s_axil_rresp[0]};
    if (constant_bits !== 9'b0 && constant_bits !== constant_bits_reported)
      fail($sformatf("constant outputs not 0: m_axi_araddr[6:0] %h, s_axil_bresp[0] %b, s_axil_rresp[0] %b",
                     m_axi_araddr[6:0], s_axil_bresp[0], s_axil_rresp[0]));
    constant_bits_reported = constant_bits;
  endtask

  initial begin
    #0;
    check_constant_bits();
  end

  always @(clk)
    check_constant_bits();

  // AXI4 read memory
  logic [39:0] read_address [$];
  longint read_due [$];
  bit read_faulty [$];
  int read_beat = 0;
  bit beat_shown = 1'b0;
  longint reads_since_reset = 0;
  int reads_in_segment = 0;
  int reads_open_peak = 0;
  int read_expect_index = 0;
  int read_expect_end = 0;
  logic arready_next = 1'b0;
  logic rvalid_next = 1'b0;
  logic [255:0] rdata_next = '0;
  logic [1:0] rresp_next = '0;
  logic rlast_next = 1'b0;
  logic ar_stalled = 1'b0;
  logic [39:0] ar_stalled_address = '0;

  localparam int FLIGHT_LIMIT = 64;
  logic [39:0] flight_address [FLIGHT_LIMIT];
  longint flight_until [FLIGHT_LIMIT];

  initial
    for (int index = 0; index < FLIGHT_LIMIT; index++)
      flight_until[index] = -1;

  // A second read of a vertex is legal only once its fill has been written
  // and a later fill has evicted it, which takes more than 8 cycles after
  // its last beat, so an earlier read is a coalescing failure.
  task automatic check_flight(logic [39:0] address);
    int free_slot;
    free_slot = -1;
    for (int index = 0; index < FLIGHT_LIMIT; index++) begin
      if (flight_until[index] >= core_cycle && flight_address[index] == address)
        fail($sformatf("second AXI read of %h while its first read or fill is in flight", address));
      if (flight_until[index] < core_cycle && free_slot < 0)
        free_slot = index;
    end
    if (free_slot >= 0) begin
      flight_address[free_slot] = address;
      flight_until[free_slot] = 64'h7FFFFFFFFFFFFFFF;
    end
  endtask

  task automatic close_flight(logic [39:0] address);
    for (int index = 0; index < FLIGHT_LIMIT; index++)
      if (flight_address[index] == address && flight_until[index] == 64'h7FFFFFFFFFFFFFFF)
        flight_until[index] = core_cycle + 8;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      read_address.delete();
      read_due.delete();
      read_faulty.delete();
      read_beat = 0;
      beat_shown = 1'b0;
      arready_next = 1'b0;
      rvalid_next = 1'b0;
      ar_stalled = 1'b0;
      read_expect_index = read_expect_end;
      for (int index = 0; index < FLIGHT_LIMIT; index++)
        flight_until[index] = -1;
    end else begin
      // address channel
      if (ar_stalled && core_reset_high > 2 && (!m_axi_arvalid || m_axi_araddr != ar_stalled_address))
        fail("m_axi_arvalid or m_axi_araddr changed before m_axi_arready");
      ar_stalled = m_axi_arvalid && !m_axi_arready;
      ar_stalled_address = m_axi_araddr;
      if (m_axi_arvalid && m_axi_arready) begin
        reads_since_reset++;
        reads_in_segment++;
        if (m_axi_araddr[6:0] != 7'b0)
          fail($sformatf("m_axi_araddr %h not aligned to a vertex", m_axi_araddr));
        if (segment_flags[EXACT_READS]) begin
          if (read_expect_index >= read_expect_end)
            fail($sformatf("unexpected AXI read of %h in segment %0d", m_axi_araddr, current_segment));
          else if (line_data(read_expect_index)[39:0] != m_axi_araddr)
            fail($sformatf("AXI read of %h, expected %h", m_axi_araddr, line_data(read_expect_index)[39:0]));
          read_expect_index = next_line(read_expect_index + 1, read_expect_end, KIND_READ);
        end
        check_flight(m_axi_araddr);
        if (read_address.size() >= 32)
          fail("more than 32 AXI reads without their last beat");
        read_address.push_back(m_axi_araddr);
        if (read_address.size() > reads_open_peak)
          reads_open_peak = read_address.size();
        read_due.push_back(core_cycle + longint'(random_range(latency_min, latency_max)));
        read_faulty.push_back(error_read != 0 && reads_in_segment == error_read);
      end
      arready_next = chance(arready_percent);

      // data channel
      if (m_axi_rvalid && m_axi_rready) begin
        beat_shown = 1'b0;
        read_beat++;
        if (read_beat == 4) begin
          close_flight(read_address[0]);
          read_address.pop_front();
          read_due.pop_front();
          read_faulty.pop_front();
          read_beat = 0;
        end
      end
      if (!beat_shown) begin
        rvalid_next = 1'b0;
        if (read_address.size() > 0 && read_due[0] <= core_cycle && chance(rvalid_percent)) begin
          rvalid_next = 1'b1;
          rdata_next = memory_beat(read_address[0] + 40'(32 * read_beat));
          rresp_next = (read_faulty[0] && read_beat == 1 && fault_kind == FAULT_RRESP) ? SLVERR : OKAY;
          rlast_next = read_beat == 3;
          if (read_faulty[0] && read_beat == 3 && fault_kind == FAULT_RLAST_MISSING)
            rlast_next = 1'b0;
          if (read_faulty[0] && read_beat == 1 && fault_kind == FAULT_RLAST_EARLY)
            rlast_next = 1'b1;
          beat_shown = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    #(drive_ns);
    m_axi_arready = arready_next && rst_n;
    m_axi_rvalid = rvalid_next && rst_n;
    m_axi_rdata = rdata_next;
    m_axi_rresp = rresp_next;
    m_axi_rlast = rlast_next;
  end

  // result sink
  int result_index = 0;
  int result_end = 0;
  int result_beats = 0;
  longint results_since_reset = 0;
  bit latency_pending = 1'b0;
  int burst_beats = 0;
  int result_gaps = 0;
  logic res_ready_next = 1'b0;
  logic res_stalled = 1'b0;
  logic [255:0] res_stalled_data = '0;
  logic [25:0] res_stalled_dest = '0;
  logic res_stalled_last = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      res_ready_next = 1'b0;
      res_stalled = 1'b0;
      result_index = result_end;
      latency_pending = 1'b0;
    end else begin
      if (res_stalled && core_reset_high > 2
          && (!res_valid || res_data != res_stalled_data || res_dest != res_stalled_dest
              || res_last != res_stalled_last))
        fail("result stream changed while res_ready was low");
      res_stalled = res_valid && !res_ready;
      res_stalled_data = res_data;
      res_stalled_dest = res_dest;
      res_stalled_last = res_last;

      // A lone destination of hits offers its first beat 12 edges after its
      // last edge was taken, and its 12 beats follow without a gap.
      if (res_valid && latency_pending && latency_mark >= 0) begin
        latency_pending = 1'b0;
        burst_beats = 12;
        if (core_cycle - latency_mark != HIT_LATENCY)
          fail($sformatf("first result beat %0d cycles after the last edge, expected %0d",
                         core_cycle - latency_mark, HIT_LATENCY));
      end
      if (burst_beats > 0) begin
        if (!res_valid)
          fail("gap in the result beats of a lone destination");
        burst_beats--;
      end

      if (segment_flags[WORKLOAD] && result_beats > 0 && result_index < result_end && !res_valid)
        result_gaps++;

      if (res_valid && res_ready) begin
        results_since_reset++;
        if (segment_flags[TEST_MODE])
          result_beats++;
        else if (result_index >= result_end)
          fail($sformatf("unexpected result beat for destination %h", res_dest));
        else begin
          if (res_dest != line_aux(result_index)[25:0])
            fail($sformatf("result beat %0d: res_dest %h, expected %h", result_beats % 12, res_dest,
                           line_aux(result_index)[25:0]));
          if (res_data != line_data(result_index))
            fail($sformatf("result beat %0d of destination %h: res_data\n  seen     %h\n  expected %h",
                           result_beats % 12, res_dest, res_data, line_data(result_index)));
          if (res_last != (result_beats % 12 == 11))
            fail($sformatf("result beat %0d of destination %h: res_last %b", result_beats % 12,
                           res_dest, res_last));
          result_beats++;
          result_index = next_line(result_index + 1, result_end, KIND_RESULT);
        end
      end
      res_ready_next = chance(result_percent);
    end
  end

  always @(posedge clk) begin
    #(drive_ns);
    res_ready = res_ready_next && rst_n;
  end

  // pass-through bus, random words in every cycle, through every reset
  logic [511:0] pt_history_data [2];
  logic pt_history_valid [2];
  int pt_samples = 0;
  longint pt_words = 0;
  logic [511:0] pt_next_data = '0;
  logic pt_next_valid = 1'b0;

  always @(posedge clk) begin
    if (pt_samples >= 2) begin
      if (pt_out_valid !== pt_history_valid[1])
        fail($sformatf("pt_out_valid %b, expected %b", pt_out_valid, pt_history_valid[1]));
      else if (pt_out_valid && pt_out_data !== pt_history_data[1])
        fail("pt_out_data differs from pt_in_data two cycles earlier");
      else if (pt_out_valid)
        pt_words++;
    end
    pt_history_data[1] = pt_history_data[0];
    pt_history_valid[1] = pt_history_valid[0];
    pt_history_data[0] = pt_in_data;
    pt_history_valid[0] = pt_in_valid;
    if (pt_samples < 2)
      pt_samples++;
    for (int word = 0; word < 16; word++)
      pt_next_data[32 * word +: 32] = random32();
    pt_next_valid = chance(70);
  end

  always @(posedge clk) begin
    #(drive_ns);
    pt_in_data = pt_next_data;
    pt_in_valid = pt_next_valid;
  end

  // AXI4-Lite master on the fabric clock
  bit lite_request = 1'b0;
  bit lite_do_write = 1'b0;
  bit lite_do_read = 1'b0;
  logic [11:0] lite_write_address = '0;
  logic [31:0] lite_write_data = '0;
  logic [3:0] lite_write_strobe = '0;
  logic [11:0] lite_read_address = '0;
  bit lite_busy = 1'b0;
  bit lite_done = 1'b0;
  bit lite_cancelled = 1'b0;
  bit lite_got_b = 1'b0;
  bit lite_got_r = 1'b0;
  logic [1:0] lite_bresp = '0;
  logic [1:0] lite_rresp = '0;
  logic [31:0] lite_rdata = '0;
  longint lite_b_cycle = 0;
  longint lite_r_cycle = 0;
  longint lite_aw_cycle = 0;
  longint lite_ar_cycle = 0;
  int lite_wait_b = -1;
  int lite_wait_r = -1;
  int lite_ready_percent = 100;
  logic awvalid_next = 1'b0;
  logic wvalid_next = 1'b0;
  logic arvalid_next = 1'b0;
  logic bready_next = 1'b0;
  logic rready_next = 1'b0;
  logic b_stalled = 1'b0;
  logic [1:0] b_stalled_resp = '0;
  logic r_stalled = 1'b0;
  logic [33:0] r_stalled_payload = '0;

  // lite edges since lite_rst_n rose
  int lite_edges_released = 0;

  // With lite_ready_registered set, the master takes the readies as they were at the clk edge
  // before each lite edge, as a master whose path from the ready pins uses the whole port budget.
  bit lite_ready_registered = 1'b0;
  logic [2:0] lite_ready_before = '0;

  always @(posedge clk)
    lite_ready_before <= {s_axil_awready, s_axil_wready, s_axil_arready};

  function automatic logic [2:0] lite_readies_seen();
    return lite_ready_registered ? lite_ready_before : {s_axil_awready, s_axil_wready, s_axil_arready};
  endfunction

  always @(posedge clk) if (lite_edge()) begin
    logic [2:0] readies;
    readies = lite_readies_seen();
    lite_edges_released = lite_rst_n ? lite_edges_released + 1 : 0;

    // The synchronizer holds the lite logic in reset at the first two edges,
    // so no registered ready or valid can be seen before the fourth.
    if (!scan_mode && lite_edges_released >= 1 && lite_edges_released <= 3
        && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail($sformatf("AXI4-Lite ready or valid high at lite edge %0d after lite_rst_n rose", lite_edges_released));

    if (b_stalled && lite_rst_n && (!s_axil_bvalid || s_axil_bresp != b_stalled_resp))
      fail("s_axil_bvalid or s_axil_bresp changed before s_axil_bready");
    if (r_stalled && lite_rst_n && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_stalled_payload))
      fail("s_axil_rvalid, s_axil_rdata or s_axil_rresp changed before s_axil_rready");
    b_stalled = s_axil_bvalid && !s_axil_bready && lite_rst_n;
    b_stalled_resp = s_axil_bresp;
    r_stalled = s_axil_rvalid && !s_axil_rready && lite_rst_n;
    r_stalled_payload = {s_axil_rresp, s_axil_rdata};
    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready != s_axil_wready && lite_rst_n)
      fail("s_axil_awready and s_axil_wready differ with both channels valid");
    if (lite_reset_low >= 4 && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid
                                || s_axil_rvalid))
      fail("AXI4-Lite ready or valid high in lite reset");
    if (core_reset_low >= 6 && ((s_axil_awvalid && s_axil_awready) || (s_axil_arvalid && s_axil_arready)))
      fail("AXI4-Lite address accepted while the core is in reset");

    if (!lite_rst_n) begin
      if (lite_busy || lite_request) begin
        lite_cancelled = 1'b1;
        lite_done = 1'b1;
      end
      lite_busy = 1'b0;
      lite_request = 1'b0;
      awvalid_next = 1'b0;
      wvalid_next = 1'b0;
      arvalid_next = 1'b0;
      bready_next = 1'b0;
      rready_next = 1'b0;
    end else begin
      if (lite_busy) begin
        if (s_axil_awvalid && readies[2]) begin
          awvalid_next = 1'b0;
          lite_aw_cycle = core_cycle;
          lite_wait_b = 0;
        end
        if (s_axil_wvalid && readies[1])
          wvalid_next = 1'b0;
        if (s_axil_arvalid && readies[0]) begin
          arvalid_next = 1'b0;
          lite_ar_cycle = core_cycle;
          lite_wait_r = 0;
        end
        // the response comes within 8 lite_clk cycles of the address
        if (!rst_n) begin
          lite_wait_b = -1;
          lite_wait_r = -1;
        end
        if (!awvalid_next && lite_do_write && !lite_got_b && !s_axil_bvalid && lite_wait_b >= 0) begin
          lite_wait_b++;
          if (lite_wait_b == 9)
            fail($sformatf("no write response 8 lite_clk cycles after the address (%h)", lite_write_address));
        end
        if (!arvalid_next && lite_do_read && !lite_got_r && !s_axil_rvalid && lite_wait_r >= 0) begin
          lite_wait_r++;
          if (lite_wait_r == 9)
            fail($sformatf("no read response 8 lite_clk cycles after the address (%h)", lite_read_address));
        end
        if (s_axil_bvalid && s_axil_bready) begin
          lite_got_b = 1'b1;
          lite_bresp = s_axil_bresp;
          lite_b_cycle = core_cycle;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          lite_got_r = 1'b1;
          lite_rresp = s_axil_rresp;
          lite_rdata = s_axil_rdata;
          lite_r_cycle = core_cycle;
        end
        if ((!lite_do_write || lite_got_b) && (!lite_do_read || lite_got_r)) begin
          lite_busy = 1'b0;
          lite_done = 1'b1;
        end
      end else if (lite_request) begin
        lite_request = 1'b0;
        lite_busy = 1'b1;
        lite_got_b = 1'b0;
        lite_got_r = 1'b0;
        lite_wait_b = -1;
        lite_wait_r = -1;
        awvalid_next = lite_do_write;
        wvalid_next = lite_do_write;
        arvalid_next = lite_do_read;
      end
      bready_next = lite_busy && lite_do_write && !lite_got_b && chance(lite_ready_percent);
      rready_next = lite_busy && lite_do_read && !lite_got_r && chance(lite_ready_percent);
    end
  end

  always @(posedge clk) if (lite_edge()) begin
    #(drive_ns);
    s_axil_awvalid = awvalid_next;
    s_axil_awaddr = lite_write_address;
    s_axil_wvalid = wvalid_next;
    s_axil_wdata = lite_write_data;
    s_axil_wstrb = lite_write_strobe;
    s_axil_arvalid = arvalid_next;
    s_axil_araddr = lite_read_address;
    s_axil_bready = bready_next;
    s_axil_rready = rready_next;
  end

  // AXI4-Lite responses must change only in the core cycle after a rising fabric edge
  logic [40:0] lite_outputs_before = '0;
  int lite_phase_checks = 0;

  always @(posedge clk) begin
    logic [40:0] outputs;
    outputs = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp, s_axil_rvalid,
               s_axil_rresp, s_axil_rdata};
    if (fabric_clk && !scan_mode && lite_rst_n && rst_n && lite_reset_high > 8 && core_reset_high > 8) begin
      lite_phase_checks++;
      if (outputs != lite_outputs_before)
        fail($sformatf("AXI4-Lite outputs changed in the middle of a fabric cycle (%h to %h)",
                       lite_outputs_before, outputs));
    end
    lite_outputs_before = outputs;
  end

  // core reset against the AXI4-Lite handshakes
  bit handshake_checks = 1'b0;
  int lite_reads_open = 0;
  int lite_writes_open = 0;
  logic rvalid_before = 1'b0;
  logic bvalid_before = 1'b0;
  logic core_reset_before = 1'b1;

  // lite edges counted from the last fall and rise of rst_n, 1 at the first edge after it
  int edges_after_fall = 0;
  int edges_after_rise = 0;

  // what one reset of the sweep did, in lite edges
  int ready_last_edge = 0;
  int response_edge = 0;
  bit take_seen = 1'b0;
  int take_fall_edge = 0;
  int take_rise_edge = 0;
  real take_ns = 0.0;

  always @(posedge clk) if (lite_edge() && handshake_checks) begin
    logic [2:0] readies;
    logic [2:0] pins;
    readies = lite_readies_seen();
    pins = {s_axil_awready, s_axil_wready, s_axil_arready};

    if (!rst_n && core_reset_before) begin
      edges_after_fall = 1;
      edges_after_rise = 0;
    end else if (edges_after_fall > 0)
      edges_after_fall++;
    if (rst_n && !core_reset_before)
      edges_after_rise = 1;
    else if (edges_after_rise > 0)
      edges_after_rise++;
    core_reset_before = rst_n;

    if (!lite_rst_n) begin
      lite_reads_open = 0;
      lite_writes_open = 0;
    end else begin
      // the readies come from registers, so the master's copy and the pins agree at the edge
      if (readies != pins && lite_reset_high > 8)
        fail($sformatf("s_axil_awready, wready, arready %b at the lite_clk edge but %b one clk edge before, %0s",
                       pins, readies, rst_n ? "rst_n high" : $sformatf("lite edge %0d after rst_n fell",
                                                                     edges_after_fall)));
      if (pins != 3'b0 && ((!rst_n && edges_after_fall >= 4) || (rst_n && edges_after_rise inside {[1:2]})))
        fail($sformatf("AXI4-Lite ready high at lite edge %0d after rst_n %0s", rst_n ? edges_after_rise
                       : edges_after_fall, rst_n ? "rose" : "fell"));

      // every address taken is answered once, and nothing else is answered
      if (s_axil_rvalid && !rvalid_before && lite_reads_open == 0)
        fail("s_axil_rvalid rose with no read address taken");
      if (s_axil_bvalid && !bvalid_before && lite_writes_open == 0)
        fail("s_axil_bvalid rose with no write address taken");
      if (s_axil_rvalid && s_axil_rready && lite_reads_open > 0)
        lite_reads_open--;
      if (s_axil_bvalid && s_axil_bready && lite_writes_open > 0)
        lite_writes_open--;
      if (s_axil_arvalid && readies[0])
        lite_reads_open++;
      if (s_axil_awvalid && s_axil_wvalid && readies[2])
        lite_writes_open++;

      if (!rst_n && pins != 3'b0)
        ready_last_edge = edges_after_fall;
      if ((s_axil_rvalid || s_axil_bvalid) && response_edge == 0 && edges_after_fall > 0)
        response_edge = edges_after_fall;
      if (!take_seen && ((s_axil_arvalid && readies[0]) || (s_axil_awvalid && s_axil_wvalid && readies[2]))) begin
        take_seen = 1'b1;
        take_ns = $realtime;
        take_fall_edge = edges_after_rise == 0 ? edges_after_fall : 0;
        take_rise_edge = edges_after_rise;
      end
    end
    rvalid_before = s_axil_rvalid;
    bvalid_before = s_axil_bvalid;
  end

  // Request changes are made a drive delay after a fabric edge, so the master
  // picks them up at the next one.
  task automatic lite_start(bit do_write, bit do_read, logic [11:0] write_address, logic [31:0] data,
                            logic [3:0] strobe, logic [11:0] read_address);
    wait_fabric(1);
    lite_do_write = do_write;
    lite_do_read = do_read;
    lite_write_address = write_address;
    lite_write_data = data;
    lite_write_strobe = strobe;
    lite_read_address = read_address;
    lite_done = 1'b0;
    lite_cancelled = 1'b0;
    lite_request = 1'b1;
  endtask

  task automatic lite_wait(output bit completed);
    int waited;
    waited = 0;
    while (!lite_done && waited < 400) begin
      wait_fabric(1);
      waited++;
    end
    completed = lite_done && !lite_cancelled;
    if (!lite_done) begin
      fail($sformatf("AXI4-Lite access to %h/%h got no response", lite_write_address, lite_read_address));
      lite_busy = 1'b0;
      lite_request = 1'b0;
      awvalid_next = 1'b0;
      wvalid_next = 1'b0;
      arvalid_next = 1'b0;
    end
  endtask

  task automatic lite_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                            logic [1:0] expected = OKAY);
    bit completed;
    lite_start(1'b1, 1'b0, address, data, strobe, 12'h0);
    lite_wait(completed);
    if (completed && lite_bresp != expected)
      fail($sformatf("write of %h to %h: bresp %0d, expected %0d", data, address, lite_bresp, expected));
  endtask

  task automatic lite_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    bit completed;
    lite_start(1'b0, 1'b1, 12'h0, 32'h0, 4'h0, address);
    lite_wait(completed);
    data = lite_rdata;
    if (completed && lite_rresp != expected)
      fail($sformatf("read of %h: rresp %0d, expected %0d", address, lite_rresp, expected));
    if (completed && expected == SLVERR && lite_rdata != 32'h0)
      fail($sformatf("read of %h with SLVERR returned %h, not 0", address, lite_rdata));
  endtask

  task automatic lite_check(logic [11:0] address, logic [31:0] expected_data, logic [31:0] mask = '1);
    logic [31:0] data;
    lite_read(address, data);
    if ((data & mask) != (expected_data & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected_data, mask));
  endtask

  longint reset_release_cycle = 0;

  // resets at their minimum length, asserted and released inside a core cycle
  task automatic pulse_reset(bit core, bit lite);
    #(period_ns * 0.35);
    if (core)
      rst_n = 1'b0;
    if (lite)
      lite_rst_n = 1'b0;
    #(period_ns * 8.0);
    if (core)
      rst_n = 1'b1;
    if (lite)
      lite_rst_n = 1'b1;
    if (core) begin
      edges_since_reset = 0;
      reads_since_reset = 0;
      reset_release_cycle = core_cycle;
    end
  endtask

  task automatic wait_intake_open();
    int waited;
    waited = 0;
    while (!edge_ready && waited < 2000) begin
      wait_core(1);
      waited++;
    end
    if (!edge_ready)
      fail("edge_ready never rose after reset");
  endtask

  // segments
  task automatic segment_start(int number);
    int first;
    int last;
    logic [255:0] header;
    first = segment_first[number];
    last = segment_last[number];
    header = line_data(first);
    current_segment = number;
    edge_percent = int'(header[7:0]);
    result_percent = int'(header[15:8]);
    arready_percent = int'(header[23:16]);
    rvalid_percent = int'(header[31:24]);
    latency_min = int'(header[47:32]);
    latency_max = int'(header[63:48]);
    segment_flags = header[71:64];
    error_read = int'(header[79:72]);
    segment_base = header[119:80];
    reset_kind = int'(header[127:120]);
    reset_after = int'(header[143:128]);
    fault_kind = int'(header[151:144]);

    if (segment_flags[FLUSH_BEFORE])
      flush_start(segment_base);

    if (flush_owed)
      flush_edges = 0;
    reads_in_segment = 0;
    reads_open_peak = 0;
    read_expect_index = next_line(first, last, KIND_READ);
    read_expect_end = last;
    result_end = last;
    result_beats = 0;
    result_index = next_line(first, last, KIND_RESULT);
    latency_armed = segment_flags[CHECK_LATENCY];
    latency_pending = segment_flags[CHECK_LATENCY];
    latency_mark = -1;
    edges_in_segment = 0;
    feed_end = last;
    feed_index = next_line(first, last, KIND_EDGE);
    if (feed_index < feed_end)
      feed_gap = int'(line_aux(feed_index));

    if (segment_flags[FLUSH_BEFORE] || flush_owed) begin
      flush_owed = 1'b0;
      flush_finish(flush_target);
    end
  endtask

  function automatic bit segment_settled();
    return feed_index >= feed_end && result_index >= result_end && read_address.size() == 0 && !m_axi_arvalid;
  endfunction

  task automatic segment_wait(int limit = 20000);
    int waited;
    waited = 0;
    while (!segment_settled() && waited < limit) begin
      wait_core(1);
      waited++;
    end
    if (!segment_settled()) begin
      fail($sformatf("segment %0d stuck: edge line %0d of %0d, result line %0d of %0d, %0d reads open",
                     current_segment, feed_index, feed_end, result_index, result_end, read_address.size()));
      if (edge_valid)
        fail($sformatf("edge %h offered since cycle %0d, edge_ready %b", edge_data, feed_offer_cycle, edge_ready));
    end
    waited = 0;
    while (segment_flags[EXACT_READS] && read_expect_index < read_expect_end && waited < 300) begin
      wait_core(1);
      waited++;
    end
    wait_core(24);
  endtask

  task automatic segment_check();
    logic [31:0] error_bits;
    logic [31:0] expected_errors;
    $display("segment %0d: %0d edges, %0d result beats, %0d reads (%0d open at most), ends at cycle %0d",
             current_segment, edges_in_segment, result_beats, reads_in_segment, reads_open_peak, core_cycle);
    if (segment_flags[EXACT_READS] && read_expect_index < read_expect_end)
      fail($sformatf("segment %0d: expected AXI read of %h never came", current_segment,
                     line_data(read_expect_index)[39:0]));
    if (!flush_owed)
      lite_check(ADDRESS_STATUS, 32'h4, 32'h7);
    expected_errors = {29'b0, segment_flags[READ_ERROR], 1'b0, segment_flags[PROTOCOL_ERROR]};
    lite_read(ADDRESS_ERROR, error_bits);
    if (error_bits[2:0] != expected_errors[2:0])
      fail($sformatf("segment %0d: ERROR reads %h, expected %h", current_segment, error_bits, expected_errors));
    if (error_bits[2:0] != 3'b0) begin
      lite_write(ADDRESS_ERROR, {29'b0, error_bits[2:0]});
      lite_check(ADDRESS_ERROR, 32'h0, 32'h7);
    end
    lite_check(ADDRESS_EDGE_COUNT, 32'(edges_since_reset));
    lite_check(ADDRESS_READ_COUNT, 32'(reads_since_reset));
  endtask

  task automatic run_segment(int number);
    logic [31:0] status;
    segment_start(number);
    if (segment_flags[FLUSH_DURING]) begin
      while (edges_in_segment < reset_after)
        wait_core(1);
      flush_start(segment_base);
      lite_read(ADDRESS_STATUS, status);
      if (!status[1])
        fail($sformatf("STATUS.FLUSH low with a flush waiting for an open destination (STATUS %h)", status));
      flush_owed = 1'b1;
    end
    segment_wait();
    segment_check();
  endtask

  // The segment's edges are offered during the flush. One edge of a new
  // destination may be taken and held at the intake, and no more.
  longint flush_edges = 0;
  longint flush_second_edge_cycle = 0;

  always @(posedge clk)
    if (flush_active && edge_valid && edge_ready) begin
      flush_edges++;
      if (flush_edges == 2)
        flush_second_edge_cycle = core_cycle;
    end

  logic [39:0] flush_target = '0;

  task automatic flush_start(logic [39:0] base);
    logic [31:0] status;
    flush_target = base;
    lite_write(ADDRESS_BASE_LOW, {base[31:7], 7'b0});
    lite_write(ADDRESS_BASE_HIGH, {24'b0, base[39:32]});
    lite_write(ADDRESS_CONTROL, 32'h1);
    $display("flush to base %h written at cycle %0d", base, lite_b_cycle);
    flush_active = 1'b1;
    flush_edges = 0;
  endtask

  task automatic flush_finish(logic [39:0] base);
    logic [31:0] status;
    longint busy_read_cycle;
    int polls;
    lite_read(ADDRESS_STATUS, status);
    if (!status[1])
      fail($sformatf("STATUS.FLUSH low right after the flush write (STATUS %h)", status));
    lite_write(ADDRESS_CONTROL, 32'h1);
    busy_read_cycle = lite_ar_cycle;
    polls = 0;
    do begin
      lite_read(ADDRESS_STATUS, status);
      if (status[1])
        busy_read_cycle = lite_ar_cycle;
      polls++;
    end while (status[1] && polls < 200);
    if (status[1])
      fail("flush never finished");
    flush_active = 1'b0;
    if (flush_edges >= 2 && flush_second_edge_cycle < busy_read_cycle)
      fail($sformatf("second edge taken in cycle %0d while STATUS.FLUSH still read 1 at cycle %0d",
                     flush_second_edge_cycle, busy_read_cycle));
    lite_check(ADDRESS_BASE_LOW, {base[31:7], 7'b0});
    lite_check(ADDRESS_BASE_HIGH, {24'b0, base[39:32]});
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    #(period_ns * 8.0 + period_ns * 0.35);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
  endtask

  // directed and random traffic
  task automatic run_all_segments();
    wait_intake_open();
    for (int number = 0; number < segment_count; number++)
      run_segment(number);
  endtask

  // peak workload
  task automatic run_workload();
    longint window;
    longint hit_rate;
    wait_intake_open();
    run_segment(0);
    first_edge_cycle = -1;
    run_segment(1);
    window = last_edge_cycle - first_edge_cycle + 1;
    hit_rate = window > 0 ? (edges_in_segment * 1000) / window : 0;
    $display("FIGURE hit_edges_per_kcycle %0d", hit_rate);
    $display("FIGURE window_start_ns %0.3f", first_edge_ns);
    $display("FIGURE window_end_ns %0.3f", last_edge_ns);
    $display("workload: %0d hit edges in %0d cycles, %0d idle cycles between result beats",
             edges_in_segment, window, result_gaps);
    if (result_gaps != 0)
      fail($sformatf("%0d idle cycles in the result stream of complete destinations", result_gaps));
    if (hit_rate < 1000)
      fail($sformatf("peak workload took %0d edges in %0d cycles, below one edge per cycle",
                     edges_in_segment, window));
  endtask

  // registers
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] status;
    logic [11:0] unmapped [5];
    bit completed;

    // STATUS during the tag initialization
    lite_read(ADDRESS_STATUS, status);
    if (!status[0])
      fail($sformatf("STATUS.INIT low right after reset (STATUS %h)", status));
    wait_intake_open();
    lite_check(ADDRESS_STATUS, 32'h4);

    // reset values
    lite_check(ADDRESS_ID, ID_VALUE);
    lite_check(ADDRESS_CONTROL, 32'h0);
    lite_check(ADDRESS_ERROR, 32'h0);
    lite_check(ADDRESS_BASE_LOW, 32'h0);
    lite_check(ADDRESS_BASE_HIGH, 32'h0);
    lite_check(ADDRESS_EDGE_COUNT, 32'h0);
    lite_check(ADDRESS_READ_COUNT, 32'h0);

    // implemented bits
    lite_write(ADDRESS_BASE_LOW, 32'hFFFFFFFF);
    lite_check(ADDRESS_BASE_LOW, 32'hFFFFFF80);
    lite_write(ADDRESS_BASE_HIGH, 32'hFFFFFFFF);
    lite_check(ADDRESS_BASE_HIGH, 32'h000000FF);
    lite_write(ADDRESS_BASE_HIGH, 32'h0, 4'b1110);
    lite_check(ADDRESS_BASE_HIGH, 32'h000000FF);
    lite_write(ADDRESS_BASE_HIGH, 32'h0, 4'b0001);
    lite_check(ADDRESS_BASE_HIGH, 32'h0);

    // byte strobes
    lite_write(ADDRESS_BASE_LOW, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] mask;
      mask = 32'hFF << (8 * lane);
      lite_write(ADDRESS_BASE_LOW, 32'hA5C3E1F7 ^ (32'h11111111 * lane), 4'(1 << lane));
      old_value = (32'hA5C3E1F7 ^ (32'h11111111 * lane)) & mask & 32'hFFFFFF80;
      lite_check(ADDRESS_BASE_LOW, old_value);
      lite_write(ADDRESS_BASE_LOW, 32'h0);
    end
    lite_write(ADDRESS_BASE_LOW, 32'h13579B80, 4'b0101);
    lite_check(ADDRESS_BASE_LOW, 32'h00570080);
    lite_write(ADDRESS_BASE_LOW, 32'hFFFFFFFF, 4'b0000);
    lite_check(ADDRESS_BASE_LOW, 32'h00570080);

    // read-only registers ignore writes
    lite_write(ADDRESS_ID, 32'h0);
    lite_write(ADDRESS_STATUS, 32'hFFFFFFFF);
    lite_write(ADDRESS_EDGE_COUNT, 32'h12345678);
    lite_write(ADDRESS_READ_COUNT, 32'h12345678);
    lite_check(ADDRESS_ID, ID_VALUE);
    lite_check(ADDRESS_STATUS, 32'h4);
    lite_check(ADDRESS_EDGE_COUNT, 32'h0);
    lite_check(ADDRESS_READ_COUNT, 32'h0);
    lite_write(ADDRESS_CONTROL, 32'h0);
    lite_check(ADDRESS_STATUS, 32'h4);
    lite_check(ADDRESS_CONTROL, 32'h0);

    // unmapped offsets
    unmapped = '{12'h020, 12'h024, 12'h410, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      lite_read(unmapped[index], data, SLVERR);
      lite_write(unmapped[index], 32'h2468AC00, 4'hF, SLVERR);
    end
    lite_check(ADDRESS_BASE_LOW, 32'h00570080);
    lite_check(ADDRESS_ID, ID_VALUE);

    // read and write in one cycle: the read goes first
    lite_start(1'b1, 1'b1, ADDRESS_BASE_LOW, 32'hCAFE0F80, 4'hF, ADDRESS_BASE_LOW);
    lite_wait(completed);
    if (completed) begin
      if (lite_rdata != 32'h00570080 || lite_rresp != OKAY)
        fail($sformatf("read beside a write returned %h/%0d, expected the old value 00570080",
                       lite_rdata, lite_rresp));
      if (lite_bresp != OKAY)
        fail("write beside a read not OKAY");
      if (lite_aw_cycle <= lite_r_cycle)
        fail("write accepted before the response of the read that came with it");
    end
    lite_check(ADDRESS_BASE_LOW, 32'hCAFE0F80);
    lite_write(ADDRESS_BASE_LOW, 32'h0);

    // FEATURE_BASE staged while traffic runs, then a flush to the second table
    lite_ready_percent = 60;
    segment_start(0);
    wait_core(150);
    lite_write(ADDRESS_BASE_LOW, {segment_base_of(1)[31:7], 7'b0});
    lite_write(ADDRESS_BASE_HIGH, {24'b0, segment_base_of(1)[39:32]});
    for (int poll = 0; poll < 6; poll++) begin
      lite_read(ADDRESS_EDGE_COUNT, data);
      if (data > 32'(edges_since_reset) || 32'(edges_since_reset) - data > 32'd64)
        fail($sformatf("EDGE_COUNT %0d while %0d edges were taken", data, edges_since_reset));
      lite_read(ADDRESS_STATUS, status);
    end
    segment_wait();
    segment_check();
    lite_ready_percent = 100;
    run_segment(1);

    // read faults, then a flush against an open destination
    for (int number = 2; number < segment_count; number++)
      run_segment(number);

    flush_in_reset_init();
  endtask

  // A flush written while the initialization after a core reset runs starts
  // a second initialization, so the intake opens one initialization later.
  task automatic flush_in_reset_init();
    logic [31:0] status;
    int polls;
    wait_core(3);
    intake_earliest = 2 * INIT_CYCLES;
    intake_latest = 2 * INTAKE_LATEST;
    pulse_reset(1'b1, 1'b0);
    lite_write(ADDRESS_BASE_LOW, 32'h00000F80);
    lite_write(ADDRESS_CONTROL, 32'h1);
    lite_read(ADDRESS_STATUS, status);
    if (status[1:0] != 2'b11)
      fail($sformatf("STATUS %h after a flush written in the reset initialization, expected INIT and FLUSH", status));
    polls = 0;
    while (!edge_ready && polls < 400) begin
      lite_read(ADDRESS_STATUS, status);
      if (!edge_ready && !status[1])
        fail($sformatf("STATUS.FLUSH low at cycle %0d with the intake still closed", lite_r_cycle));
      polls++;
    end
    wait_intake_open();
    $display("intake opened %0d cycles after the core reset with a flush in its initialization",
             intake_open_cycles);
    lite_check(ADDRESS_STATUS, 32'h4);
    lite_check(ADDRESS_BASE_LOW, 32'h00000F80);
    lite_check(ADDRESS_EDGE_COUNT, 32'h0);
    intake_earliest = INIT_CYCLES;
    intake_latest = INTAKE_LATEST;
  endtask

  function automatic logic [39:0] segment_base_of(int number);
    return line_data(segment_first[number])[119:80];
  endfunction

  // resets in every core cycle of a register access
  task automatic measure_access(bit do_write, output int cycles);
    bit completed;
    longint start;
    lite_start(do_write, !do_write, ADDRESS_BASE_LOW, 32'h0, 4'hF, ADDRESS_ID);
    start = core_cycle;
    lite_wait(completed);
    cycles = int'((do_write ? lite_b_cycle : lite_r_cycle) - start);
  endtask

  task automatic reset_during_access(bit core, bit lite, bit do_write, int offset, inout logic [31:0] base_value);
    bit completed;
    bit written_after_reset;
    logic [31:0] value;
    logic [31:0] data;
    written_after_reset = 1'b0;
    value = 32'h1000 * (offset + 1) + (do_write ? 32'h80 : 32'h0) + 32'h00A00000;
    lite_start(do_write, !do_write, ADDRESS_BASE_LOW, value, 4'hF, do_write ? ADDRESS_ID : ADDRESS_BASE_LOW);
    wait_core(offset);
    fork
      pulse_reset(core, lite);
      lite_wait(completed);
    join
    if (!lite) begin
      // an access answered after the release was accepted after the core reset
      if (do_write && completed) begin
        if (lite_bresp == OKAY && lite_b_cycle > reset_release_cycle)
          written_after_reset = 1'b1;
        else if (lite_bresp != OKAY && lite_bresp != SLVERR)
          fail($sformatf("write cut by core reset at offset %0d: bresp %0d", offset, lite_bresp));
      end
      if (!do_write && completed && !((lite_rresp == SLVERR && lite_rdata == 32'h0)
                                       || (lite_rresp == OKAY && lite_r_cycle > reset_release_cycle && lite_rdata == 32'h0)
                                       || (lite_rresp == OKAY && lite_rdata == base_value)))
        fail($sformatf("read cut by core reset at offset %0d: %h/%0d", offset, lite_rdata, lite_rresp));
    end else if (!core && completed) begin
      // a response that came before the lite reset is a normal one
      if (!do_write && (lite_rresp != OKAY || lite_rdata != base_value))
        fail($sformatf("read before lite reset returned %h/%0d, expected %h", lite_rdata, lite_rresp, base_value));
      if (do_write && lite_bresp != OKAY)
        fail($sformatf("write before lite reset: bresp %0d", lite_bresp));
    end

    // access in the first fabric cycle after the reset
    lite_read(ADDRESS_BASE_LOW, data);
    if (core) begin
      if (data != (written_after_reset ? value : 32'h0))
        fail($sformatf("FEATURE_BASE_LO %h after core reset at offset %0d, expected %h", data, offset,
                       written_after_reset ? value : 32'h0));
      base_value = data;
    end else begin
      if (do_write ? !(data == value || (!completed && data == base_value)) : data != base_value)
        fail($sformatf("FEATURE_BASE_LO %h after lite reset at offset %0d, expected %h%s", data, offset,
                       base_value, do_write ? $sformatf(" or %h", value) : ""));
      base_value = data;
    end
    value = 32'h00B00000 + 32'h80 * (offset + 1);
    lite_write(ADDRESS_BASE_LOW, value);
    lite_check(ADDRESS_BASE_LOW, value);
    lite_check(ADDRESS_ID, ID_VALUE);
    base_value = value;
  endtask

  task automatic reset_sweep(bit core, bit lite);
    int write_cycles;
    int read_cycles;
    logic [31:0] base_value;
    lite_write(ADDRESS_BASE_LOW, 32'h0);
    base_value = 32'h0;
    measure_access(1'b1, write_cycles);
    measure_access(1'b0, read_cycles);
    $display("register access: write %0d, read %0d core cycles", write_cycles, read_cycles);
    for (int offset = 0; offset <= write_cycles + 2; offset++)
      reset_during_access(core, lite, 1'b1, offset, base_value);
    for (int offset = 0; offset <= read_cycles + 2; offset++)
      reset_during_access(core, lite, 1'b0, offset, base_value);
  endtask

  // The request is placed while the reset is still low, so the master offers
  // it from the first lite edge after the release.
  task automatic access_at_release(bit core, bit lite, int delay);
    bit completed;
    wait_core(delay);
    #(period_ns * 0.35 - drive_ns);
    if (core)
      rst_n = 1'b0;
    if (lite)
      lite_rst_n = 1'b0;
    #(period_ns * 8.0);
    lite_do_write = 1'b0;
    lite_do_read = 1'b1;
    lite_read_address = ADDRESS_ID;
    lite_done = 1'b0;
    lite_cancelled = 1'b0;
    lite_request = 1'b1;
    if (core) begin
      rst_n = 1'b1;
      edges_since_reset = 0;
      reads_since_reset = 0;
      reset_release_cycle = core_cycle;
    end
    if (lite)
      lite_rst_n = 1'b1;
    lite_wait(completed);
    if (!completed || lite_rresp != OKAY || lite_rdata != ID_VALUE)
      fail($sformatf("read of ID offered at the release of a reset: %h/%0d", lite_rdata, lite_rresp));
  endtask

  // reset in mid-traffic
  task automatic run_reset_test(bit core, bit lite);
    logic [31:0] data;
    bit completed;
    wait_intake_open();

    segment_start(0);
    while (edges_in_segment < reset_after)
      wait_core(1);
    if (lite) begin
      lite_start(1'b0, 1'b1, 12'h0, 32'h0, 4'h0, ADDRESS_EDGE_COUNT);
      wait_core(3);
    end else if (core) begin
      lite_start(1'b1, 1'b0, ADDRESS_BASE_LOW, 32'h00C00080, 4'hF, 12'h0);
      wait_core(3);
    end
    fork
      pulse_reset(core, lite);
      if (core || lite)
        lite_wait(completed);
    join
    if (core) begin
      // the partners were reset with the core, and the rest of the segment is void
      $display("core reset after %0d edges and %0d result beats of segment 0", edges_in_segment, result_beats);
      segment_start(1);
      lite_read(ADDRESS_ID, data);
      if (data != ID_VALUE)
        fail($sformatf("ID %h in the first access after core reset", data));
      segment_wait();
      if (intake_open_cycles > 0)
        $display("intake opened %0d cycles after rst_n rose", intake_open_cycles);
      segment_check();
    end else begin
      lite_check(ADDRESS_ID, ID_VALUE);
      segment_wait();
      segment_check();
      run_segment(1);
    end

    reset_sweep(core, lite);
    for (int delay = 1; delay <= 4; delay++)
      access_at_release(core, lite, delay);
    if (core)
      wait_intake_open();
    lite_check(ADDRESS_STATUS, 32'h4, 32'h7);
  endtask

  // core reset sweep over an AXI4-Lite handshake
  localparam int HANDSHAKE_LEAD = 3;
  localparam int HANDSHAKE_LIMIT = 40;
  localparam int EDGE_READY = 0;
  localparam int EDGE_ERROR = 1;
  localparam int EDGE_RELEASE = 2;

  real handshake_ns [2];
  int handshake_points = 0;

  // earliest and latest lite edge of each measure, for reads and writes
  int edge_range [3][2][2];

  function automatic void widen(int measure, bit do_write, int edge_number);
    if (edge_range[measure][do_write][0] == 0 || edge_number < edge_range[measure][do_write][0])
      edge_range[measure][do_write][0] = edge_number;
    if (edge_number > edge_range[measure][do_write][1])
      edge_range[measure][do_write][1] = edge_number;
  endfunction

  // One register access with a core reset alone of minimum length, whose fall comes lead_ns
  // before the lite edge at which the master takes the address (after it if negative). Without
  // the reset the access measures that edge from a lite edge, for the sweep that follows.
  task automatic handshake_access(bit do_write, bit reset, real lead_ns);
    string access;
    string fall;
    string taken;
    string outcome;
    real reference_ns;
    real fall_ns;
    logic [1:0] response;
    logic [31:0] value;
    logic [31:0] data;
    int waited;

    access = do_write ? "write" : "read";
    fall = $sformatf("rst_n falling %0.3f ns %0s the address edge", lead_ns < 0.0 ? -lead_ns : lead_ns,
                     lead_ns < 0.0 ? "after" : "before");
    handshake_points++;
    value = 32'h00C00000 + 32'h80 * handshake_points;
    ready_last_edge = 0;
    response_edge = 0;
    take_seen = 1'b0;
    take_fall_edge = 0;
    take_rise_edge = 0;
    edges_after_fall = 0;
    edges_after_rise = 0;

    // the access and the reset, both timed from one lite edge
    wait_fabric(1);
    reference_ns = $realtime;
    fall_ns = handshake_ns[do_write] - lead_ns;
    if (reset && fall_ns < 0.0)
      fail($sformatf("%s, %s: the fall lies before the access starts", access, fall));
    fork
      begin
        wait_fabric(HANDSHAKE_LEAD);
        lite_start(do_write, !do_write, ADDRESS_BASE_LOW, value, 4'hF, ADDRESS_ID);
      end
      if (reset) begin
        #(fall_ns);
        rst_n = 1'b0;
        #(period_ns * 8.0);
        rst_n = 1'b1;
        edges_since_reset = 0;
        reads_since_reset = 0;
        reset_release_cycle = core_cycle;
      end
    join
    waited = 0;
    while (!lite_done && waited < HANDSHAKE_LIMIT) begin
      wait_fabric(1);
      waited++;
    end

    if (!reset) begin
      handshake_ns[do_write] = take_ns - reference_ns;
      $display("%s address taken %0.3f ns after the reference edge", access, handshake_ns[do_write]);
    end
    if (!take_seen)
      taken = "address not taken";
    else if (take_rise_edge > 0)
      taken = $sformatf("address taken at lite edge %0d after rst_n rose", take_rise_edge);
    else if (take_fall_edge > 0)
      taken = $sformatf("address taken by the master at lite edge %0d after rst_n fell", take_fall_edge);
    else
      taken = reset ? "address taken before rst_n fell" : "address taken";

    // answer
    response = do_write ? lite_bresp : lite_rresp;
    if (!lite_done) begin
      fail($sformatf("%s, %s: %s, no response %0d lite_clk cycles after %0s", access, fall, taken,
                     HANDSHAKE_LIMIT, reset ? "rst_n rose" : "the request"));
      lite_busy = 1'b0;
      lite_request = 1'b0;
      awvalid_next = 1'b0;
      wvalid_next = 1'b0;
      arvalid_next = 1'b0;
      lite_reads_open = 0;
      lite_writes_open = 0;
      outcome = "no response";
    end else begin
      outcome = response == OKAY ? "OKAY" : response == SLVERR ? "SLVERR" : $sformatf("response %0d", response);
      if (lite_reads_open != 0 || lite_writes_open != 0)
        fail($sformatf("%s, %s: %0d read and %0d write addresses taken and not answered", access, fall,
                       lite_reads_open, lite_writes_open));
      if (response != OKAY && response != SLVERR)
        fail($sformatf("%s, %s: %s", access, fall, outcome));
      if (!do_write && !((response == SLVERR && lite_rdata == 32'h0) || (response == OKAY && lite_rdata == ID_VALUE)))
        fail($sformatf("read of ID, %s: %h with %s", fall, lite_rdata, outcome));
      if (response != OKAY && (!reset || take_rise_edge > 0))
        fail($sformatf("%s, %s: %s, answered %s", access, fall, taken, outcome));
      if (do_write) begin
        lite_read(ADDRESS_BASE_LOW, data);
        if (data != ((!reset || take_rise_edge > 0) && response == OKAY ? value : 32'h0))
          fail($sformatf("write, %s: %s, answered %s, FEATURE_BASE_LO then reads %h", fall, taken, outcome, data));
      end
    end

    if (reset) begin
      $display("%s, %s: %s, %s, %s %s", access, fall, taken,
               ready_last_edge > 0 ? $sformatf("readies last high at lite edge %0d", ready_last_edge)
               : "no ready while rst_n was low", outcome,
               !lite_done ? "" : response_edge > 0
               ? $sformatf("first high at lite edge %0d after rst_n fell", response_edge) : "before rst_n fell");
      if (ready_last_edge > 0)
        widen(EDGE_READY, do_write, ready_last_edge);
      if (outcome == "SLVERR")
        widen(EDGE_ERROR, do_write, response_edge);
      if (take_rise_edge > 0)
        widen(EDGE_RELEASE, do_write, take_rise_edge);
    end

    // the next accesses complete normally
    lite_check(ADDRESS_ID, ID_VALUE);
    value = 32'h00D00000 + 32'h80 * handshake_points;
    lite_write(ADDRESS_BASE_LOW, value);
    lite_check(ADDRESS_BASE_LOW, value);
  endtask

  // The fall is swept over the core cycle before the address edge and the cycles around it. A fall
  // more than three lite_clk cycles before the edge reaches the slave before it raises its ready,
  // and the access waits for the release. In the RTL simulation lite_clk rises a delta cycle after
  // clk, so the slave sees a core register's update at the same edge, and an acknowledge cleared by
  // the reset at a lite edge already reads 0 there.
  task automatic handshake_sweep(bit do_write);
    real fraction;
    handshake_access(do_write, 1'b0, 0.0);
    for (int cycle = -4; cycle <= 7; cycle++) begin
      if (cycle == 0) begin
        for (int step = 0; step < 10; step++) begin
          fraction = 0.05 + 0.1 * step;
          handshake_access(do_write, 1'b1, (1.0 - fraction) * period_ns);
        end
        handshake_access(do_write, 1'b1, 0.3);
      end else begin
        for (int step = 1; step <= 3; step++) begin
          fraction = 0.25 * step;
          handshake_access(do_write, 1'b1, (cycle + 1.0 - fraction) * period_ns);
        end
      end
    end
  endtask

  task automatic run_reset_handshake();
    wait_intake_open();
    lite_ready_registered = 1'b1;
    handshake_checks = 1'b1;
    handshake_sweep(1'b0);
    handshake_sweep(1'b1);
    for (int do_write = 0; do_write < 2; do_write++)
      $display("%0s: readies last high at lite edge %0d to %0d after rst_n fell, SLVERR at edge %0d to %0d, first address taken at edge %0d to %0d after rst_n rose",
               do_write ? "write" : "read", edge_range[EDGE_READY][do_write][0], edge_range[EDGE_READY][do_write][1],
               edge_range[EDGE_ERROR][do_write][0], edge_range[EDGE_ERROR][do_write][1],
               edge_range[EDGE_RELEASE][do_write][0], edge_range[EDGE_RELEASE][do_write][1]);
    wait_intake_open();
    lite_check(ADDRESS_STATUS, 32'h4, 32'h7);
  endtask

  // Edges in test mode with scan_en low, as in a capture cycle. The SRAMs are
  // off, so tags and features read as noise, and only the handshakes of the
  // ports and the SRAM enables are checked until a core reset clears the tile.
  task automatic test_mode_traffic();
    segment_start(0);
    wait_core(400);
    $display("test mode: %0d edges, %0d reads, %0d result beats before the core reset", edges_in_segment,
             reads_in_segment, result_beats);
    if (edges_in_segment == 0 || reads_in_segment == 0)
      fail("no edge or no read in test mode, so the SRAM enables of lookups and fills went unchecked");
    pulse_reset(1'b1, 1'b0);
    wait_intake_open();
    lite_check(ADDRESS_STATUS, 32'h4);
    lite_check(ADDRESS_ERROR, 32'h0);
    lite_check(ADDRESS_EDGE_COUNT, 32'h0);
    lite_check(ADDRESS_READ_COUNT, 32'h0);
  endtask

  // Test mode with scan_en low. The registers answer at the rate of clk and
  // the resets bypass their synchronizers.
  task automatic run_test_mode();
    logic [31:0] status;
    logic [31:0] pattern;
    logic [31:0] data;

    lite_read(ADDRESS_STATUS, status);
    if (status[1:0] != 2'b01)
      fail($sformatf("STATUS %h during the initialization in test mode", status));
    wait_intake_open();

    // every writable bit at 0 and at 1, each written value read back between other registers
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      pattern = 32'h1 << bit_index;
      lite_write(ADDRESS_BASE_LOW, pattern);
      lite_write(ADDRESS_BASE_HIGH, ~pattern);
      lite_check(ADDRESS_ID, ID_VALUE);
      lite_check(ADDRESS_BASE_LOW, pattern & 32'hFFFFFF80);
      lite_check(ADDRESS_BASE_HIGH, ~pattern & 32'hFF);
      lite_write(ADDRESS_BASE_LOW, ~pattern);
      lite_write(ADDRESS_BASE_HIGH, pattern);
      lite_check(ADDRESS_BASE_HIGH, pattern & 32'hFF);
      lite_check(ADDRESS_BASE_LOW, ~pattern & 32'hFFFFFF80);
      lite_check(ADDRESS_STATUS, 32'h4);
    end

    // slow responses, unmapped offsets and the ERROR register
    lite_ready_percent = 30;
    for (int index = 0; index < 16; index++) begin
      lite_write(ADDRESS_BASE_LOW, 32'h5A5A5A00 ^ (32'h01010180 * index));
      lite_read(12'h020 + 12'(4 * index), data, SLVERR);
      lite_check(ADDRESS_BASE_LOW, (32'h5A5A5A00 ^ (32'h01010180 * index)) & 32'hFFFFFF80);
      lite_write(ADDRESS_ERROR, 32'h7);
      lite_check(ADDRESS_ERROR, 32'h0);
      lite_write(12'hFFC - 12'(4 * index), 32'hFFFFFFFF, 4'hF, SLVERR);
    end
    lite_ready_percent = 100;

    test_mode_traffic();
    reset_sweep(1'b0, 1'b1);
    reset_sweep(1'b1, 1'b0);
    wait_intake_open();
    lite_check(ADDRESS_STATUS, 32'h4);
    lite_check(ADDRESS_EDGE_COUNT, 32'h0);
    lite_check(ADDRESS_READ_COUNT, 32'h0);
  endtask

  // Flush division behind a replay burst. D1 is 24 edges of one source that
  // misses, so its fill and 24 replays take the slots once the read returns.
  // D2, 13 edges of resident sources, opens before or during the burst, and the
  // flush is written a few cycles after D2's first edge. D3 is offered after
  // the write response. The residents refilled by D3 from the new table are the
  // old table of the next step.
  localparam int DIVISION_LATENCY = 49;
  localparam int DIVISION_RESIDENTS = 8;
  localparam int DIVISION_LEAD = 2;
  localparam int DIVISION_LATE_GAP = 48;
  localparam logic [25:0] DIVISION_MISS = {18'h0D0, 8'h30};
  localparam int DIVISION_GAPS [24] = '{30, 40, 46, 48, 50, 51, 52, 53, 54, 55, 56, 58, 60, 62, 64, 66, 68, 69, 70,
                                         71, 72, 74, 80, 90};

  bit division_watch = 1'b0;
  bit division_read_reported = 1'b0;
  int division_step = 0;
  int division_gap = 0;
  logic [39:0] division_old_base = '0;
  logic [39:0] division_new_base = '0;
  logic [25:0] division_destination [3];
  logic [63:0] division_edges [3][32];
  int division_edge_count [3];
  logic [3071:0] division_old [3];
  logic [3071:0] division_new [3];
  logic [3071:0] division_seen [3];
  int division_beats [3];
  longint division_first_edge [3];
  longint division_last_beat [3];
  longint division_new_read = -1;
  longint division_miss_read = -1;
  longint division_miss_beat = -1;

  function automatic logic [25:0] division_resident(int index);
    return {18'h0D1 + 18'(index), 8'h31 + 8'(index)};
  endfunction

  function automatic logic [39:0] division_base(int step);
    return step == 0 ? 40'h0 : {8'(step), 32'(step) * 32'h00013180};
  endfunction

  function automatic logic [39:0] record_address(logic [39:0] base, logic [25:0] source);
    return base + {7'b0, source, 7'b0};
  endfunction

  function automatic string division_label();
    return $sformatf("flush division step %0d (gap %0d)", division_step, division_gap);
  endfunction

  // result of destination index with every feature read from the table at base
  function automatic logic [3071:0] division_table(int index, logic [39:0] base);
    logic [3071:0] result;
    logic [255:0] beat;
    logic [63:0] word;
    logic signed [15:0] product;
    int feature;
    result = '0;
    for (int position = 0; position < division_edge_count[index]; position++) begin
      word = division_edges[index][position];
      for (int part = 0; part < 4; part++) begin
        beat = memory_beat(record_address(base, word[51:26]) + 40'(32 * part));
        for (int lane = 0; lane < 32; lane++) begin
          feature = 32 * part + lane;
          product = $signed(beat[8 * lane +: 8]) * $signed(word[59:52]);
          result[24 * feature +: 24] = result[24 * feature +: 24] + {{8{product[15]}}, product};
        end
      end
    end
    return result;
  endfunction

  // segment written into the vector store in place of a case file
  int built_lines = 0;

  task automatic built_line(int kind, logic [31:0] aux, logic [255:0] data);
    vectors[built_lines] = {data, aux, 8'(kind)};
    built_lines++;
  endtask

  task automatic built_segment_start(logic [7:0] flags, int latency);
    logic [255:0] header;
    // every handshake at 100 percent
    header = '0;
    header[31:0] = {4{8'd100}};
    header[47:32] = 16'(latency);
    header[63:48] = 16'(latency);
    header[71:64] = flags;
    built_lines = 0;
    built_line(KIND_SEGMENT, 0, header);
  endtask

  task automatic built_segment_end();
    built_line(KIND_END, 0, '0);
    vector_count = built_lines - 1;
    segment_count = 1;
    segment_first[0] = 0;
    segment_last[0] = vector_count;
  endtask

  task automatic division_add(int index, logic [25:0] number, int count, bit miss, int first_gap,
                              bit new_table);
    logic [25:0] source;
    logic [63:0] word;
    logic [3071:0] expected;
    division_destination[index] = number;
    division_edge_count[index] = count;
    for (int position = 0; position < count; position++) begin
      source = miss ? DIVISION_MISS : division_resident(position % DIVISION_RESIDENTS);
      word = {position == count - 1, 3'd3, 8'(mix32(32'(number) * 32'd64 + 32'(position))), source, number};
      division_edges[index][position] = word;
      built_line(KIND_EDGE, position == 0 ? 32'(first_gap) : 32'h0, 256'(word));
    end
    division_old[index] = division_table(index, division_old_base);
    division_new[index] = division_table(index, division_new_base);
    expected = new_table ? division_new[index] : division_old[index];
    for (int beat = 0; beat < 12; beat++)
      built_line(KIND_RESULT, 32'(number), expected[256 * beat +: 256]);
  endtask

  function automatic bit division_new_address(logic [39:0] address);
    if (address == record_address(division_new_base, DIVISION_MISS))
      return 1'b1;
    for (int index = 0; index < DIVISION_RESIDENTS; index++)
      if (address == record_address(division_new_base, division_resident(index)))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string division_table_name(int index);
    if (division_beats[index] < 12)
      return "none";
    if (division_seen[index] == division_old[index])
      return "old";
    if (division_seen[index] == division_new[index])
      return "new";
    return "neither";
  endfunction

  // D1 and D2 are before the division and use the old table, D3 the new one
  task automatic division_judge(int index);
    bit new_expected;
    new_expected = index == 2;
    if (division_seen[index] == (new_expected ? division_new[index] : division_old[index]))
      return;
    if (division_seen[index] == (new_expected ? division_old[index] : division_new[index]))
      fail($sformatf("%s: D%0d (%h) has the result of the %s table, expected the %s table", division_label(),
                     index + 1, division_destination[index], new_expected ? "old" : "new",
                     new_expected ? "new" : "old"));
    else
      fail($sformatf("%s: D%0d (%h) has a result of neither table", division_label(), index + 1,
                     division_destination[index]));
  endtask

  always @(posedge clk) if (division_watch && rst_n) begin
    if (edge_valid && edge_ready)
      for (int index = 0; index < 3; index++)
        if (edge_data[25:0] == division_destination[index] && division_first_edge[index] < 0)
          division_first_edge[index] = core_cycle;

    // D1's read and its first beat, for the log
    if (m_axi_arvalid && m_axi_arready && m_axi_araddr == record_address(division_old_base, DIVISION_MISS))
      division_miss_read = core_cycle;
    if (m_axi_rvalid && m_axi_rready && division_miss_read >= 0 && division_miss_beat < 0)
      division_miss_beat = core_cycle;

    // D2's sources are resident, so they are read again only for D3
    if (m_axi_arvalid && m_axi_arready) begin
      for (int index = 0; index < DIVISION_RESIDENTS; index++)
        if (division_last_beat[1] < 0 && !division_read_reported
            && (m_axi_araddr == record_address(division_new_base, division_resident(index))
                || m_axi_araddr == record_address(division_old_base, division_resident(index)))) begin
          division_read_reported = 1'b1;
          fail($sformatf("%s: read of D2's source %h at the %s base in cycle %0d, before D2's last result beat",
                         division_label(), division_resident(index),
                         m_axi_araddr == record_address(division_new_base, division_resident(index)) ? "new" : "old",
                         core_cycle - division_first_edge[0]));
        end
      if (division_new_read < 0 && division_new_address(m_axi_araddr)) begin
        division_new_read = core_cycle;
        for (int index = 0; index < 2; index++)
          if (division_last_beat[index] < 0)
            fail($sformatf("%s: first read at the new base in cycle %0d, before D%0d's last result beat",
                           division_label(), core_cycle - division_first_edge[0], index + 1));
      end
    end

    if (res_valid && res_ready)
      for (int index = 0; index < 3; index++)
        if (res_dest == division_destination[index] && division_beats[index] < 12) begin
          division_seen[index][256 * division_beats[index] +: 256] = res_data;
          division_beats[index]++;
          if (division_beats[index] == 12) begin
            division_last_beat[index] = core_cycle;
            division_judge(index);
          end
        end
  end

  task automatic run_division_step(int gap);
    logic [31:0] status;
    longint origin;
    longint write_address;
    longint write_response;
    longint init_seen;
    int polls;

    division_gap = gap;
    division_old_base = division_base(division_step);
    division_new_base = division_base(division_step + 1);
    lite_write(ADDRESS_BASE_LOW, {division_new_base[31:7], 7'b0});
    lite_write(ADDRESS_BASE_HIGH, {24'b0, division_new_base[39:32]});

    built_segment_start(8'(1 << EXACT_READS), DIVISION_LATENCY);
    division_add(0, 26'h2D100 + 26'(division_step), 24, 1'b1, 0, 1'b0);
    division_add(1, 26'h2D200 + 26'(division_step), 13, 1'b0, gap, 1'b0);
    division_add(2, 26'h2D300 + 26'(division_step), DIVISION_RESIDENTS, 1'b0, DIVISION_LATE_GAP, 1'b1);
    built_line(KIND_READ, 0, 256'(record_address(division_old_base, DIVISION_MISS)));
    for (int index = 0; index < DIVISION_RESIDENTS; index++)
      built_line(KIND_READ, 0, 256'(record_address(division_new_base, division_resident(index))));
    built_segment_end();

    for (int index = 0; index < 3; index++) begin
      division_beats[index] = 0;
      division_first_edge[index] = -1;
      division_last_beat[index] = -1;
    end
    division_new_read = -1;
    division_miss_read = -1;
    division_miss_beat = -1;
    division_read_reported = 1'b0;
    division_watch = 1'b1;

    // The master takes about seven cycles from a request to its address, so the
    // request goes in two cycles before D2's first edge is offered, and the
    // address is accepted four or five cycles after that edge.
    wait_fabric(1);
    segment_start(0);
    while (edges_in_segment < division_edge_count[0])
      wait_core(1);
    wait_core(gap - DIVISION_LEAD);
    lite_write(ADDRESS_CONTROL, 32'h1);
    write_address = lite_aw_cycle;
    write_response = lite_b_cycle;
    origin = division_first_edge[0];
    if (division_first_edge[1] < 0 || division_first_edge[1] >= write_address)
      fail($sformatf("%s: D2's first edge (cycle %0d) not accepted before the write address (cycle %0d)",
                     division_label(), division_first_edge[1] - origin, write_address - origin));

    // A read is performed before its response, so a read that returns INIT at 1
    // must be answered after the last beats of D1 and D2.
    init_seen = -1;
    polls = 0;
    do begin
      lite_read(ADDRESS_STATUS, status);
      if (polls == 0 && !status[1])
        fail($sformatf("%s: STATUS.FLUSH low in the first read after the write response", division_label()));
      if (status[0] && init_seen < 0) begin
        init_seen = lite_r_cycle;
        for (int index = 0; index < 2; index++)
          if (division_last_beat[index] < 0 || division_last_beat[index] >= lite_r_cycle)
            fail($sformatf("%s: STATUS.INIT read 1 (response in cycle %0d) before D%0d's last result beat",
                           division_label(), lite_r_cycle - origin, index + 1));
      end
      polls++;
    end while (status[1] && polls < 200);
    if (status[1])
      fail($sformatf("%s: flush never finished", division_label()));
    if (init_seen < 0)
      fail($sformatf("%s: STATUS.INIT never read 1 during the flush", division_label()));

    segment_wait();
    if (division_first_edge[2] >= 0 && division_first_edge[2] <= write_response)
      fail($sformatf("%s: D3's first edge (cycle %0d) accepted before the write response (cycle %0d)",
                     division_label(), division_first_edge[2] - origin, write_response - origin));
    $display("%s: read of D1's source %0d, first beat %0d, D2's first edge %0d, write address %0d, response %0d",
             division_label(), division_miss_read - origin, division_miss_beat - origin,
             division_first_edge[1] - origin, write_address - origin, write_response - origin);
    $display("%s: last beats D1 %0d, D2 %0d, INIT read at 1 by %0d, first read at the new base %0d, D3's first edge %0d, tables %s %s %s",
             division_label(), division_last_beat[0] - origin, division_last_beat[1] - origin,
             init_seen - origin, division_new_read - origin, division_first_edge[2] - origin,
             division_table_name(0), division_table_name(1), division_table_name(2));
    division_watch = 1'b0;
    segment_check();
    division_step++;
  endtask

  task automatic run_flush_division();
    wait_intake_open();

    // residents filled from the table at base 0
    built_segment_start(8'(1 << EXACT_READS), DIVISION_LATENCY);
    division_add(0, 26'h2D000, DIVISION_RESIDENTS, 1'b0, 0, 1'b0);
    for (int index = 0; index < DIVISION_RESIDENTS; index++)
      built_line(KIND_READ, 0, 256'(record_address(40'h0, division_resident(index))));
    built_segment_end();
    segment_start(0);
    segment_wait();
    segment_check();

    if ($value$plusargs("division_gap=%d", division_gap))
      run_division_step(division_gap);
    else
      foreach (DIVISION_GAPS[index])
        run_division_step(DIVISION_GAPS[index]);
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (core_cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_bench();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;
    case (test_name)
      "random": case_name = $sformatf("random_%0d", seed);
      "test_mode": case_name = "test_mode";
      "flush_division": case_name = "";
      "reset_handshake": case_name = "reset_core";
      default: case_name = test_name;
    endcase
    scan_mode = test_name == "test_mode";
    if (case_name.len() > 0)
      load_case();
    $display("test %s, case %s, %0d segments, period %0.3f ns", test_name,
             case_name.len() > 0 ? case_name : "built in", segment_count, period_ns);

    power_on();
    case (test_name)
      "protocol", "random", "deep": run_all_segments();
      "test_mode": run_test_mode();
      "workload": run_workload();
      "registers": run_registers();
      "reset_core": begin
        run_reset_test(1'b1, 1'b0);
        run_reset_handshake();
      end
      "reset_lite": run_reset_test(1'b0, 1'b1);
      "reset_both": run_reset_test(1'b1, 1'b1);
      "flush_division": run_flush_division();
      "reset_handshake": run_reset_handshake();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("pass-through words checked: %0d, lite phase checks: %0d", pt_words, lite_phase_checks);
    if (pt_words == 0)
      fail("no pass-through word was checked");
    finish_bench();
  end

endmodule
