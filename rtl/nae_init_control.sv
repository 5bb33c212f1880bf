module nae_init_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:7] feature_base,
  input  logic        flush_request,
  input  logic        rows_idle,
  input  logic        miss_idle,
  output logic        init_valid,
  output logic [7:0]  init_set,
  output logic [39:7] active_base,
  output logic        intake_open,
  output logic        status_init,
  output logic        status_flush
);

  typedef enum logic [1:0] {
    PREPARE,
    INITIALIZE,
    OPEN,
    DRAIN
  } init_state_t;

  init_state_t state;
  init_state_t state_next;
  logic        flush_started;
  logic        flush_wanted;
  logic        init_last;

  assign flush_wanted = status_flush | flush_request;
  assign init_last = state == INITIALIZE && init_set == 8'd255;

  // a flush asked for during the tag initialization after reset runs once that ends
  always_comb begin
    state_next = state;
    case (state)
      PREPARE: begin
        state_next = INITIALIZE;
      end
      INITIALIZE: begin
        if (init_last) begin
          if (flush_wanted && !flush_started) begin
            state_next = DRAIN;
          end else begin
            state_next = OPEN;
          end
        end
      end
      OPEN: begin
        if (flush_request) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (rows_idle && miss_idle) begin
          state_next = PREPARE;
        end
      end
      default: begin
        state_next = PREPARE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PREPARE;
      init_set <= '0;
      intake_open <= 1'b0;
      status_flush <= 1'b0;
      flush_started <= 1'b0;
    end else begin
      state <= state_next;
      intake_open <= state_next == OPEN;

      if (state == INITIALIZE) begin
        init_set <= init_set + 8'd1;
      end

      if (state_next == OPEN) begin
        status_flush <= 1'b0;
      end else begin
        status_flush <= flush_wanted;
      end

      if (state == DRAIN && state_next == PREPARE) begin
        flush_started <= 1'b1;
      end else if (state_next == OPEN) begin
        flush_started <= 1'b0;
      end
    end
  end

  // active base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_base <= '0;
    end else if (state == PREPARE) begin
      active_base <= feature_base;
    end
  end

  assign init_valid = state == INITIALIZE;
  assign status_init = state == PREPARE || state == INITIALIZE;

endmodule
