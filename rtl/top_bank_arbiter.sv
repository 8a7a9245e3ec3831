// ============================================================================
// top_bank_arbiter.sv : bank request arbiter, resends and claim first
// ============================================================================

module top_bank_arbiter
  import mau_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic [PARTITIONS-1:0] req_valid,
  input  logic [PARTITIONS-1:0] req_resend,
  input  logic                  hold,
  input  logic                  claim_valid,
  input  logic [1:0]            claim_part,
  output logic [PARTITIONS-1:0] pick,
  output logic [PARTITIONS-1:0] grant
);

  logic [1:0]                             pointer;
  logic [PARTITIONS-1:0]                  claim_bit;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]  turn_first;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]  claim_first;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]  beats;
  logic [1:0]                             pick_index;
  logic                                   pick_any;

  // Order from the registers alone
  // The order between every two partitions comes from the pointer and the
  // claim, which are both registered here, so that the relays' request
  // lines pass only the last two gate levels below. Resends go first in
  // round-robin order, then the claim holder, then the rest in round-robin
  // order. The relay sends a resend with its valid.
  always_comb begin
    claim_bit = '0;
    claim_bit[claim_part] = claim_valid;
    for (int first = 0; first < PARTITIONS; first++) begin
      for (int other = 0; other < PARTITIONS; other++) begin
        turn_first[first][other]  = 2'(2'(first) - pointer) < 2'(2'(other) - pointer);
        claim_first[first][other] = claim_bit[first] | (!claim_bit[other] && turn_first[first][other]);
      end
    end
  end

  // Winner
  always_comb begin
    for (int first = 0; first < PARTITIONS; first++) begin
      for (int other = 0; other < PARTITIONS; other++) begin
        if (first == other) begin
          beats[first][other] = 1'b0;
        end else if (req_resend[first]) begin
          beats[first][other] = !req_resend[other] || turn_first[first][other];
        end else begin
          beats[first][other] = req_valid[first] && !req_resend[other] && claim_first[first][other];
        end
      end
    end
    for (int part = 0; part < PARTITIONS; part++) begin
      pick[part] = req_valid[part];
      for (int first = 0; first < PARTITIONS; first++) begin
        pick[part] = pick[part] & !beats[first][part];
      end
    end
  end

  // A fill takes the slot.
  assign grant = hold ? '0 : pick;

  always_comb begin
    pick_any   = |pick;
    pick_index = '0;
    for (int part = 0; part < PARTITIONS; part++) begin
      pick_index = pick_index | (2'(part) & {2{pick[part]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (pick_any && !hold) begin
      pointer <= pick_index + 1'b1;
    end
  end

endmodule
