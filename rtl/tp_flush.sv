// ============================================================================
// tp_flush.sv : partition flush sequence
// ============================================================================

module tp_flush
  import mau_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   flush_start,
  input  logic                   drained,

  // Flush requests to the banks
  output logic                   request_valid,
  output logic [BANK_W-1:0]      request_bank,
  input  logic                   response_valid,
  input  logic [1:0]             response_kind,
  input  logic [BANK_W-1:0]      response_bank,

  output logic                   block_lookups,
  output logic                   invalidate_all,
  output logic                   flush_busy,
  output logic                   flush_done
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    INVALIDATE,
    SEND
  } state_t;

  state_t            state;
  logic [BANKS-1:0]  bank_done;
  logic [BANKS-1:0]  bank_pending;
  logic [BANKS-1:0]  bank_open;
  logic [BANKS-1:0]  bank_recorded;
  logic [BANKS-1:0]  bank_stale;
  logic              all_done;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  assign bank_open = ~bank_done & ~bank_pending;
  assign all_done  = &bank_done;

  // A FLUSH during a flush starts again at the drain, which also waits for
  // the flush requests still in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      flush_done <= 1'b0;
    end else if (flush_start) begin
      state      <= DRAIN;
      flush_done <= 1'b0;
    end else begin
      case (state)
        DRAIN: begin
          if (drained && !(|bank_pending)) begin
            state <= INVALIDATE;
          end
        end
        INVALIDATE: begin
          state <= SEND;
        end
        SEND: begin
          if (all_done) begin
            state      <= IDLE;
            flush_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign flush_busy     = state != IDLE;
  assign block_lookups  = flush_busy || flush_start;
  assign invalidate_all = state == INVALIDATE;

  // --------------------------------------------------------------------------
  // Bank requests
  // --------------------------------------------------------------------------

  always_comb begin
    request_valid = 1'b0;
    request_bank  = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (state == SEND && bank_open[bank]) begin
        request_valid = 1'b1;
        request_bank  = bank[BANK_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        bank_pending[bank] <= 1'b0;
      end else if (request_valid && request_bank == bank[BANK_W-1:0]) begin
        bank_pending[bank] <= 1'b1;
      end else if (response_valid && response_bank == bank[BANK_W-1:0]) begin
        bank_pending[bank] <= 1'b0;
      end
    end
  end

  // A bank may hold a record of this partition from a flush request sent
  // before a restart, and answer the next request DONE for a clear that began
  // before the later FLUSH. Such a bank's first DONE after the restart only
  // ends that record, and the request is sent again.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        bank_recorded[bank] <= 1'b0;
      end else if (request_valid && request_bank == bank[BANK_W-1:0]) begin
        bank_recorded[bank] <= 1'b1;
      end else if (response_valid && response_bank == bank[BANK_W-1:0] && response_kind == RSP_DONE) begin
        bank_recorded[bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        bank_stale[bank] <= 1'b0;
      end else if (state == INVALIDATE) begin
        bank_stale[bank] <= bank_recorded[bank];
      end else if (state == SEND && response_valid && response_bank == bank[BANK_W-1:0]
                   && response_kind == RSP_DONE) begin
        bank_stale[bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n || state == INVALIDATE) begin
        bank_done[bank] <= 1'b0;
      end else if (state == SEND && response_valid && response_bank == bank[BANK_W-1:0]) begin
        bank_done[bank] <= response_kind == RSP_DONE && !bank_stale[bank];
      end
    end
  end

endmodule
