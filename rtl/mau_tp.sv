// ============================================================================
// mau_tp.sv : texture-processor partition
// ============================================================================

module mau_tp
  import mau_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        core_clk,
  input  logic                        ring_clk,
  input  logic                        core_rst_n,
  input  logic                        ring_rst_n,

  // Lookup port
  input  logic [LANES-1:0]            lkp_valid,
  output logic                        lkp_ready,
  input  logic [LKP_W*LANES-1:0]      lkp_data,

  // Fetch port
  output logic [LANES-1:0]            fch_valid,
  input  logic                        fch_ready,
  output logic [FCH_W*LANES-1:0]      fch_data,

  // Miss port
  output logic                        miss_valid,
  output logic                        miss_resend,
  output logic                        miss_flush,
  output logic [BANK_W-1:0]           miss_bank,
  output logic [LINE_W-1:0]           miss_addr,
  output logic [MISS_ID_W-1:0]        miss_id,

  // Response port
  input  logic                        rsp_valid,
  input  logic [1:0]                  rsp_kind,
  input  logic [MISS_ID_W-1:0]        rsp_id,
  input  logic [1:0]                  rsp_entry,
  input  logic [LINE_BITS-1:0]        rsp_data,
  input  logic                        ntf_valid,
  input  logic [BANK_W-1:0]           ntf_bank,
  input  logic [1:0]                  ntf_entry,

  // Register ring
  input  logic                        ring_in_valid,
  input  logic [RING_W-1:0]           ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_W-1:0]           ring_out_data,

  // Test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TP_CHAINS-1:0]        scan_in,
  output logic [TP_CHAINS-1:0]        scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
