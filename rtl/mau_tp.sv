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

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  localparam int TAG_W = LINE_W - 4;

  desc_t [SURFACES-1:0]                       desc;
  logic                                       flush_start;
  logic                                       flush_busy;
  logic                                       flush_done;
  logic                                       block_lookups;
  logic                                       invalidate_all;
  logic                                       flush_request_valid;
  logic [BANK_W-1:0]                          flush_request_bank;

  logic [LANES-1:0]                           input_room;
  logic [LANES-1:0]                           count_hit;
  logic [LANES-1:0]                           count_hit_q;
  logic [LANES-1:0]                           count_miss_q;
  logic [LANES-1:0]                           lane_idle;
  logic [LANES-1:0]                           park_empty;

  logic [L0_SETS-1:0][L0_WAYS-1:0]            tag_valid;
  logic [L0_SETS-1:0][L0_WAYS-1:0][TAG_W-1:0] tag_value;
  logic                                       victim_take;
  logic [3:0]                                 victim_set;
  logic [1:0]                                 victim_way;
  logic                                       victim_take_q;
  logic [3:0]                                 victim_set_q;
  logic [1:0]                                 victim_way_q;

  logic [LANES-1:0]                           t_hit_held;
  logic [LANES-1:0][5:0]                      t_address;
  logic [LANES-1:0]                           t_miss;
  logic [LANES-1:0][LINE_W-1:0]               t_line;
  logic [LANES-1:0][63:0]                     t_park_word;
  logic [LANES-1:0]                           park_go;
  logic [LANES-1:0][MISS_ID_W-1:0]            park_entry;
  logic [LANES-1:0]                           slot_free;

  logic [LANES-1:0][63:0]                     park_rdata;
  logic [LANES-1:0][56:0]                     bypass_word;
  logic [LANES-1:0]                           bypass_ready;
  logic [LANES-1:0]                           bypass_line;
  logic [LANES-1:0]                           reissue_ready;
  logic [LANES-1:0][5:0]                      reissue_address;
  logic [LANES-1:0]                           bypass_go;
  logic [LANES-1:0]                           reissue_go;
  logic [LANES-1:0][MISS_ENTRIES-1:0]         lane_parked;
  logic [MISS_ENTRIES-1:0]                    entry_parked;

  logic                                       alloc;
  logic [LINE_W-1:0]                          alloc_line;
  logic [BANK_W-1:0]                          alloc_bank;
  logic                                       spare_valid;
  logic [MISS_ID_W-1:0]                       spare_id;
  logic [MISS_ENTRIES-1:0]                    entry_matchable;
  logic [MISS_ENTRIES-1:0]                    entry_filled;
  logic [MISS_ENTRIES-1:0][LINE_W-1:0]        entry_line;
  logic [MISS_ENTRIES-1:0][5:0]               entry_address;
  logic                                       entries_free;

  logic                                       early_valid;
  logic [MISS_ID_W-1:0]                       early_id;
  logic                                       fill_next;
  logic                                       fill_valid;
  logic                                       entry_rsp_valid;
  logic                                       flush_rsp_valid;
  logic [BANK_W-1:0]                          flush_rsp_bank;
  logic [1:0]                                 rsp_kind_q;
  logic [MISS_ID_W-1:0]                       rsp_id_q;
  logic [1:0]                                 rsp_entry_q;
  logic [LINE_BITS-1:0]                       rsp_data_q;
  logic                                       ntf_valid_q;
  logic [BANK_W-1:0]                          ntf_bank_q;
  logic [1:0]                                 ntf_entry_q;

  logic [5:0]                                 fill_address;
  logic [TAG_W-1:0]                           fill_tag;

  // --------------------------------------------------------------------------
  // Lookup ready
  // --------------------------------------------------------------------------

  // A full park buffer or a full miss table lowers ready at once, ahead of the
  // lane pipelines filling up.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lkp_ready <= 1'b0;
    end else begin
      lkp_ready <= !block_lookups && (&input_room) && (&slot_free) && spare_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_hit_q  <= '0;
      count_miss_q <= '0;
    end else begin
      count_hit_q  <= count_hit;
      count_miss_q <= park_go;
    end
  end

  tp_ring_node #(
    .LANES (LANES)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .desc           (desc),
    .flush_start    (flush_start),
    .count_hit      (count_hit_q),
    .count_miss     (count_miss_q),
    .flush_busy     (flush_busy),
    .flush_done     (flush_done)
  );

  // --------------------------------------------------------------------------
  // L0 tags
  // --------------------------------------------------------------------------

  tp_l0_tags u_tags (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .fill_write     (fill_valid),
    .fill_set       (fill_address[5:2]),
    .fill_way       (fill_address[1:0]),
    .fill_tag       (fill_tag),
    .victim_take    (victim_take),
    .victim_set     (victim_set),
    .victim_way     (victim_way),
    .invalidate_all (invalidate_all),
    .tag_valid      (tag_valid),
    .tag_value      (tag_value)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    tp_lane u_lane (
      .core_clk        (core_clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .lkp_valid       (lkp_valid[lane]),
      .lkp_ready       (lkp_ready),
      .lkp_data        (lkp_data[LKP_W*lane +: LKP_W]),
      .input_room      (input_room[lane]),
      .desc            (desc),
      .tag_valid       (tag_valid),
      .tag_value       (tag_value),
      .victim_take_q   (victim_take_q),
      .victim_set_q    (victim_set_q),
      .victim_way_q    (victim_way_q),
      .t_hit_held      (t_hit_held[lane]),
      .t_address       (t_address[lane]),
      .t_miss          (t_miss[lane]),
      .t_line          (t_line[lane]),
      .t_park_word     (t_park_word[lane]),
      .park_go         (park_go[lane]),
      .park_rdata      (park_rdata[lane]),
      .bypass_word     (bypass_word[lane]),
      .bypass_ready    (bypass_ready[lane]),
      .bypass_line     (bypass_line[lane]),
      .reissue_ready   (reissue_ready[lane]),
      .reissue_address (reissue_address[lane]),
      .bypass_go       (bypass_go[lane]),
      .reissue_go      (reissue_go[lane]),
      .fill_write      (fill_valid),
      .fill_address    (fill_address),
      .fill_data       (rsp_data_q),
      .count_hit       (count_hit[lane]),
      .lane_idle       (lane_idle[lane]),
      .fch_valid       (fch_valid[lane]),
      .fch_ready       (fch_ready),
      .fch_data        (fch_data[FCH_W*lane +: FCH_W])
    );

    tp_park u_park (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .write_request   (t_miss[lane]),
      .write_word      (t_park_word[lane]),
      .park_go         (park_go[lane]),
      .park_entry      (park_entry[lane]),
      .slot_free       (slot_free[lane]),
      .early_valid     (early_valid),
      .early_id        (early_id),
      .entry_filled    (entry_filled),
      .entry_address   (entry_address),
      .fill_valid      (fill_valid),
      .fill_next       (fill_next),
      .fill_id         (rsp_id_q),
      .rdata           (park_rdata[lane]),
      .bypass_word     (bypass_word[lane]),
      .bypass_ready    (bypass_ready[lane]),
      .bypass_line     (bypass_line[lane]),
      .reissue_ready   (reissue_ready[lane]),
      .reissue_address (reissue_address[lane]),
      .bypass_go       (bypass_go[lane]),
      .reissue_go      (reissue_go[lane]),
      .entry_parked    (lane_parked[lane]),
      .empty           (park_empty[lane])
    );

  end

  always_comb begin
    entry_parked = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      entry_parked = entry_parked | lane_parked[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Miss check and miss entries
  // --------------------------------------------------------------------------

  tp_miss_check #(
    .LANES (LANES)
  ) u_miss_check (
    .t_miss           (t_miss),
    .t_line           (t_line),
    .slot_free        (slot_free),
    .entry_matchable  (entry_matchable),
    .entry_line       (entry_line),
    .spare_valid      (spare_valid),
    .spare_id         (spare_id),
    .park_go          (park_go),
    .park_entry       (park_entry),
    .alloc            (alloc),
    .alloc_line       (alloc_line),
    .alloc_bank       (alloc_bank)
  );

  tp_miss_table #(
    .LANES (LANES)
  ) u_miss_table (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .alloc               (alloc),
    .alloc_line          (alloc_line),
    .alloc_bank          (alloc_bank),
    .spare_valid         (spare_valid),
    .spare_id            (spare_id),
    .entry_matchable     (entry_matchable),
    .entry_filled        (entry_filled),
    .entry_line          (entry_line),
    .entry_address       (entry_address),
    .entries_free        (entries_free),
    .entry_parked        (entry_parked),
    .t_hit_held          (t_hit_held),
    .t_address           (t_address),
    .tag_valid           (tag_valid),
    .fill_valid          (fill_valid),
    .entry_rsp_valid     (entry_rsp_valid),
    .rsp_kind_q          (rsp_kind_q),
    .rsp_id_q            (rsp_id_q),
    .rsp_entry_q         (rsp_entry_q),
    .ntf_valid_q         (ntf_valid_q),
    .ntf_bank_q          (ntf_bank_q),
    .ntf_entry_q         (ntf_entry_q),
    .flush_request_valid (flush_request_valid),
    .flush_request_bank  (flush_request_bank),
    .victim_take         (victim_take),
    .victim_set          (victim_set),
    .victim_way          (victim_way),
    .victim_take_q       (victim_take_q),
    .victim_set_q        (victim_set_q),
    .victim_way_q        (victim_way_q),
    .fill_address        (fill_address),
    .fill_tag            (fill_tag),
    .miss_valid          (miss_valid),
    .miss_resend         (miss_resend),
    .miss_flush          (miss_flush),
    .miss_bank           (miss_bank),
    .miss_addr           (miss_addr),
    .miss_id             (miss_id)
  );

  // --------------------------------------------------------------------------
  // Response port
  // --------------------------------------------------------------------------

  tp_response u_response (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .miss_valid      (miss_valid),
    .miss_flush      (miss_flush),
    .miss_bank       (miss_bank),
    .miss_id         (miss_id),
    .rsp_valid       (rsp_valid),
    .rsp_kind        (rsp_kind),
    .rsp_id          (rsp_id),
    .rsp_entry       (rsp_entry),
    .rsp_data        (rsp_data),
    .ntf_valid       (ntf_valid),
    .ntf_bank        (ntf_bank),
    .ntf_entry       (ntf_entry),
    .early_valid     (early_valid),
    .early_id        (early_id),
    .fill_next       (fill_next),
    .fill_valid      (fill_valid),
    .entry_rsp_valid (entry_rsp_valid),
    .flush_rsp_valid (flush_rsp_valid),
    .flush_rsp_bank  (flush_rsp_bank),
    .rsp_kind_q      (rsp_kind_q),
    .rsp_id_q        (rsp_id_q),
    .rsp_entry_q     (rsp_entry_q),
    .rsp_data_q      (rsp_data_q),
    .ntf_valid_q     (ntf_valid_q),
    .ntf_bank_q      (ntf_bank_q),
    .ntf_entry_q     (ntf_entry_q)
  );

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  tp_flush u_flush (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .flush_start    (flush_start),
    .drained        ((&lane_idle) && (&park_empty) && entries_free),
    .request_valid  (flush_request_valid),
    .request_bank   (flush_request_bank),
    .response_valid (flush_rsp_valid),
    .response_kind  (rsp_kind_q),
    .response_bank  (flush_rsp_bank),
    .block_lookups  (block_lookups),
    .invalidate_all (invalidate_all),
    .flush_busy     (flush_busy),
    .flush_done     (flush_done)
  );

  // Chains are stitched after placement, so the scan inputs have no load yet.
  logic scan_unused;

  assign scan_unused = scan_en ^ (^scan_in);
  assign scan_out    = '0;

endmodule
