// ============================================================================
// scan_shift_mau.sv : scan shift testbench of the top netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_body.svh"

  // Shift mode, every functional input low
  mau dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .tp0_lkp_valid  ('0),
    .tp0_lkp_ready  (),
    .tp0_lkp_data   ('0),
    .tp0_fch_valid  (),
    .tp0_fch_ready  (1'b0),
    .tp0_fch_data   (),
    .tp1_lkp_valid  ('0),
    .tp1_lkp_ready  (),
    .tp1_lkp_data   ('0),
    .tp1_fch_valid  (),
    .tp1_fch_ready  (1'b0),
    .tp1_fch_data   (),
    .tp2_lkp_valid  ('0),
    .tp2_lkp_ready  (),
    .tp2_lkp_data   ('0),
    .tp2_fch_valid  (),
    .tp2_fch_ready  (1'b0),
    .tp2_fch_data   (),
    .tp3_lkp_valid  ('0),
    .tp3_lkp_ready  (),
    .tp3_lkp_data   ('0),
    .tp3_fch_valid  (),
    .tp3_fch_ready  (1'b0),
    .tp3_fch_data   (),
    .l2_req_valid   (),
    .l2_req_addr    (),
    .l2_req_tag     (),
    .l2_req_credit  (1'b0),
    .l2_fill_valid  (1'b0),
    .l2_fill_tag    ('0),
    .l2_fill_data   ('0),
    .l2_fill_credit (),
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
