module nae_lite_slave (
  input  logic        lite_clk,
  input  logic        lite_reset_n,
  input  logic        core_ready,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDRESS,
    WRITE_ADDRESS,
    WAIT_ACKNOWLEDGE,
    READ_RESPONSE,
    WRITE_RESPONSE
  } state_t;

  state_t      state;
  logic        arready;
  logic        awready;
  logic        rvalid;
  logic        bvalid;
  logic        read_error;
  logic        write_error;
  logic        read_taken;
  logic        write_taken;

  // core_ready is the core reset seen in step with lite_clk, in assertion and release alike, so
  // every register here and the master read it at the same edge: a ready that a register raised
  // stays high for its whole cycle, and an address taken as the core reset arrives is answered
  // with SLVERR. The lite reset, which also resets the master, still masks the outputs at once.
  assign s_axil_arready = arready & lite_reset_n;
  assign s_axil_awready = awready & lite_reset_n;
  assign s_axil_wready = awready & lite_reset_n;
  assign s_axil_rvalid = rvalid & lite_reset_n;
  assign s_axil_bvalid = bvalid & lite_reset_n;

  // OKAY and SLVERR differ in bit 1 only, so bit 0 of both responses is a constant
  assign s_axil_rresp = {read_error, 1'b0};
  assign s_axil_bresp = {write_error, 1'b0};

  assign read_taken = s_axil_arvalid & s_axil_arready;
  assign write_taken = s_axil_awvalid & s_axil_wvalid & s_axil_awready;

  always_ff @(posedge lite_clk) begin
    if (!lite_reset_n) begin
      state <= IDLE;
      arready <= 1'b0;
      awready <= 1'b0;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
      request <= 1'b0;
      read_error <= 1'b0;
      write_error <= 1'b0;
      s_axil_rdata <= 32'd0;
    end else begin
      case (state)
        // a new request waits for the previous acknowledge to fall
        IDLE: begin
          if (core_ready && !acknowledge) begin
            if (s_axil_arvalid) begin
              arready <= 1'b1;
              state <= READ_ADDRESS;
            end else if (s_axil_awvalid && s_axil_wvalid) begin
              awready <= 1'b1;
              state <= WRITE_ADDRESS;
            end
          end
        end

        READ_ADDRESS: begin
          arready <= 1'b0;
          if (read_taken) begin
            request <= core_ready;
            state <= WAIT_ACKNOWLEDGE;
          end else begin
            state <= IDLE;
          end
        end

        WRITE_ADDRESS: begin
          awready <= 1'b0;
          if (write_taken) begin
            request <= core_ready;
            state <= WAIT_ACKNOWLEDGE;
          end else begin
            state <= IDLE;
          end
        end

        // a core reset ends the access with SLVERR and read data 0
        WAIT_ACKNOWLEDGE: begin
          // (request is low here only when the core reset was seen as the address was taken)
          if (acknowledge || !core_ready || !request) begin
            request <= 1'b0;
            if (request_write) begin
              bvalid <= 1'b1;
              write_error <= response_error || !core_ready || !request;
              state <= WRITE_RESPONSE;
            end else begin
              rvalid <= 1'b1;
              read_error <= response_error || !core_ready || !request;
              s_axil_rdata <= (core_ready && request) ? response_data : 32'd0;
              state <= READ_RESPONSE;
            end
          end
        end

        READ_RESPONSE: begin
          if (s_axil_rready) begin
            rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // access held for the core while the request is high
  always_ff @(posedge lite_clk) begin
    if (read_taken) begin
      request_write <= 1'b0;
      request_address <= s_axil_araddr;
      request_wstrb <= 4'd0;
    end else if (write_taken) begin
      request_write <= 1'b1;
      request_address <= s_axil_awaddr;
      request_wdata <= s_axil_wdata;
      request_wstrb <= s_axil_wstrb;
    end
  end

endmodule
