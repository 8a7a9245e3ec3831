// ============================================================================
// top_l2_link.sv : L2 fabric request and fill link
// ============================================================================

module top_l2_link
  import mau_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                port_rst_n,

  // L2 fabric port
  output logic                                l2_req_valid,
  output logic [LINE_W-1:0]                   l2_req_addr,
  output logic [L2_TAG_W-1:0]                 l2_req_tag,
  input  logic                                l2_req_credit,
  input  logic                                l2_fill_valid,
  input  logic [L2_TAG_W-1:0]                 l2_fill_tag,
  input  logic [LINE_BITS-1:0]                l2_fill_data,
  output logic                                l2_fill_credit,

  // Bank requests
  input  logic [BANKS-1:0]                    offer_valid,
  input  logic [BANKS-1:0][1:0]               offer_entry,
  input  logic [BANKS-1:0][LINE_W-1:0]        offer_line,
  output logic [BANKS-1:0]                    grant,

  // Fills to the banks
  output logic [BANKS-1:0]                    fill_valid,
  output logic [BANKS-1:0][1:0]               fill_entry,
  output logic [LINE_BITS-1:0]                fill_data
);

  localparam int COUNT_W = $clog2(L2_REQ_CREDIT_MAX + 1);

  logic                     credit_in;
  logic [COUNT_W-1:0]       credit_count;
  logic [BANKS-1:0]         upper;
  logic [BANKS-1:0]         blocked;
  logic [BANKS-1:0]         eligible;
  logic [BANKS-1:0]         eligible_upper;
  logic [BANKS-1:0]         pick;
  logic                     pick_any;
  logic [LINE_W-1:0]        grant_line;
  logic [1:0]               grant_entry;
  logic [BANK_W-1:0]        grant_bank;
  logic [BANKS-1:0]         offer_held;
  logic                     request_valid;
  logic [LINE_W-1:0]        request_line;
  logic [L2_TAG_W-1:0]      request_tag;
  logic                     fill_valid_port;
  logic [L2_TAG_W-1:0]      fill_tag_port;
  logic [BANKS-1:0]         fill_select;
  logic [LINE_BITS-1:0]     fill_data_port;
  logic [LINE_BITS-1:0]     fill_data_middle;
  logic [2:0]               startup_credits;

  // ==========================================================================
  // Request credits
  // ==========================================================================

  // The port registers stand at the die edge and take a reset leaf of their
  // own, which leaves reset in the same cycle as the bank side.
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= l2_req_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else begin
      if (credit_in && !pick_any && credit_count != COUNT_W'(L2_REQ_CREDIT_MAX)) begin
        credit_count <= credit_count + 1'b1;
      end else if (!credit_in && pick_any) begin
        credit_count <= credit_count - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Round robin over the banks
  // ==========================================================================

  // The offers are registered beside the arbiter, so no bank's table state
  // reaches the grant within one cycle. A bank's offer then trails its entry
  // state by a cycle, so a bank sits out the two choices after its grant.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      offer_held <= '0;
    end else begin
      offer_held <= offer_valid;
    end
  end

  assign eligible = offer_held & ~blocked & {BANKS{credit_count != '0}};

  // First eligible bank at or after the pointer, else the first of all. The
  // pointer is kept as the mask of the banks at or after it.
  assign eligible_upper = eligible & upper;
  assign pick_any       = |eligible;

  always_comb begin
    if (|eligible_upper) begin
      pick = eligible_upper & ~(eligible_upper - 1'b1);
    end else begin
      pick = eligible & ~(eligible - 1'b1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant   <= '0;
      blocked <= '0;
      upper   <= '1;
    end else begin
      grant   <= pick;
      blocked <= pick | grant;
      if (pick_any) begin
        upper <= ~(pick | (pick - 1'b1));
      end
    end
  end

  // ==========================================================================
  // Request stage and port register
  // ==========================================================================

  always_comb begin
    grant_line  = '0;
    grant_entry = '0;
    grant_bank  = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      grant_line  = grant_line | (offer_line[bank] & {LINE_W{grant[bank]}});
      grant_entry = grant_entry | (offer_entry[bank] & {2{grant[bank]}});
      grant_bank  = grant_bank | (BANK_W'(bank) & {BANK_W{grant[bank]}});
    end
  end

  // The stage stands beside the banks and the port register at the die edge.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= |grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      l2_req_valid <= 1'b0;
    end else begin
      l2_req_valid <= request_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_line <= grant_line;
    request_tag  <= {grant_bank, grant_entry};
    l2_req_addr  <= request_line;
    l2_req_tag   <= request_tag;
  end

  // ==========================================================================
  // Fill port register and bank stage
  // ==========================================================================

  // Port register, at the die edge
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      fill_valid_port <= 1'b0;
    end else begin
      fill_valid_port <= l2_fill_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    fill_tag_port  <= l2_fill_tag;
    fill_data_port <= l2_fill_data;
  end

  // Bank stage, beside the banks
  always_comb begin
    fill_select = '0;
    fill_select[fill_tag_port[4:2]] = fill_valid_port;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= fill_select;
    end
  end

  // The line array writes one edge after the tag, so the data waits a stage.
  // Each bank has its own copy of the entry, because every bank's table
  // decodes it within the next cycle.
  always_ff @(posedge core_clk) begin
    fill_entry       <= {BANKS{fill_tag_port[1:0]}};
    fill_data_middle <= fill_data_port;
    fill_data        <= fill_data_middle;
  end

  // ==========================================================================
  // Fill credits
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      startup_credits <= 3'(L2_FILL_CREDITS);
      l2_fill_credit  <= 1'b0;
    end else begin
      if (startup_credits != '0) begin
        startup_credits <= startup_credits - 1'b1;
      end
      l2_fill_credit <= l2_fill_valid | (startup_credits != '0);
    end
  end

  // No fill can arrive before the banks have sent a request, long after the
  // startup credits.
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) !(l2_fill_valid && startup_credits != '0));
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) $onehot0(grant));
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) (grant & ~offer_valid) == '0);

endmodule
