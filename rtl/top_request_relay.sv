// ============================================================================
// top_request_relay.sv : miss request register beside a partition
// ============================================================================

module top_request_relay
  import mau_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  // Partition miss port
  input  logic                 miss_valid,
  input  logic                 miss_resend,
  input  logic                 miss_flush,
  input  logic [BANK_W-1:0]    miss_bank,
  input  logic [LINE_W-1:0]    miss_addr,
  input  logic [MISS_ID_W-1:0] miss_id,

  // Broadcast to the banks
  output logic [BANKS-1:0]     bank_valid,
  output logic [BANKS-1:0]     bank_resend,
  output logic                 flush,
  output logic [LINE_W-1:0]    line,

  // Kept beside the partition for the response
  output logic                 valid,
  output logic [MISS_ID_W-1:0] id
);

  logic [BANKS-1:0] bank_select;

  always_comb begin
    bank_select = '0;
    bank_select[miss_bank] = 1'b1;
  end

  // Request and resend per bank, decoded ahead of the long run to the banks
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_valid  <= '0;
      bank_resend <= '0;
      valid       <= 1'b0;
    end else begin
      bank_valid  <= miss_valid ? bank_select : '0;
      bank_resend <= (miss_valid && miss_resend) ? bank_select : '0;
      valid       <= miss_valid;
    end
  end

  // Request fields
  always_ff @(posedge core_clk) begin
    flush  <= miss_flush;
    line   <= miss_addr;
    id     <= miss_id;
  end

endmodule
