// ============================================================================
// four_state_mau.sv : top outputs known after reset, idle
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  `include "four_state_record.svh"

  localparam int      PARTITIONS  = 4;
  localparam realtime CORE_PERIOD = 0.666ns;
  localparam realtime RING_PERIOD = 4ns;
  localparam int      CORE_RESET  = 32;
  localparam int      RING_RESET  = 8;
  localparam int      IDLE_CYCLES = 400;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  bit   core_checking;
  bit   ring_checking;
  int   start_failures;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  logic [PARTITIONS-1:0] lkp_ready;
  logic [3:0]            fch_valid [PARTITIONS];
  logic [223:0]          fch_data  [PARTITIONS];
  logic                  l2_req_valid;
  logic [34:0]           l2_req_addr;
  logic [4:0]            l2_req_tag;
  logic                  l2_fill_credit;
  logic                  ring_out_valid;
  logic [47:0]           ring_out_data;
  logic [39:0]           scan_out;

  // Every payload input is unknown while its valid is low. The fabric
  // returns no request credit, so the link stays idle.
  mau dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .tp0_lkp_valid  ('0),
    .tp0_lkp_ready  (lkp_ready[0]),
    .tp0_lkp_data   ('x),
    .tp0_fch_valid  (fch_valid[0]),
    .tp0_fch_ready  (1'b1),
    .tp0_fch_data   (fch_data[0]),
    .tp1_lkp_valid  ('0),
    .tp1_lkp_ready  (lkp_ready[1]),
    .tp1_lkp_data   ('x),
    .tp1_fch_valid  (fch_valid[1]),
    .tp1_fch_ready  (1'b1),
    .tp1_fch_data   (fch_data[1]),
    .tp2_lkp_valid  ('0),
    .tp2_lkp_ready  (lkp_ready[2]),
    .tp2_lkp_data   ('x),
    .tp2_fch_valid  (fch_valid[2]),
    .tp2_fch_ready  (1'b1),
    .tp2_fch_data   (fch_data[2]),
    .tp3_lkp_valid  ('0),
    .tp3_lkp_ready  (lkp_ready[3]),
    .tp3_lkp_data   ('x),
    .tp3_fch_valid  (fch_valid[3]),
    .tp3_fch_ready  (1'b1),
    .tp3_fch_data   (fch_data[3]),
    .l2_req_valid   (l2_req_valid),
    .l2_req_addr    (l2_req_addr),
    .l2_req_tag     (l2_req_tag),
    .l2_req_credit  (1'b0),
    .l2_fill_valid  (1'b0),
    .l2_fill_tag    ('x),
    .l2_fill_data   ('x),
    .l2_fill_credit (l2_fill_credit),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('x),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(negedge core_clk) begin
    if (core_checking) begin
      for (int tp = 0; tp < PARTITIONS; tp++) begin
        note($sformatf("tp%0d_lkp_ready", tp), "control", $isunknown(lkp_ready[tp]));
        for (int lane = 0; lane < 4; lane++) begin
          note($sformatf("tp%0d_fch_valid[%0d]", tp, lane), "control", $isunknown(fch_valid[tp][lane]));
          if (fch_valid[tp][lane] === 1'b1)
            note($sformatf("tp%0d_fch_data lane %0d", tp, lane), "payload", $isunknown(fch_data[tp][56*lane +: 56]));
        end
      end
      note("l2_req_valid", "control", $isunknown(l2_req_valid));
      note("l2_fill_credit", "control", $isunknown(l2_fill_credit));
      if (l2_req_valid === 1'b1)
        note("l2 request", "payload", $isunknown({l2_req_addr, l2_req_tag}));
      note("scan_out", "test", $isunknown(scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      note("ring_out_valid", "control", $isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1)
        note("ring_out_data", "payload", $isunknown(ring_out_data));
    end
  end

  // ==========================================================================
  // Reset, idle run and verdict
  // ==========================================================================

  initial begin
    #(CORE_PERIOD / 4);
    if (!$isunknown(dut.gen_bank[0].u_bank.u_line.u_ram.mem[0]) ||
        !$isunknown(dut.gen_bank[0].u_bank.gen_tag[0].u_tag.u_ram.mem[0]) ||
        !$isunknown(dut.u_tp0.g_lane[0].u_lane.u_line.u_ram.mem[0])) begin
      $display("four-state: the memory models start known");
      start_failures++;
    end
  end

  // Both resets are asynchronous at the top. Each is released away from
  // the edges of its own clock.
  initial begin
    fork
      begin
        repeat (CORE_RESET) @(posedge core_clk);
        #(CORE_PERIOD / 4) core_rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (RING_RESET) @(posedge ring_clk);
        #(RING_PERIOD / 4) ring_rst_n = 1'b1;
        ring_checking = 1'b1;
      end
    join
    repeat (IDLE_CYCLES) @(posedge core_clk);

    if (verdict() + start_failures != 0) begin
      $display("four-state: FAIL");
      $error("four-state run failed");
    end else begin
      $display("four-state: PASS, mau outputs known for %0d core cycles after reset", IDLE_CYCLES);
    end
    $finish;
  end

endmodule
