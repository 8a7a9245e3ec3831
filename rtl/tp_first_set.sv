// ============================================================================
// tp_first_set.sv : lowest set bit, as one-hot and index
// ============================================================================

module tp_first_set #(
  parameter int INDEX_W = 6,
  parameter int WIDTH   = 1 << INDEX_W
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [WIDTH-1:0]   select,
  output logic [INDEX_W-1:0] index
);

  localparam int STAGES = INDEX_W;

  logic [WIDTH-1:0] prefix [STAGES+1];
  logic [WIDTH-1:0] lower;

  // Prefix OR in log depth, so the choice does not ripple through the bits
  assign prefix[0] = bits;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    assign prefix[stage + 1] = prefix[stage] | (prefix[stage] << (1 << stage));
  end

  assign lower  = {prefix[STAGES][WIDTH-2:0], 1'b0};
  assign select = bits & ~lower;
  assign found  = prefix[STAGES][WIDTH-1];

  always_comb begin
    for (int position = 0; position < INDEX_W; position++) begin
      index[position] = 1'b0;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (((bit_index >> position) & 1) == 1) begin
          index[position] = index[position] | select[bit_index];
        end
      end
    end
  end

endmodule
