// ============================================================================
// tp_park.sv : lane park buffer, entry lists and reissue
// ============================================================================

module tp_park
  import mau_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Park write
  input  logic                              write_request,
  input  logic [63:0]                       write_word,
  input  logic                              park_go,
  input  logic [MISS_ID_W-1:0]              park_entry,
  output logic                              slot_free,

  // Entries
  input  logic                              early_valid,
  input  logic [MISS_ID_W-1:0]              early_id,
  input  logic [MISS_ENTRIES-1:0]           entry_filled,
  input  logic [MISS_ENTRIES-1:0][5:0]      entry_address,
  input  logic                              fill_valid,
  input  logic                              fill_next,
  input  logic [MISS_ID_W-1:0]              fill_id,

  // Read results
  output logic [63:0]                       rdata,
  output logic [56:0]                       bypass_word,
  output logic                              bypass_ready,
  output logic                              bypass_line,
  output logic                              reissue_ready,
  output logic [5:0]                        reissue_address,
  input  logic                              bypass_go,
  input  logic                              reissue_go,

  output logic [MISS_ENTRIES-1:0]           entry_parked,
  output logic                              empty
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  localparam int COUNT_W = 7;

  logic [PARK_DEPTH-1:0]                    slot_valid;
  logic [PARK_DEPTH-1:0][MISS_ID_W-1:0]     slot_entry;
  logic [PARK_DEPTH-1:0]                    slot_ready;

  logic [5:0]                               free_slot;
  logic [PARK_DEPTH-1:0]                    free_select;

  logic [MISS_ENTRIES-1:0][COUNT_W-1:0]     entry_count;
  logic [MISS_ENTRIES-1:0][5:0]             first_slot;

  logic                                     parked_q;
  logic [5:0]                               parked_slot_q;
  logic [MISS_ID_W-1:0]                     parked_entry_q;

  logic                                     bypass_read;
  logic                                     bypass_pending;
  logic [5:0]                               bypass_slot_q;
  logic [MISS_ID_W-1:0]                     bypass_entry_q;
  logic [5:0]                               bypass_slot;
  logic [MISS_ID_W-1:0]                     bypass_entry;

  logic [PARK_DEPTH-1:0]                    reissue_candidate;
  logic [PARK_DEPTH-1:0]                    reissue_select;
  logic [PARK_DEPTH-1:0]                    reissue_select_q;
  logic                                     reissue_read;
  logic [5:0]                               reissue_slot;
  logic [MISS_ID_W-1:0]                     reissue_entry;
  logic [5:0]                               reissue_slot_q;
  logic [MISS_ID_W-1:0]                     reissue_entry_q;

  logic                                     read_enable;
  logic [5:0]                               read_slot;
  logic                                     pop;
  logic [5:0]                               pop_slot;
  logic [MISS_ID_W-1:0]                     pop_entry;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // The word is written into the free slot while the miss check decides, and
  // the slot is taken only with park_go.
  mem_park u_buffer (
    .clk        (clk),
    .read       (read_enable),
    .read_addr  (read_slot),
    .rdata      (rdata),
    .write      (write_request && slot_free),
    .write_addr (free_slot),
    .wdata      (write_word)
  );

  // The bypass word is read two cycles ahead of its fill and held here, so
  // that a reissue read can use the port in between.
  always_ff @(posedge clk) begin
    bypass_word <= rdata[56:0];
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  tp_first_set #(
    .INDEX_W (6)
  ) u_free_slot (
    .bits   (~slot_valid),
    .found  (slot_free),
    .select (free_select),
    .index  (free_slot)
  );

  assign pop       = bypass_go || reissue_go;
  assign pop_slot  = bypass_go ? bypass_slot : reissue_slot_q;
  assign pop_entry = bypass_go ? bypass_entry : reissue_entry_q;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PARK_DEPTH; slot++) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
      end else if (park_go && free_select[slot]) begin
        slot_valid[slot] <= 1'b1;
      end else if (pop && pop_slot == slot[5:0]) begin
        slot_valid[slot] <= 1'b0;
      end
    end
  end

  // The free slot takes the entry in every cycle, so park_go drives only the
  // valid bits.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PARK_DEPTH; slot++) begin
      if (free_select[slot]) begin
        slot_entry[slot] <= park_entry;
      end
    end
  end

  // A slot is ready for reissue once its entry is filled: at the fill for the
  // slots parked by then, or one cycle after a park on a filled entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_q <= 1'b0;
    end else begin
      parked_q <= park_go;
    end
  end

  always_ff @(posedge clk) begin
    parked_slot_q  <= free_slot;
    parked_entry_q <= park_entry;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PARK_DEPTH; slot++) begin
      if (!rst_n || (park_go && free_select[slot])) begin
        slot_ready[slot] <= 1'b0;
      end else if (fill_valid && slot_valid[slot] && slot_entry[slot] == fill_id) begin
        slot_ready[slot] <= 1'b1;
      end else if (parked_q && parked_slot_q == slot[5:0] && entry_filled[parked_entry_q]) begin
        slot_ready[slot] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry lists
  // --------------------------------------------------------------------------

  // Each slot names its miss entry, and the slots that name one entry form
  // that entry's list in this lane. The list keeps a count and its first slot.
  // Both follow the registered park, one cycle after it, to keep the miss
  // check's decision off their logic.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (!rst_n) begin
        entry_count[entry] <= '0;
      end else begin
        case ({parked_q && parked_entry_q == entry[MISS_ID_W-1:0], pop && pop_entry == entry[MISS_ID_W-1:0]})
          2'b10:   entry_count[entry] <= entry_count[entry] + 1'b1;
          2'b01:   entry_count[entry] <= entry_count[entry] - 1'b1;
          default: entry_count[entry] <= entry_count[entry];
        endcase
      end
    end
  end

  // No lookup leaves an entry's list before its fill, so the first slot stays
  // valid for the bypass until then.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (parked_q && parked_entry_q == entry[MISS_ID_W-1:0] && entry_count[entry] == '0) begin
        first_slot[entry] <= parked_slot_q;
      end
    end
  end

  // The park still on its way into the count keeps the entry live.
  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      entry_parked[entry] = entry_count[entry] != '0
                         || (parked_q && parked_entry_q == entry[MISS_ID_W-1:0]);
    end
  end

  assign empty = !(|slot_valid);

  // --------------------------------------------------------------------------
  // Read choice
  // --------------------------------------------------------------------------

  // Two cycles ahead of a response, the first lookup of its entry is read for
  // the fill bypass. Otherwise a ready lookup is read for reissue, other than
  // the one whose reissue is tried in this cycle.
  assign bypass_read = early_valid && entry_count[early_id] != '0;

  always_comb begin
    for (int slot = 0; slot < PARK_DEPTH; slot++) begin
      reissue_candidate[slot] = slot_valid[slot] && slot_ready[slot] && !reissue_select_q[slot];
    end
  end

  tp_first_set #(
    .INDEX_W (6)
  ) u_reissue_slot (
    .bits   (reissue_candidate),
    .found  (reissue_read),
    .select (reissue_select),
    .index  (reissue_slot)
  );

  always_comb begin
    reissue_entry = '0;
    for (int slot = 0; slot < PARK_DEPTH; slot++) begin
      if (reissue_select[slot]) begin
        reissue_entry = reissue_entry | slot_entry[slot];
      end
    end
  end

  assign read_enable = bypass_read || reissue_read;
  assign read_slot   = bypass_read ? first_slot[early_id] : reissue_slot;

  // --------------------------------------------------------------------------
  // Read stages
  // --------------------------------------------------------------------------

  // A second copy of bypass_ready drives the 256 line selects, so that the
  // key index select on the fetch path sees a light load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_pending   <= 1'b0;
      bypass_ready     <= 1'b0;
      bypass_line      <= 1'b0;
      reissue_ready    <= 1'b0;
      reissue_select_q <= '0;
    end else begin
      bypass_pending   <= bypass_read;
      bypass_ready     <= bypass_pending && fill_next;
      bypass_line      <= bypass_pending && fill_next;
      reissue_ready    <= reissue_read && !bypass_read;
      reissue_select_q <= bypass_read ? '0 : reissue_select;
    end
  end

  always_ff @(posedge clk) begin
    bypass_slot_q   <= first_slot[early_id];
    bypass_entry_q  <= early_id;
    bypass_slot     <= bypass_slot_q;
    bypass_entry    <= bypass_entry_q;
    reissue_slot_q  <= reissue_slot;
    reissue_entry_q <= reissue_entry;
  end

  assign reissue_address = entry_address[reissue_entry_q];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pop |-> slot_valid[pop_slot] && slot_entry[pop_slot] == pop_entry && entry_parked[pop_entry])
    else $error("park pop of an empty slot or list");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bypass_read |-> slot_valid[first_slot[early_id]] && slot_entry[first_slot[early_id]] == early_id)
    else $error("bypass read of a slot outside its entry's list");

endmodule
