// ============================================================================
// tp_ring_node.sv : register ring node, descriptors and counters
// ============================================================================

module tp_ring_node
  import mau_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,

  // Core side
  output desc_t [SURFACES-1:0]   desc,
  output logic                   flush_start,
  input  logic [LANES-1:0]       count_hit,
  input  logic [LANES-1:0]       count_miss,
  input  logic                   flush_busy,
  input  logic                   flush_done
);

endmodule
