// ============================================================================
// mem_l0_line.sv : L0 line copy, 64 x 256 single port
// ============================================================================

module mem_l0_line (
  input  logic          clk,
  input  logic          enable,
  input  logic          write,
  input  logic [5:0]    addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
