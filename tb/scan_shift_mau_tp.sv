// ============================================================================
// scan_shift_mau_tp.sv : scan shift testbench of the partition netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_body.svh"

  // Shift mode, every functional input low
  mau_tp dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .lkp_valid      ('0),
    .lkp_ready      (),
    .lkp_data       ('0),
    .fch_valid      (),
    .fch_ready      (1'b0),
    .fch_data       (),
    .miss_valid     (),
    .miss_resend    (),
    .miss_flush     (),
    .miss_bank      (),
    .miss_addr      (),
    .miss_id        (),
    .rsp_valid      (1'b0),
    .rsp_kind       ('0),
    .rsp_id         ('0),
    .rsp_entry      ('0),
    .rsp_data       ('0),
    .ntf_valid      (1'b0),
    .ntf_bank       ('0),
    .ntf_entry      ('0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
