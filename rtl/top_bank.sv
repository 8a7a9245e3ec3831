// ============================================================================
// top_bank.sv : metadata bank, pipeline and memories
// ============================================================================

module top_bank
  import mau_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // Relayed requests, edge 1
  input  logic [PARTITIONS-1:0]               req_valid,
  input  logic [PARTITIONS-1:0]               req_resend,
  input  logic [PARTITIONS-1:0]               req_flush,
  input  logic [PARTITIONS-1:0][LINE_W-1:0]   req_line,

  // Fill from the L2 link
  input  logic                                fill_valid,
  input  logic [1:0]                          fill_entry,
  input  logic [LINE_BITS-1:0]                fill_data,

  // Line request to the L2 link
  output logic                                offer_valid,
  output logic [1:0]                          offer_entry,
  output logic [LINE_W-1:0]                   offer_line,
  input  logic                                offer_grant,

  // DATA decision per partition, registered in the return relays
  output logic [PARTITIONS-1:0]               take_next,

  // Bank output register, edge 4
  output logic [PARTITIONS-1:0]               rsp_valid,
  output logic [PARTITIONS-1:0][1:0]          rsp_kind,
  output logic [PARTITIONS-1:0][1:0]          rsp_entry,
  output logic [LINE_BITS-1:0]                rsp_data,
  output logic                                ntf_valid,
  output logic [1:0]                          ntf_entry
);

  localparam int SET_W = 6;
  localparam int WAY_W = 2;
  localparam int TAG_WORD_W = 28;

  // Arbitration, cycle 1
  logic [PARTITIONS-1:0]              pick;
  logic [PARTITIONS-1:0]              grant;
  logic                               grant_any;
  logic [1:0]                         grant_part;
  logic [LINE_W-1:0]                  winner_line;
  logic                               winner_resend;
  logic                               winner_flush;
  logic [SET_W-1:0]                   pick_set;

  // Table side, cycle 1
  logic                               fill_take;
  logic [SET_W-1:0]                   fill_set;
  logic [WAY_W-1:0]                   fill_way;
  logic [BANK_TAG_W-1:0]              fill_tag;
  logic                               clearing;
  logic [SET_W-1:0]                   clear_set;

  // Tag ways
  logic [BANK_WAYS-1:0]               tag_enable;
  logic                               tag_write;
  logic [SET_W-1:0]                   tag_addr;
  logic [TAG_WORD_W-1:0]              tag_wdata;
  logic [BANK_WAYS-1:0][TAG_WORD_W-1:0] tag_rdata;

  // Stage 2, edge 2
  logic                               s2_valid;
  logic [PARTITIONS-1:0]              s2_lose;
  logic [PARTITIONS-1:0]              s2_lose_new;
  logic                               s2_fill;
  logic [1:0]                         s2_part;
  logic                               s2_resend;
  logic                               s2_flush;
  logic                               s2_clearing;
  logic [LINE_W-1:0]                  s2_line;
  logic [1:0]                         s2_fill_entry;
  logic [SET_W+WAY_W-1:0]             s2_fill_addr;

  // Tag compare, cycle 2
  logic                               lookup;
  logic [BANK_WAYS-1:0]               way_hit;
  logic                               hit;
  logic [WAY_W-1:0]                   hit_way;
  logic                               line_enable;
  logic [SET_W+WAY_W-1:0]             line_addr;
  logic [LINE_BITS-1:0]               line_rdata;

  // Stage 3, edge 3
  logic                               s3_valid;
  logic [PARTITIONS-1:0]              s3_lose;
  logic [PARTITIONS-1:0]              s3_lose_new;
  logic                               s3_fill;
  logic [1:0]                         s3_part;
  logic                               s3_resend;
  logic                               s3_flush;
  logic                               s3_clearing;
  logic [LINE_W-1:0]                  s3_line;
  logic                               s3_hit;
  logic [WAY_W-1:0]                   s3_hit_way;
  logic [1:0]                         s3_fill_entry;

  // Decision, cycle 3
  logic [1:0]                         decide_kind;
  logic [1:0]                         decide_entry;
  logic                               decide_data;
  logic                               claim_valid;
  logic [1:0]                         claim_part;

  // Clock gate
  logic                               busy;
  logic                               gated_clk;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // Opens for every cycle in which a request or fill is anywhere in the bank.
  assign busy = (|req_valid) | fill_valid | s2_valid | s2_fill | s3_valid | s3_fill;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (busy),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Arbitration, cycle 1
  // ==========================================================================

  top_bank_arbiter u_arbiter (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_resend  (req_resend),
    .hold        (fill_valid),
    .claim_valid (claim_valid),
    .claim_part  (claim_part),
    .pick        (pick),
    .grant       (grant)
  );

  assign grant_any = |grant;

  always_comb begin
    winner_line   = '0;
    winner_resend = 1'b0;
    winner_flush  = 1'b0;
    grant_part    = '0;
    pick_set      = '0;
    for (int part = 0; part < PARTITIONS; part++) begin
      pick_set      = pick_set | (req_line[part][8:3] & {SET_W{pick[part]}});
      winner_line   = winner_line | (req_line[part] & {LINE_W{grant[part]}});
      winner_resend = winner_resend | (req_resend[part] & grant[part]);
      winner_flush  = winner_flush | (req_flush[part] & grant[part]);
      grant_part    = grant_part | (2'(part) & {2{grant[part]}});
    end
  end

  // ==========================================================================
  // Tag ways, sampled at edge 2
  // ==========================================================================

  // The clear and the fill write. Any request reads all four ways, a flush
  // request too, whose read data the compare leaves out. The read takes the
  // pick ahead of the fill's hold, since a fill sets the address itself.
  always_comb begin
    tag_write = clearing | fill_take;
    tag_wdata = '0;
    if (clearing) begin
      tag_addr = clear_set;
    end else if (fill_valid) begin
      tag_addr  = fill_set;
      tag_wdata = {1'b0, 1'b1, fill_tag};
    end else begin
      tag_addr = pick_set;
    end
    for (int way = 0; way < BANK_WAYS; way++) begin
      tag_enable[way] = clearing
                      | (fill_take && fill_way == WAY_W'(way))
                      | (!fill_valid && (|req_valid));
    end
  end

  for (genvar way = 0; way < BANK_WAYS; way++) begin : gen_tag
    mem_bank_tag u_tag (
      .clk    (core_clk),
      .enable (tag_enable[way]),
      .write  (tag_write),
      .addr   (tag_addr),
      .wdata  (tag_wdata),
      .rdata  (tag_rdata[way])
    );
  end

  // ==========================================================================
  // Stage 2
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_lose     <= '0;
      s2_lose_new <= '0;
      s2_fill     <= 1'b0;
    end else begin
      s2_valid    <= grant_any;
      s2_lose     <= req_valid & ~grant;
      s2_lose_new <= req_valid & ~req_resend & ~grant;
      s2_fill     <= fill_take;
    end
  end

  always_ff @(posedge gated_clk) begin
    s2_part       <= grant_part;
    s2_resend     <= winner_resend;
    s2_flush      <= winner_flush;
    s2_clearing   <= clearing;
    s2_line       <= winner_line;
    s2_fill_entry <= fill_entry;
    s2_fill_addr  <= {fill_set, fill_way};
  end

  // ==========================================================================
  // Tag compare, cycle 2
  // ==========================================================================

  // Only a plain request reads the tags. The qualifier keeps stale or unknown
  // read data out of the hit.
  assign lookup = s2_valid & ~s2_flush & ~s2_clearing;

  always_comb begin
    for (int way = 0; way < BANK_WAYS; way++) begin
      way_hit[way] = lookup
                   & tag_rdata[way][BANK_TAG_W]
                   & (tag_rdata[way][BANK_TAG_W-1:0] == s2_line[34:9]);
    end
  end

  assign hit        = |way_hit;
  assign hit_way[1] = way_hit[2] | way_hit[3];
  assign hit_way[0] = way_hit[1] | way_hit[3];

  // ==========================================================================
  // Line array, sampled at edge 3
  // ==========================================================================

  // The fill writes one edge after its tag, in the slot that it won.
  assign line_enable = s2_fill | lookup;
  assign line_addr   = s2_fill ? s2_fill_addr : {s2_line[8:3], hit_way};

  mem_bank_line u_line (
    .clk    (core_clk),
    .enable (line_enable),
    .write  (s2_fill),
    .addr   (line_addr),
    .wdata  (fill_data),
    .rdata  (line_rdata)
  );

  // ==========================================================================
  // Stage 3
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_lose     <= '0;
      s3_lose_new <= '0;
      s3_fill     <= 1'b0;
    end else begin
      s3_valid    <= s2_valid;
      s3_lose     <= s2_lose;
      s3_lose_new <= s2_lose_new;
      s3_fill     <= s2_fill;
    end
  end

  always_ff @(posedge gated_clk) begin
    s3_part       <= s2_part;
    s3_resend     <= s2_resend;
    s3_flush      <= s2_flush;
    s3_clearing   <= s2_clearing;
    s3_line       <= s2_line;
    s3_hit        <= hit;
    s3_hit_way    <= hit_way;
    s3_fill_entry <= s2_fill_entry;
  end

  // ==========================================================================
  // Miss table and response decision, cycle 3
  // ==========================================================================

  top_bank_table u_table (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .fill_valid    (fill_valid),
    .fill_entry    (fill_entry),
    .fill_take     (fill_take),
    .fill_set      (fill_set),
    .fill_way      (fill_way),
    .fill_tag      (fill_tag),
    .clearing      (clearing),
    .clear_set     (clear_set),
    .written       (s2_fill),
    .written_entry (s2_fill_entry),
    .s2_line       (s2_line[LINE_W-1:3]),
    .s3_valid      (s3_valid),
    .s3_lose_new   (s3_lose_new),
    .s3_part       (s3_part),
    .s3_resend     (s3_resend),
    .s3_flush      (s3_flush),
    .s3_clearing   (s3_clearing),
    .s3_line       (s3_line),
    .s3_hit        (s3_hit),
    .s3_hit_way    (s3_hit_way),
    .decide_kind   (decide_kind),
    .decide_entry  (decide_entry),
    .decide_data   (decide_data),
    .claim_valid   (claim_valid),
    .claim_part    (claim_part),
    .offer_valid   (offer_valid),
    .offer_entry   (offer_entry),
    .offer_line    (offer_line),
    .offer_grant   (offer_grant)
  );

  // ==========================================================================
  // Take flags, cycle 3
  // ==========================================================================

  always_comb begin
    for (int part = 0; part < PARTITIONS; part++) begin
      take_next[part] = decide_data & (s3_part == 2'(part));
    end
  end

  // ==========================================================================
  // Bank output register, edge 4
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      rsp_kind  <= '0;
      rsp_entry <= '0;
      ntf_valid <= 1'b0;
      ntf_entry <= '0;
    end else begin
      for (int part = 0; part < PARTITIONS; part++) begin
        if (s3_valid && s3_part == 2'(part)) begin
          rsp_valid[part] <= 1'b1;
          rsp_kind[part]  <= decide_kind;
          rsp_entry[part] <= decide_kind == RSP_WAIT ? decide_entry : 2'd0;
        end else begin
          rsp_valid[part] <= s3_lose[part];
          rsp_kind[part]  <= s3_lose[part] ? RSP_RETRY : 2'd0;
          rsp_entry[part] <= '0;
        end
      end
      ntf_valid <= s3_fill;
      ntf_entry <= s3_fill ? s3_fill_entry : 2'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    rsp_data <= line_rdata;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) !(clearing && fill_take));
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) decide_data == (decide_kind == RSP_DATA));
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) !(fill_valid && grant_any));
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) $onehot0(grant));
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) (grant & ~req_valid) == '0);

endmodule
