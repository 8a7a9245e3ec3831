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


  localparam int LEAF_TP      = 0;
  localparam int LEAF_BANK    = LEAF_TP + PARTITIONS;
  localparam int LEAF_RELAY   = LEAF_BANK + BANKS;
  localparam int LEAF_L2      = LEAF_RELAY + PARTITIONS;
  localparam int LEAF_L2_PORT = LEAF_L2 + 1;
  localparam int CORE_LEAVES  = LEAF_L2_PORT + 1;

  logic [CORE_LEAVES-1:0]                             core_rst_n_leaf;
  logic [PARTITIONS-1:0]                              ring_rst_n_leaf;

  // Partition miss and response ports
  logic [PARTITIONS-1:0]                              miss_valid;
  logic [PARTITIONS-1:0]                              miss_resend;
  logic [PARTITIONS-1:0]                              miss_flush;
  logic [PARTITIONS-1:0][BANK_W-1:0]                  miss_bank;
  logic [PARTITIONS-1:0][LINE_W-1:0]                  miss_addr;
  logic [PARTITIONS-1:0][MISS_ID_W-1:0]               miss_id;
  logic [PARTITIONS-1:0]                              rsp_valid;
  logic [PARTITIONS-1:0][1:0]                         rsp_kind;
  logic [PARTITIONS-1:0][MISS_ID_W-1:0]               rsp_id;
  logic [PARTITIONS-1:0][1:0]                         rsp_entry;
  logic [PARTITIONS-1:0][LINE_BITS-1:0]               rsp_data;
  logic [PARTITIONS-1:0]                              ntf_valid;
  logic [PARTITIONS-1:0][BANK_W-1:0]                  ntf_bank;
  logic [PARTITIONS-1:0][1:0]                         ntf_entry;

  // Request relays
  logic [PARTITIONS-1:0][BANKS-1:0]                   relay_bank_valid;
  logic [PARTITIONS-1:0][BANKS-1:0]                   relay_bank_resend;
  logic [PARTITIONS-1:0]                              relay_flush;
  logic [PARTITIONS-1:0][LINE_W-1:0]                  relay_line;
  logic [PARTITIONS-1:0]                              relay_valid;
  logic [PARTITIONS-1:0][MISS_ID_W-1:0]               relay_id;

  // Bank side, indexed by bank
  logic [BANKS-1:0][PARTITIONS-1:0]                   bank_req_valid;
  logic [BANKS-1:0][PARTITIONS-1:0]                   bank_req_resend;
  logic [BANKS-1:0][PARTITIONS-1:0]                   bank_rsp_valid;
  logic [BANKS-1:0][PARTITIONS-1:0][1:0]              bank_rsp_kind;
  logic [BANKS-1:0][PARTITIONS-1:0][1:0]              bank_rsp_entry;
  logic [BANKS-1:0][PARTITIONS-1:0]                   bank_take_next;
  logic [BANKS-1:0][LINE_BITS-1:0]                    bank_rsp_data;
  logic [BANKS-1:0]                                   bank_ntf_valid;
  logic [BANKS-1:0][1:0]                              bank_ntf_entry;

  // Return side, indexed by partition
  logic [PARTITIONS-1:0][BANKS-1:0]                   return_valid;
  logic [PARTITIONS-1:0][BANKS-1:0][1:0]              return_kind;
  logic [PARTITIONS-1:0][BANKS-1:0][1:0]              return_entry;
  logic [PARTITIONS-1:0][BANKS-1:0]                   return_take_next;

  // L2 link
  logic [BANKS-1:0]                                   offer_valid;
  logic [BANKS-1:0][1:0]                              offer_entry;
  logic [BANKS-1:0][LINE_W-1:0]                       offer_line;
  logic [BANKS-1:0]                                   offer_grant;
  logic [BANKS-1:0]                                   fill_valid;
  logic [BANKS-1:0][1:0]                              fill_entry;
  logic [LINE_BITS-1:0]                               fill_data;

  // Ring between the partitions
  logic                                               ring_hop0_valid;
  logic [RING_W-1:0]                                  ring_hop0_data;
  logic                                               ring_hop1_valid;
  logic [RING_W-1:0]                                  ring_hop1_data;
  logic                                               ring_hop2_valid;
  logic [RING_W-1:0]                                  ring_hop2_data;

  // ==========================================================================
  // Resets
  // ==========================================================================

  top_reset #(
    .LEAVES (CORE_LEAVES)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_leaf)
  );

  top_reset #(
    .LEAVES (PARTITIONS)
  ) u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n_leaf)
  );

  // ==========================================================================
  // Partition 0
  // ==========================================================================

  mau_tp u_tp0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n_leaf[LEAF_TP + 0]),
    .ring_rst_n     (ring_rst_n_leaf[0]),
    .lkp_valid      (tp0_lkp_valid),
    .lkp_ready      (tp0_lkp_ready),
    .lkp_data       (tp0_lkp_data),
    .fch_valid      (tp0_fch_valid),
    .fch_ready      (tp0_fch_ready),
    .fch_data       (tp0_fch_data),
    .miss_valid     (miss_valid[0]),
    .miss_resend    (miss_resend[0]),
    .miss_flush     (miss_flush[0]),
    .miss_bank      (miss_bank[0]),
    .miss_addr      (miss_addr[0]),
    .miss_id        (miss_id[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_kind       (rsp_kind[0]),
    .rsp_id         (rsp_id[0]),
    .rsp_entry      (rsp_entry[0]),
    .rsp_data       (rsp_data[0]),
    .ntf_valid      (ntf_valid[0]),
    .ntf_bank       (ntf_bank[0]),
    .ntf_entry      (ntf_entry[0]),
    .ring_in_valid  (ring_hop0_valid),
    .ring_in_data   (ring_hop0_data),
    .ring_out_valid (ring_hop1_valid),
    .ring_out_data  (ring_hop1_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TP_CHAINS*0 +: TP_CHAINS]),
    .scan_out       (scan_out[TP_CHAINS*0 +: TP_CHAINS])
  );

  // ==========================================================================
  // Partition 1
  // ==========================================================================

  mau_tp u_tp1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n_leaf[LEAF_TP + 1]),
    .ring_rst_n     (ring_rst_n_leaf[1]),
    .lkp_valid      (tp1_lkp_valid),
    .lkp_ready      (tp1_lkp_ready),
    .lkp_data       (tp1_lkp_data),
    .fch_valid      (tp1_fch_valid),
    .fch_ready      (tp1_fch_ready),
    .fch_data       (tp1_fch_data),
    .miss_valid     (miss_valid[1]),
    .miss_resend    (miss_resend[1]),
    .miss_flush     (miss_flush[1]),
    .miss_bank      (miss_bank[1]),
    .miss_addr      (miss_addr[1]),
    .miss_id        (miss_id[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_kind       (rsp_kind[1]),
    .rsp_id         (rsp_id[1]),
    .rsp_entry      (rsp_entry[1]),
    .rsp_data       (rsp_data[1]),
    .ntf_valid      (ntf_valid[1]),
    .ntf_bank       (ntf_bank[1]),
    .ntf_entry      (ntf_entry[1]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_hop0_valid),
    .ring_out_data  (ring_hop0_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TP_CHAINS*1 +: TP_CHAINS]),
    .scan_out       (scan_out[TP_CHAINS*1 +: TP_CHAINS])
  );

  // ==========================================================================
  // Partition 2
  // ==========================================================================

  mau_tp u_tp2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n_leaf[LEAF_TP + 2]),
    .ring_rst_n     (ring_rst_n_leaf[2]),
    .lkp_valid      (tp2_lkp_valid),
    .lkp_ready      (tp2_lkp_ready),
    .lkp_data       (tp2_lkp_data),
    .fch_valid      (tp2_fch_valid),
    .fch_ready      (tp2_fch_ready),
    .fch_data       (tp2_fch_data),
    .miss_valid     (miss_valid[2]),
    .miss_resend    (miss_resend[2]),
    .miss_flush     (miss_flush[2]),
    .miss_bank      (miss_bank[2]),
    .miss_addr      (miss_addr[2]),
    .miss_id        (miss_id[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_kind       (rsp_kind[2]),
    .rsp_id         (rsp_id[2]),
    .rsp_entry      (rsp_entry[2]),
    .rsp_data       (rsp_data[2]),
    .ntf_valid      (ntf_valid[2]),
    .ntf_bank       (ntf_bank[2]),
    .ntf_entry      (ntf_entry[2]),
    .ring_in_valid  (ring_hop1_valid),
    .ring_in_data   (ring_hop1_data),
    .ring_out_valid (ring_hop2_valid),
    .ring_out_data  (ring_hop2_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TP_CHAINS*2 +: TP_CHAINS]),
    .scan_out       (scan_out[TP_CHAINS*2 +: TP_CHAINS])
  );

  // ==========================================================================
  // Partition 3
  // ==========================================================================

  mau_tp u_tp3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n_leaf[LEAF_TP + 3]),
    .ring_rst_n     (ring_rst_n_leaf[3]),
    .lkp_valid      (tp3_lkp_valid),
    .lkp_ready      (tp3_lkp_ready),
    .lkp_data       (tp3_lkp_data),
    .fch_valid      (tp3_fch_valid),
    .fch_ready      (tp3_fch_ready),
    .fch_data       (tp3_fch_data),
    .miss_valid     (miss_valid[3]),
    .miss_resend    (miss_resend[3]),
    .miss_flush     (miss_flush[3]),
    .miss_bank      (miss_bank[3]),
    .miss_addr      (miss_addr[3]),
    .miss_id        (miss_id[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_kind       (rsp_kind[3]),
    .rsp_id         (rsp_id[3]),
    .rsp_entry      (rsp_entry[3]),
    .rsp_data       (rsp_data[3]),
    .ntf_valid      (ntf_valid[3]),
    .ntf_bank       (ntf_bank[3]),
    .ntf_entry      (ntf_entry[3]),
    .ring_in_valid  (ring_hop2_valid),
    .ring_in_data   (ring_hop2_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TP_CHAINS*3 +: TP_CHAINS]),
    .scan_out       (scan_out[TP_CHAINS*3 +: TP_CHAINS])
  );

  // Top chains are stitched after placement.
  assign scan_out[TOP_CHAINS-1:PARTITIONS*TP_CHAINS] = '0;

  // ==========================================================================
  // Request relays and return relays
  // ==========================================================================

  for (genvar part = 0; part < PARTITIONS; part++) begin : gen_port

    top_request_relay u_request (
      .core_clk    (core_clk),
      .rst_n       (core_rst_n_leaf[LEAF_RELAY + part]),
      .miss_valid  (miss_valid[part]),
      .miss_resend (miss_resend[part]),
      .miss_flush  (miss_flush[part]),
      .miss_bank   (miss_bank[part]),
      .miss_addr   (miss_addr[part]),
      .miss_id     (miss_id[part]),
      .bank_valid  (relay_bank_valid[part]),
      .bank_resend (relay_bank_resend[part]),
      .flush       (relay_flush[part]),
      .line        (relay_line[part]),
      .valid       (relay_valid[part]),
      .id          (relay_id[part])
    );

    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_return_bank
      assign return_valid[part][bank] = bank_rsp_valid[bank][part];
      assign return_kind[part][bank]  = bank_rsp_kind[bank][part];
      assign return_entry[part][bank] = bank_rsp_entry[bank][part];
      assign return_take_next[part][bank] = bank_take_next[bank][part];
    end

    top_return_relay u_return (
      .core_clk       (core_clk),
      .rst_n          (core_rst_n_leaf[LEAF_RELAY + part]),
      .req_valid      (relay_valid[part]),
      .req_id         (relay_id[part]),
      .bank_take_next (return_take_next[part]),
      .bank_rsp_valid (return_valid[part]),
      .bank_rsp_kind  (return_kind[part]),
      .bank_rsp_entry (return_entry[part]),
      .bank_rsp_data  (bank_rsp_data),
      .bank_ntf_valid (bank_ntf_valid),
      .bank_ntf_entry (bank_ntf_entry),
      .rsp_valid      (rsp_valid[part]),
      .rsp_kind       (rsp_kind[part]),
      .rsp_id         (rsp_id[part]),
      .rsp_entry      (rsp_entry[part]),
      .rsp_data       (rsp_data[part]),
      .ntf_valid      (ntf_valid[part]),
      .ntf_bank       (ntf_bank[part]),
      .ntf_entry      (ntf_entry[part])
    );

  end

  // ==========================================================================
  // Metadata banks
  // ==========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank

    for (genvar part = 0; part < PARTITIONS; part++) begin : gen_request_part
      assign bank_req_valid[bank][part]  = relay_bank_valid[part][bank];
      assign bank_req_resend[bank][part] = relay_bank_resend[part][bank];
    end

    top_bank u_bank (
      .core_clk    (core_clk),
      .rst_n       (core_rst_n_leaf[LEAF_BANK + bank]),
      .test_mode   (test_mode),
      .req_valid   (bank_req_valid[bank]),
      .req_resend  (bank_req_resend[bank]),
      .req_flush   (relay_flush),
      .req_line    (relay_line),
      .fill_valid  (fill_valid[bank]),
      .fill_entry  (fill_entry[bank]),
      .fill_data   (fill_data),
      .offer_valid (offer_valid[bank]),
      .offer_entry (offer_entry[bank]),
      .offer_line  (offer_line[bank]),
      .offer_grant (offer_grant[bank]),
      .take_next   (bank_take_next[bank]),
      .rsp_valid   (bank_rsp_valid[bank]),
      .rsp_kind    (bank_rsp_kind[bank]),
      .rsp_entry   (bank_rsp_entry[bank]),
      .rsp_data    (bank_rsp_data[bank]),
      .ntf_valid   (bank_ntf_valid[bank]),
      .ntf_entry   (bank_ntf_entry[bank])
    );

  end

  // ==========================================================================
  // L2 link
  // ==========================================================================

  top_l2_link u_l2 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n_leaf[LEAF_L2]),
    .port_rst_n     (core_rst_n_leaf[LEAF_L2_PORT]),
    .l2_req_valid   (l2_req_valid),
    .l2_req_addr    (l2_req_addr),
    .l2_req_tag     (l2_req_tag),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_tag    (l2_fill_tag),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit),
    .offer_valid    (offer_valid),
    .offer_entry    (offer_entry),
    .offer_line     (offer_line),
    .grant          (offer_grant),
    .fill_valid     (fill_valid),
    .fill_entry     (fill_entry),
    .fill_data      (fill_data)
  );

endmodule
