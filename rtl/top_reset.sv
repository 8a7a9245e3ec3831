// ============================================================================
// top_reset.sv : reset synchronizer and distribution pipeline
// ============================================================================

module top_reset #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              rst_pin_n,
  input  logic              test_mode,
  output logic [LEAVES-1:0] rst_n
);

  logic synced_n;
  logic [LEAVES-1:0] root_n;
  logic [LEAVES-1:0] branch_n;

  reset_sync u_sync (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (synced_n)
  );

  // Three stages after the synchronizer, one leaf per unit. Each leaf has
  // its own root flop: the test bypass can reach the root from the pin, so
  // every root must feed one flop alone, as a synchronizer's first stage does.
  always_ff @(posedge clk) begin
    root_n   <= {LEAVES{synced_n}};
    branch_n <= root_n;
    rst_n    <= branch_n;
  end

endmodule
