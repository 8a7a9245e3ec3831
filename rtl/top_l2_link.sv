// ============================================================================
// top_l2_link.sv : L2 fabric request and fill link
// ============================================================================

module top_l2_link
  import mau_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,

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
  output logic [1:0]                          fill_entry,
  output logic [LINE_BITS-1:0]                fill_data
);

  localparam int COUNT_W = $clog2(L2_REQ_CREDIT_MAX + 1);

  logic                     credit_in;
  logic [COUNT_W-1:0]       credit_count;
  logic [BANK_W-1:0]        pointer;
  logic [BANKS-1:0]         eligible;
  logic [BANKS-1:0]         pick;
  logic [BANK_W-1:0]        pick_index;
  logic                     pick_any;
  logic [LINE_W-1:0]        grant_line;
  logic [1:0]               grant_entry;
  logic [BANK_W-1:0]        grant_bank;
  logic [BANKS-1:0]         fill_select;
  logic [LINE_BITS-1:0]     fill_data_port;
  logic [2:0]               startup_credits;

  // ==========================================================================
  // Request credits
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_in    <= 1'b0;
      credit_count <= '0;
    end else begin
      credit_in <= l2_req_credit;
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

  // A bank granted last cycle still shows its entry as waiting, so it sits
  // out one round.
  assign eligible = offer_valid & ~grant & {BANKS{credit_count != '0}};

  always_comb begin
    pick       = '0;
    pick_index = '0;
    pick_any   = 1'b0;
    for (int step = 0; step < BANKS; step++) begin
      if (!pick_any && eligible[BANK_W'(pointer + BANK_W'(step))]) begin
        pick_index = BANK_W'(pointer + BANK_W'(step));
        pick_any   = 1'b1;
      end
    end
    pick[pick_index] = pick_any;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant   <= '0;
      pointer <= '0;
    end else begin
      grant <= pick;
      if (pick_any) begin
        pointer <= pick_index + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Request port register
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

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
    end else begin
      l2_req_valid <= |grant;
    end
  end

  always_ff @(posedge core_clk) begin
    l2_req_addr <= grant_line;
    l2_req_tag  <= {grant_bank, grant_entry};
  end

  // ==========================================================================
  // Fill port register and data stage
  // ==========================================================================

  always_comb begin
    fill_select = '0;
    fill_select[l2_fill_tag[4:2]] = l2_fill_valid;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= fill_select;
    end
  end

  // The line array writes one edge after the tag, so the data waits a stage.
  always_ff @(posedge core_clk) begin
    fill_entry     <= l2_fill_tag[1:0];
    fill_data_port <= l2_fill_data;
    fill_data      <= fill_data_port;
  end

  // ==========================================================================
  // Fill credits
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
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

endmodule
