// ============================================================================
// top_bank_arbiter.sv : bank request arbiter, resends first
// ============================================================================

module top_bank_arbiter
  import mau_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic [PARTITIONS-1:0] req_valid,
  input  logic [PARTITIONS-1:0] req_resend,
  input  logic                  hold,
  output logic [PARTITIONS-1:0] grant
);

  logic [1:0]            pointer;
  logic [PARTITIONS-1:0] candidate;
  logic [PARTITIONS-1:0] pick;
  logic [1:0]            pick_index;
  logic                  pick_any;

  // Resends before new requests. The relay sends a resend with its valid.
  assign candidate = (|req_resend) ? req_resend : req_valid;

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
