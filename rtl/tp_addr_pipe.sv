// ============================================================================
// tp_addr_pipe.sv : lane address pipe, lookup to line and sector
// ============================================================================

module tp_addr_pipe
  import mau_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,
  input  logic                   in_valid,
  input  logic [LKP_W-1:0]       in_lookup,
  input  desc_t [SURFACES-1:0]   desc,
  output logic                   out_valid,
  output logic [7:0]             out_ticket,
  output logic [2:0]             out_surface,
  output logic [LINE_W-1:0]      out_line,
  output logic [SECTOR_W-1:0]    out_sector,
  output logic [5:0]             out_key_index
);

endmodule
