// ============================================================================
// tp_tag_lookup.sv : L0 tag compare and hit way encode
// ============================================================================

module tp_tag_lookup
  import mau_pkg::*;
#(
  parameter int TAG_W = LINE_W - 4
) (
  input  logic [LINE_W-1:0]                          line,
  input  logic [L0_SETS-1:0][L0_WAYS-1:0]            tag_valid,
  input  logic [L0_SETS-1:0][L0_WAYS-1:0][TAG_W-1:0] tag_value,
  output logic                                       hit,
  output logic [1:0]                                 hit_way
);

  logic [3:0]                        set;
  logic [L0_WAYS-1:0]                row_valid;
  logic [L0_WAYS-1:0][TAG_W-1:0]     row_value;
  logic [L0_WAYS-1:0]                way_hit;

  assign set       = l0_set_of(line);
  assign row_valid = tag_valid[set];
  assign row_value = tag_value[set];

  // Compare
  always_comb begin
    for (int way = 0; way < L0_WAYS; way++) begin
      way_hit[way] = row_valid[way] && (row_value[way] == line[LINE_W-1:4]);
    end
  end

  // Way encode, one-hot by construction
  assign hit        = |way_hit;
  assign hit_way[0] = way_hit[1] | way_hit[3];
  assign hit_way[1] = way_hit[2] | way_hit[3];

endmodule
