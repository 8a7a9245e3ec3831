// ============================================================================
// tp_miss_check.sv : pending-line match, lane merge and allocation
// ============================================================================

module tp_miss_check
  import mau_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic [LANES-1:0]                    t_miss,
  input  logic [LANES-1:0][LINE_W-1:0]        t_line,
  input  logic [LANES-1:0]                    slot_free,
  input  logic [MISS_ENTRIES-1:0]             entry_matchable,
  input  logic [MISS_ENTRIES-1:0][LINE_W-1:0] entry_line,
  input  logic                                spare_valid,
  input  logic [MISS_ID_W-1:0]                spare_id,
  output logic [LANES-1:0]                    park_go,
  output logic [LANES-1:0][MISS_ID_W-1:0]     park_entry,
  output logic                                alloc,
  output logic [LINE_W-1:0]                   alloc_line,
  output logic [BANK_W-1:0]                   alloc_bank
);

  logic [LANES-1:0][MISS_ENTRIES-1:0] match;
  logic [LANES-1:0]                   matched;
  logic [LANES-1:0][MISS_ID_W-1:0]    matched_id;
  logic [LANES-1:0]                   need;
  logic [LANES-1:0]                   leader;
  logic [LANES-1:0]                   with_leader;

  // --------------------------------------------------------------------------
  // Pending-line match
  // --------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      matched_id[lane] = '0;
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        match[lane][entry] = entry_matchable[entry] && entry_line[entry] == t_line[lane];
        if (match[lane][entry]) begin
          matched_id[lane] = matched_id[lane] | entry[MISS_ID_W-1:0];
        end
      end
      matched[lane] = |match[lane];
      need[lane]    = t_miss[lane] && !matched[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Lane merge and allocation
  // --------------------------------------------------------------------------

  // One entry is allocated a cycle, by the lowest lane that needs one and can
  // park. Lanes of the same line park on it, and lanes of other new lines try
  // again from the retry register.
  always_comb begin
    leader = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (need[lane] && slot_free[lane]) begin
        leader       = '0;
        leader[lane] = 1'b1;
      end
    end
  end

  assign alloc = (|leader) && spare_valid;

  // The bank of every lane's line is formed beside the match, off its path.
  always_comb begin
    alloc_line = '0;
    alloc_bank = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (leader[lane]) begin
        alloc_line = alloc_line | t_line[lane];
        alloc_bank = alloc_bank | bank_of(t_line[lane]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      with_leader[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (leader[other] && (other == lane || t_line[other] == t_line[lane])) begin
          with_leader[lane] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Park decision
  // --------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      park_go[lane]    = t_miss[lane] && slot_free[lane] && (matched[lane] || (alloc && with_leader[lane]));
      park_entry[lane] = matched[lane] ? matched_id[lane] : spare_id;
    end
  end

endmodule
