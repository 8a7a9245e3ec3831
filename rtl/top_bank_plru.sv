// ============================================================================
// top_bank_plru.sv : bank pseudo-LRU state and victim choice
// ============================================================================

module top_bank_plru
  import mau_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  // Set read in cycle 2, victim chosen in cycle 3
  input  logic [5:0]           read_set,
  input  logic [BANK_WAYS-1:0] free_way,
  output logic [1:0]           victim,

  // Touch on a hit or an allocation
  input  logic                 touch,
  input  logic [5:0]           touch_set,
  input  logic [1:0]           touch_way
);

  // Per set: bit 0 picks the pair, bit 1 the way in pair 0, bit 2 in pair 1.
  // Each bit points at the side to replace next.
  logic [BANK_SETS-1:0][2:0] tree;
  logic                      pending;
  logic [5:0]                pending_set;
  logic [1:0]                pending_way;
  logic [2:0]                read_next;
  logic [2:0]                current;
  logic                      front_same_set;
  logic [2:0]                current_touched;
  logic                      pair_free_low;
  logic                      pair_free_high;
  logic                      side;
  logic                      low_way;
  logic                      high_way;

  // A touch is registered and written one cycle later, because its enable
  // reaches every set late in cycle 3.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= touch;
    end
  end

  always_ff @(posedge core_clk) begin
    pending_set <= touch_set;
    pending_way <= touch_way;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tree <= '0;
    end else if (pending) begin
      tree[pending_set][0] <= ~pending_way[1];
      if (pending_way[1]) begin
        tree[pending_set][2] <= ~pending_way[0];
      end else begin
        tree[pending_set][1] <= ~pending_way[0];
      end
    end
  end

  // The set is read in cycle 2 and takes the pending write when it names
  // the same set.
  always_comb begin
    read_next = tree[read_set];
    if (pending && pending_set == read_set) begin
      read_next[0] = ~pending_way[1];
      if (pending_way[1]) begin
        read_next[2] = ~pending_way[0];
      end else begin
        read_next[1] = ~pending_way[0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    current        <= read_next;
    front_same_set <= touch_set == read_set;
  end

  // The touch of the request in front is decided late in its cycle 3, so it
  // is applied here in cycle 3 from the pending register, with the set
  // compare made a cycle early.
  always_comb begin
    current_touched = current;
    if (pending && front_same_set) begin
      current_touched[0] = ~pending_way[1];
      if (pending_way[1]) begin
        current_touched[2] = ~pending_way[0];
      end else begin
        current_touched[1] = ~pending_way[0];
      end
    end
  end

  // Follow the tree, stepping past a side with no free way
  assign pair_free_low  = free_way[0] | free_way[1];
  assign pair_free_high = free_way[2] | free_way[3];
  assign side     = current_touched[0] ? pair_free_high : ~pair_free_low;
  assign low_way  = current_touched[1] ? free_way[1] : ~free_way[0];
  assign high_way = current_touched[2] ? free_way[3] : ~free_way[2];
  assign victim   = {side, side ? high_way : low_way};

endmodule
