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
  output logic [PARTITIONS-1:0] grant
);

  logic [1:0]            pointer;
  logic [PARTITIONS-1:0] candidate;
  logic [PARTITIONS-1:0] claim_bit;
  logic [PARTITIONS-1:0] pick;
  logic [1:0]            pick_index;
  logic                  pick_any;

  // Resends first, then the claim holder. The relay sends a resend with its
  // valid.
  always_comb begin
    claim_bit = '0;
    claim_bit[claim_part] = claim_valid;
    if (|req_resend) begin
      candidate = req_resend;
    end else if (|(req_valid & claim_bit)) begin
      candidate = claim_bit;
    end else begin
      candidate = req_valid;
    end
  end

  // Round robin from the pointer
  always_comb begin
    pick       = '0;
    pick_index = '0;
    pick_any   = 1'b0;
    for (int step = 0; step < PARTITIONS; step++) begin
      if (!pick_any && candidate[2'(pointer + 2'(step))]) begin
        pick_index = 2'(pointer + 2'(step));
        pick_any   = 1'b1;
      end
    end
    pick[pick_index] = pick_any;
  end

  // A fill takes the slot.
  assign grant = hold ? '0 : pick;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (pick_any && !hold) begin
      pointer <= pick_index + 1'b1;
    end
  end

endmodule
