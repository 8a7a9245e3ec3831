// ============================================================================
// four_state_mau_tp.sv : partition outputs known after reset, idle
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  `include "four_state_record.svh"

  localparam int      LANES       = 4;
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

  logic                 lkp_ready;
  logic [LANES-1:0]     fch_valid;
  logic [56*LANES-1:0]  fch_data;
  logic                 miss_valid;
  logic                 miss_resend;
  logic                 miss_flush;
  logic [2:0]           miss_bank;
  logic [34:0]          miss_addr;
  logic [3:0]           miss_id;
  logic                 ring_out_valid;
  logic [47:0]          ring_out_data;
  logic [7:0]           scan_out;

  // Every payload input is unknown while its valid is low.
  mau_tp #(.LANES(LANES)) dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .lkp_valid      ('0),
    .lkp_ready      (lkp_ready),
    .lkp_data       ('x),
    .fch_valid      (fch_valid),
    .fch_ready      (1'b1),
    .fch_data       (fch_data),
    .miss_valid     (miss_valid),
    .miss_resend    (miss_resend),
    .miss_flush     (miss_flush),
    .miss_bank      (miss_bank),
    .miss_addr      (miss_addr),
    .miss_id        (miss_id),
    .rsp_valid      (1'b0),
    .rsp_kind       ('x),
    .rsp_id         ('x),
    .rsp_entry      ('x),
    .rsp_data       ('x),
    .ntf_valid      (1'b0),
    .ntf_bank       ('x),
    .ntf_entry      ('x),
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
      note("lkp_ready", "control", $isunknown(lkp_ready));
      note("miss_valid", "control", $isunknown(miss_valid));
      for (int lane = 0; lane < LANES; lane++) begin
        note($sformatf("fch_valid[%0d]", lane), "control", $isunknown(fch_valid[lane]));
        if (fch_valid[lane] === 1'b1)
          note($sformatf("fch_data lane %0d", lane), "payload", $isunknown(fch_data[56*lane +: 56]));
      end
      if (miss_valid === 1'b1)
        note("miss request", "payload", $isunknown({miss_resend, miss_flush, miss_bank, miss_addr, miss_id}));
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

  // The memory models must start unknown, or the run proves nothing about
  // reads of unwritten words.
  initial begin
    #(CORE_PERIOD / 4);
    if (!$isunknown(dut.g_lane[0].u_lane.u_line.u_ram.mem[0]) ||
        !$isunknown(dut.g_lane[0].u_park.u_buffer.u_regfile.mem[0])) begin
      $display("four-state: the memory models start known");
      start_failures++;
    end
  end

  // Both resets are synchronous here, so each is released just after an
  // edge of its own clock.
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
      $display("four-state: PASS, mau_tp outputs known for %0d core cycles after reset", IDLE_CYCLES);
    end
    $finish;
  end

endmodule
