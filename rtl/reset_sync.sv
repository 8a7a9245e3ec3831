// ============================================================================
// reset_sync.sv : reset input synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // No reset on these flops: they take the pin's level within two edges.
  always_ff @(posedge clk) begin
    first_stage  <= rst_pin_n;
    second_stage <= first_stage;
  end

  // Test mode hands the reset straight to the tester.
  assign rst_n = test_mode ? rst_pin_n : second_stage;

endmodule
