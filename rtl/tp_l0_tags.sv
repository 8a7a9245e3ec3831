// ============================================================================
// tp_l0_tags.sv : L0 tag array in flops, 16 sets by 4 ways
// ============================================================================

module tp_l0_tags
  import mau_pkg::*;
#(
  parameter int TAG_W = LINE_W - 4
) (
  input  logic                                       clk,
  input  logic                                       rst_n,

  // Fill
  input  logic                                       fill_write,
  input  logic [3:0]                                 fill_set,
  input  logic [1:0]                                 fill_way,
  input  logic [TAG_W-1:0]                           fill_tag,

  // Victim
  input  logic                                       victim_take,
  input  logic [3:0]                                 victim_set,
  input  logic [1:0]                                 victim_way,

  // Flush
  input  logic                                       invalidate_all,

  output logic [L0_SETS-1:0][L0_WAYS-1:0]            tag_valid,
  output logic [L0_SETS-1:0][L0_WAYS-1:0][TAG_W-1:0] tag_value
);

  always_ff @(posedge clk) begin
    for (int set = 0; set < L0_SETS; set++) begin
      for (int way = 0; way < L0_WAYS; way++) begin
        if (!rst_n || invalidate_all) begin
          tag_valid[set][way] <= 1'b0;
        end else if (fill_write && fill_set == set[3:0] && fill_way == way[1:0]) begin
          tag_valid[set][way] <= 1'b1;
        end else if (victim_take && victim_set == set[3:0] && victim_way == way[1:0]) begin
          tag_valid[set][way] <= 1'b0;
        end
      end
    end
  end

  // Tag values carry no reset
  always_ff @(posedge clk) begin
    for (int set = 0; set < L0_SETS; set++) begin
      for (int way = 0; way < L0_WAYS; way++) begin
        if (fill_write && fill_set == set[3:0] && fill_way == way[1:0]) begin
          tag_value[set][way] <= fill_tag;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  for (genvar set = 0; set < L0_SETS; set++) begin : g_set
    for (genvar first = 0; first < L0_WAYS; first++) begin : g_first
      for (genvar second = first + 1; second < L0_WAYS; second++) begin : g_second
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
          tag_valid[set][first] && tag_valid[set][second] |-> tag_value[set][first] != tag_value[set][second])
          else $error("one line in two L0 ways");
      end
    end
  end

endmodule
