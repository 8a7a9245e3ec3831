// ============================================================================
// tp_fetch_issuer.sv : lane key select and fetch output with skid
// ============================================================================

module tp_fetch_issuer
  import mau_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [7:0]             in_ticket,
  input  logic [SECTOR_W-1:0]    in_sector,
  input  logic [LINE_BITS-1:0]   in_line,
  input  logic [5:0]             in_key_index,
  input  logic [63:0]            in_key_to_sector,
  output logic                   in_ready,
  output logic                   fch_valid,
  input  logic                   fch_ready,
  output logic [FCH_W-1:0]       fch_data
);

endmodule
