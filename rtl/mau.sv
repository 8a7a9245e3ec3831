// ============================================================================
// mau.sv : metadata address unit top level
// ============================================================================

module mau
  import mau_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        ring_clk,
  input  logic                        core_rst_n,
  input  logic                        ring_rst_n,

  // TP0 lookup and fetch, north edge
  input  logic [3:0]                  tp0_lkp_valid,
  output logic                        tp0_lkp_ready,
  input  logic [LKP_W*4-1:0]          tp0_lkp_data,
  output logic [3:0]                  tp0_fch_valid,
  input  logic                        tp0_fch_ready,
  output logic [FCH_W*4-1:0]          tp0_fch_data,

  // TP1 lookup and fetch, north edge
  input  logic [3:0]                  tp1_lkp_valid,
  output logic                        tp1_lkp_ready,
  input  logic [LKP_W*4-1:0]          tp1_lkp_data,
  output logic [3:0]                  tp1_fch_valid,
  input  logic                        tp1_fch_ready,
  output logic [FCH_W*4-1:0]          tp1_fch_data,

  // TP2 lookup and fetch, south edge
  input  logic [3:0]                  tp2_lkp_valid,
  output logic                        tp2_lkp_ready,
  input  logic [LKP_W*4-1:0]          tp2_lkp_data,
  output logic [3:0]                  tp2_fch_valid,
  input  logic                        tp2_fch_ready,
  output logic [FCH_W*4-1:0]          tp2_fch_data,

  // TP3 lookup and fetch, south edge
  input  logic [3:0]                  tp3_lkp_valid,
  output logic                        tp3_lkp_ready,
  input  logic [LKP_W*4-1:0]          tp3_lkp_data,
  output logic [3:0]                  tp3_fch_valid,
  input  logic                        tp3_fch_ready,
  output logic [FCH_W*4-1:0]          tp3_fch_data,

  // L2 fabric, west edge
  output logic                        l2_req_valid,
  output logic [LINE_W-1:0]           l2_req_addr,
  output logic [L2_TAG_W-1:0]         l2_req_tag,
  input  logic                        l2_req_credit,
  input  logic                        l2_fill_valid,
  input  logic [L2_TAG_W-1:0]         l2_fill_tag,
  input  logic [LINE_BITS-1:0]        l2_fill_data,
  output logic                        l2_fill_credit,

  // Register ring, east edge
  input  logic                        ring_in_valid,
  input  logic [RING_W-1:0]           ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_W-1:0]           ring_out_data,

  // Test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TOP_CHAINS-1:0]       scan_in,
  output logic [TOP_CHAINS-1:0]       scan_out
);

endmodule
