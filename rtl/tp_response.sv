// ============================================================================
// tp_response.sv : response and notify registers, request timing
// ============================================================================

module tp_response
  import mau_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Miss port as registered
  input  logic                   miss_valid,
  input  logic                   miss_flush,
  input  logic [BANK_W-1:0]      miss_bank,
  input  logic [MISS_ID_W-1:0]   miss_id,

  // Response port
  input  logic                   rsp_valid,
  input  logic [1:0]             rsp_kind,
  input  logic [MISS_ID_W-1:0]   rsp_id,
  input  logic [1:0]             rsp_entry,
  input  logic [LINE_BITS-1:0]   rsp_data,
  input  logic                   ntf_valid,
  input  logic [BANK_W-1:0]      ntf_bank,
  input  logic [1:0]             ntf_entry,

  // Request whose response is on the port in the next cycle
  output logic                   early_valid,
  output logic [MISS_ID_W-1:0]   early_id,

  // Fill register
  output logic                   fill_next,
  output logic                   fill_valid,
  output logic                   entry_rsp_valid,
  output logic                   flush_rsp_valid,
  output logic [BANK_W-1:0]      flush_rsp_bank,
  output logic [1:0]             rsp_kind_q,
  output logic [MISS_ID_W-1:0]   rsp_id_q,
  output logic [1:0]             rsp_entry_q,
  output logic [LINE_BITS-1:0]   rsp_data_q,
  output logic                   ntf_valid_q,
  output logic [BANK_W-1:0]      ntf_bank_q,
  output logic [1:0]             ntf_entry_q
);

  localparam int DEPTH = 6;

  logic [DEPTH-1:0]                  sent_valid;
  logic [DEPTH-1:0]                  sent_flush;
  logic [DEPTH-1:0][MISS_ID_W-1:0]   sent_id;
  logic [DEPTH-1:0][BANK_W-1:0]      sent_bank;
  logic                              rsp_valid_q;

  // --------------------------------------------------------------------------
  // Request timing
  // --------------------------------------------------------------------------

  // Stage k holds the request that left the miss register k edges ago.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= '0;
    end else begin
      sent_valid <= {sent_valid[DEPTH-2:0], miss_valid};
    end
  end

  always_ff @(posedge clk) begin
    sent_flush <= {sent_flush[DEPTH-2:0], miss_flush};
    sent_id    <= {sent_id[DEPTH-2:0], miss_id};
    sent_bank  <= {sent_bank[DEPTH-2:0], miss_bank};
  end

  assign early_valid = sent_valid[DEPTH-3] && !sent_flush[DEPTH-3];
  assign early_id    = sent_id[DEPTH-3];

  // --------------------------------------------------------------------------
  // Fill register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      ntf_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
      ntf_valid_q <= ntf_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_kind_q  <= rsp_kind;
    rsp_id_q    <= rsp_id;
    rsp_entry_q <= rsp_entry;
    ntf_bank_q  <= ntf_bank;
    ntf_entry_q <= ntf_entry;
  end

  // A fill gets a register of its own because every lane's stall reads it.
  assign fill_next = rsp_valid && rsp_kind == RSP_DATA && sent_valid[DEPTH-2] && !sent_flush[DEPTH-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_next;
    end
  end

  // The line is registered only when it carries data.
  always_ff @(posedge clk) begin
    if (fill_next) begin
      rsp_data_q <= rsp_data;
    end
  end

  // The request timing names the response, so a response with no request is dropped.
  assign entry_rsp_valid = rsp_valid_q && sent_valid[DEPTH-1] && !sent_flush[DEPTH-1];
  assign flush_rsp_valid = rsp_valid_q && sent_valid[DEPTH-1] && sent_flush[DEPTH-1];
  assign flush_rsp_bank  = sent_bank[DEPTH-1];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rsp_valid |-> sent_valid[DEPTH-2] && rsp_id == sent_id[DEPTH-2])
    else $error("response without a request five cycles before it");

endmodule
