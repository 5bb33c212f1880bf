module nae_registers #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_wstrb,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,

  input  logic        status_init,
  input  logic        status_flush,
  input  logic        status_idle,
  input  logic        error_protocol,
  input  logic        error_mismatch,
  input  logic        error_read,
  input  logic        edge_accepted,
  input  logic        read_issued,

  output logic [39:7] feature_base,
  output logic        flush_request
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] ERROR_WORD = 10'h003;
  localparam logic [9:0] BASE_LOW_WORD = 10'h004;
  localparam logic [9:0] BASE_HIGH_WORD = 10'h005;
  localparam logic [9:0] EDGE_COUNT_WORD = 10'h006;
  localparam logic [9:0] READ_COUNT_WORD = 10'h007;

  logic        access;
  logic        write;
  logic [9:0]  word;
  logic        mapped;
  logic [2:0]  error_bits;
  logic [2:0]  error_events;
  logic [2:0]  error_clear;
  logic [31:7] base_low;
  logic [7:0]  base_high;
  logic [31:0] edge_count;
  logic [31:0] read_count;
  logic [31:0] read_value;

  // the request is held by the lite side until the acknowledge is seen
  assign access = request & !acknowledge;
  assign write = access & request_write;
  assign word = request_address[11:2];
  assign mapped = (word <= READ_COUNT_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      response_error <= 1'b0;
      response_data <= 32'd0;
    end else if (access) begin
      acknowledge <= 1'b1;
      response_error <= !mapped;
      response_data <= request_write ? 32'd0 : read_value;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

  // read multiplexer
  always_comb begin
    case (word)
      ID_WORD:         read_value = {8'h4E, 8'h41, 8'h45, 8'(LANES)};
      STATUS_WORD:     read_value = {29'd0, status_idle, status_flush, status_init};
      ERROR_WORD:      read_value = {29'd0, error_bits};
      BASE_LOW_WORD:   read_value = {base_low, 7'd0};
      BASE_HIGH_WORD:  read_value = {24'd0, base_high};
      EDGE_COUNT_WORD: read_value = edge_count;
      READ_COUNT_WORD: read_value = read_count;
      default:         read_value = 32'd0;
    endcase
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= write & (word == CONTROL_WORD) & request_wstrb[0] & request_wdata[0];
    end
  end

  // error flags, a set event wins over a clear
  assign error_events = {error_read, error_mismatch, error_protocol};
  assign error_clear = (write && word == ERROR_WORD && request_wstrb[0]) ? request_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= 3'd0;
    end else begin
      error_bits <= error_events | (error_bits & ~error_clear);
    end
  end

  // feature base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_low <= '0;
      base_high <= 8'd0;
    end else if (write) begin
      if (word == BASE_LOW_WORD) begin
        if (request_wstrb[0]) begin
          base_low[7] <= request_wdata[7];
        end
        if (request_wstrb[1]) begin
          base_low[15:8] <= request_wdata[15:8];
        end
        if (request_wstrb[2]) begin
          base_low[23:16] <= request_wdata[23:16];
        end
        if (request_wstrb[3]) begin
          base_low[31:24] <= request_wdata[31:24];
        end
      end
      if (word == BASE_HIGH_WORD && request_wstrb[0]) begin
        base_high <= request_wdata[7:0];
      end
    end
  end

  assign feature_base = {base_high, base_low};

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_count <= 32'd0;
      read_count <= 32'd0;
    end else begin
      if (edge_accepted) begin
        edge_count <= edge_count + 32'd1;
      end
      if (read_issued) begin
        read_count <= read_count + 32'd1;
      end
    end
  end

endmodule
