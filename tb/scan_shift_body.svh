// ============================================================================
// scan_shift_body.svh : shift and compare through every scan chain
// ============================================================================

  // Chain table and clock gate probes of the netlist
  `include "chains.svh"

  localparam realtime PERIOD      = 10ns;
  localparam realtime RING_OFFSET = 3ns;
  localparam int      EXTRA       = 64;

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  int unsigned       seed;

  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A walking one, a walking zero, then pseudo-random bits that differ from
  // chain to chain.
  function automatic logic pattern(input int chain, input int index);
    logic [31:0] mixed;
    if (index < 8)
      return index == 0;
    if (index < 16)
      return index != 8;
    mixed = seed ^ (chain * 32'h9E37_79B9) ^ (index * 32'h85EB_CA6B);
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h7FEB_352D;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846C_A68B;
    mixed = mixed ^ (mixed >> 16);
    return mixed[0];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  int first_known [CHAINS];
  int mismatches  [CHAINS];
  int compared    [CHAINS];
  bit domain_done [2];

  // Bit i enters at edge i + 1, so after edge n the chain's last stage holds
  // bit n - LENGTH. Before that it holds a start value, which is unknown.
  task automatic shift_domain(input bit ring);
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (RING[chain] != ring)
        continue;
      first_known[chain] = -1;
      scan_in[chain] = pattern(chain, 0);
      if (2 * LENGTH[chain] + EXTRA > cycles)
        cycles = 2 * LENGTH[chain] + EXTRA;
    end

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      if (ring)
        @(negedge ring_clk);
      else
        @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (RING[chain] != ring)
          continue;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = edge_count;
        if (edge_count >= LENGTH[chain] && edge_count < 2 * LENGTH[chain] + EXTRA) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern(chain, edge_count - LENGTH[chain]) ^ INVERT[chain])) begin
            if (mismatches[chain] < 4)
              $display("chain %0d: edge %0d, scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], pattern(chain, edge_count - LENGTH[chain]) ^ INVERT[chain]);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
    end
    domain_done[ring] = 1'b1;
  endtask

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  int gate_input_edges  [GATES];
  int gate_output_edges [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    always @(posedge gate_input[gate])
      gate_input_edges[gate]++;
    always @(posedge gate_output[gate])
      gate_output_edges[gate]++;
  end

  // ==========================================================================
  // Run and verdict
  // ==========================================================================

  initial begin
    int failures;
    int shortest;
    int longest;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    scan_in = '0;
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join
    #(PERIOD);

    failures = 0;
    shortest = LENGTH[0];
    longest  = LENGTH[0];
    $display("chain  clock  length  seen  parity   compared  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %s   %6d  %4d  %s  %8d  %10d", chain, RING[chain] ? "ring" : "core", LENGTH[chain],
               first_known[chain], INVERT[chain] ? "inverts" : "same   ", compared[chain], mismatches[chain]);
      if (first_known[chain] != LENGTH[chain] || mismatches[chain] != 0 || compared[chain] != LENGTH[chain] + EXTRA)
        failures++;
      shortest = LENGTH[chain] < shortest ? LENGTH[chain] : shortest;
      longest  = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end

    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_input_edges[gate] == 0 || gate_output_edges[gate] != gate_input_edges[gate]) begin
        $display("clock gate %0d: %0d clock edges in, %0d out", gate, gate_input_edges[gate],
                 gate_output_edges[gate]);
        failures++;
      end
    end

    if (failures != 0) begin
      $display("scan shift: FAIL, %0d of %0d chains or clock gates wrong", failures, CHAINS + GATES);
      $error("scan shift failed");
    end else begin
      $display("scan shift: PASS, %0d chains of %0d to %0d flops, %0d clock gates transparent",
               CHAINS, shortest, longest, GATES);
    end
    $finish;
  end
