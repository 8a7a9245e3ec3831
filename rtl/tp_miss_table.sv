// ============================================================================
// tp_miss_table.sv : miss entries, victim choice and miss register
// ============================================================================

module tp_miss_table
  import mau_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Allocation
  input  logic                                alloc,
  input  logic [LINE_W-1:0]                   alloc_line,
  input  logic [BANK_W-1:0]                   alloc_bank,
  output logic                                spare_valid,
  output logic [MISS_ID_W-1:0]                spare_id,

  // Entry state
  output logic [MISS_ENTRIES-1:0]             entry_matchable,
  output logic [MISS_ENTRIES-1:0]             entry_filled,
  output logic [MISS_ENTRIES-1:0][LINE_W-1:0] entry_line,
  output logic [MISS_ENTRIES-1:0][5:0]        entry_address,
  output logic                                entries_free,
  input  logic [MISS_ENTRIES-1:0]             entry_parked,

  // Ways in use by the lanes
  input  logic [LANES-1:0]                    t_hit_held,
  input  logic [LANES-1:0][5:0]               t_address,
  input  logic [L0_SETS-1:0][L0_WAYS-1:0]     tag_valid,

  // Fill register
  input  logic                                fill_valid,
  input  logic                                entry_rsp_valid,
  input  logic [1:0]                          rsp_kind_q,
  input  logic [MISS_ID_W-1:0]                rsp_id_q,
  input  logic [1:0]                          rsp_entry_q,
  input  logic                                ntf_valid_q,
  input  logic [BANK_W-1:0]                   ntf_bank_q,
  input  logic [1:0]                          ntf_entry_q,
  output logic [5:0]                          fill_address,
  output logic [LINE_W-5:0]                   fill_tag,

  // Flush requests
  input  logic                                flush_request_valid,
  input  logic [BANK_W-1:0]                   flush_request_bank,

  // Victim
  output logic                                victim_take,
  output logic [3:0]                          victim_set,
  output logic [1:0]                          victim_way,
  output logic                                victim_take_q,
  output logic [3:0]                          victim_set_q,
  output logic [1:0]                          victim_way_q,

  // Miss port
  output logic                                miss_valid,
  output logic                                miss_resend,
  output logic                                miss_flush,
  output logic [BANK_W-1:0]                   miss_bank,
  output logic [LINE_W-1:0]                   miss_addr,
  output logic [MISS_ID_W-1:0]                miss_id
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    FREE,
    NEW,
    SEND,
    SENT,
    WAIT,
    FILLED,
    DRAIN
  } state_t;

  state_t [MISS_ENTRIES-1:0]              state;
  logic   [MISS_ENTRIES-1:0][BANK_W-1:0]  entry_bank;
  logic   [MISS_ENTRIES-1:0][1:0]         entry_way;
  logic   [MISS_ENTRIES-1:0][1:0]         bank_entry;
  logic   [MISS_ENTRIES-1:0]              resend;

  logic   [MISS_ENTRIES-1:0]              free;
  logic   [MISS_ENTRIES-1:0]              has_way;
  logic   [MISS_ENTRIES-1:0]              taken;
  logic   [MISS_ENTRIES-1:0]              spare_select;
  logic                                   again_found;
  logic   [MISS_ENTRIES-1:0]              resend_select_unused;
  logic                                   resend_found;
  logic   [MISS_ID_W-1:0]                 resend_id;
  logic   [MISS_ID_W-1:0]                 again_id;
  logic                                   new_found;
  logic   [MISS_ENTRIES-1:0]              new_select_unused;
  logic   [MISS_ID_W-1:0]                 new_id;

  logic   [L0_SETS-1:0][L0_WAYS-1:0]      way_busy;
  logic   [MISS_ENTRIES-1:0]              way_open;
  logic   [MISS_ENTRIES-1:0]              pick_again;
  logic   [MISS_ENTRIES-1:0]              pick_new;
  logic                                   pick_early;
  logic                                   pick_early_first;
  logic   [MISS_ID_W-1:0]                 pick_early_id;
  logic                                   pick_valid;
  logic                                   pick_first;
  logic   [MISS_ID_W-1:0]                 pick_id;
  logic                                   pick_resend;
  logic   [LINE_W-1:0]                    pick_line;
  logic   [BANK_W-1:0]                    pick_bank;
  logic                                   send_valid;
  logic   [L0_WAYS-1:0]                   open_ways;
  logic   [L0_WAYS-1:0]                   empty_ways;
  logic   [L0_WAYS-1:0]                   victim_pool;
  logic   [L0_SETS-1:0][1:0]              victim_pointer;

  logic   [MISS_ENTRIES-1:0]              notified;

  logic   [MISS_ENTRIES-1:0]              refused;
  logic   [BANKS-1:0]                     bank_blocked;
  logic   [MISS_ID_W-1:0]                 again_pointer;
  logic   [MISS_ENTRIES-1:0]              again_turn;
  logic                                   turn_found;
  logic   [MISS_ENTRIES-1:0]              turn_select_unused;
  logic   [MISS_ID_W-1:0]                 turn_id;
  logic                                   any_found;
  logic   [MISS_ENTRIES-1:0]              any_select_unused;
  logic   [MISS_ID_W-1:0]                 any_id;

  // --------------------------------------------------------------------------
  // Entry views
  // --------------------------------------------------------------------------

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      free[entry]            = state[entry] == FREE;
      has_way[entry]         = !(state[entry] == FREE || state[entry] == NEW);
      entry_matchable[entry] = !(state[entry] == FREE || state[entry] == DRAIN);
      entry_filled[entry]    = state[entry] == FILLED || state[entry] == DRAIN;
      entry_address[entry]   = {entry_line[entry][3:0], entry_way[entry]};
    end
  end

  assign entries_free = &free;

  // --------------------------------------------------------------------------
  // Spare entry
  // --------------------------------------------------------------------------

  tp_first_set #(
    .INDEX_W (MISS_ID_W)
  ) u_spare (
    .bits   (free),
    .found  (spare_valid),
    .select (spare_select),
    .index  (spare_id)
  );

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      taken[entry] = alloc && spare_select[entry];
    end
  end

  // --------------------------------------------------------------------------
  // Ways in use
  // --------------------------------------------------------------------------

  // An entry holds its way from its first send to its last reissue, and a lane
  // holds the way of its registered hit until the data read.
  always_comb begin
    way_busy = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (has_way[entry]) begin
        way_busy[entry_line[entry][3:0]][entry_way[entry]] = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (t_hit_held[lane]) begin
        way_busy[t_address[lane][5:2]][t_address[lane][1:0]] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Miss register choice
  // --------------------------------------------------------------------------

  // The choice takes two cycles. An entry is picked one cycle ahead from
  // registered state, and its victim way is chosen when it goes to the miss
  // register. A new entry is picked only while its set had an open way in the
  // last cycle, so one that waits for a way stays in its entry and others pass
  // it. An entry allocated in this cycle can be picked at once.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (!rst_n) begin
        way_open[entry] <= 1'b0;
      end else begin
        way_open[entry] <= state[entry] == NEW && !(&way_busy[entry_line[entry][3:0]]);
      end
    end
  end

  // A bank that refused a new request of this partition gets no new line
  // from it until every refused request to it has been answered otherwise.
  // The bank's claim then serves the partition's refused requests, which a
  // stream of its own new lines would otherwise overtake.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (!rst_n || spare_select[entry]) begin
        refused[entry] <= 1'b0;
      end else if (entry_rsp_valid && rsp_id_q == entry[MISS_ID_W-1:0]) begin
        refused[entry] <= rsp_kind_q == RSP_RETRY && !resend[entry];
      end
    end
  end

  always_comb begin
    bank_blocked = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (refused[entry]) begin
        bank_blocked[entry_bank[entry]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      pick_again[entry] = state[entry] == SEND && !(pick_valid && pick_id == entry[MISS_ID_W-1:0]);
      pick_new[entry]   = state[entry] == NEW && way_open[entry] && !bank_blocked[entry_bank[entry]]
                       && !(pick_valid && pick_id == entry[MISS_ID_W-1:0]);
    end
  end

  // Repeats take turns: the search starts after the last entry picked to
  // repeat, so every waiting entry is picked before any is picked twice.
  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      again_turn[entry] = pick_again[entry] && entry[MISS_ID_W-1:0] >= again_pointer;
    end
  end

  tp_first_set #(
    .INDEX_W (MISS_ID_W)
  ) u_pick_turn (
    .bits   (again_turn),
    .found  (turn_found),
    .select (turn_select_unused),
    .index  (turn_id)
  );

  tp_first_set #(
    .INDEX_W (MISS_ID_W)
  ) u_pick_again (
    .bits   (pick_again),
    .found  (any_found),
    .select (any_select_unused),
    .index  (any_id)
  );

  assign again_found = any_found;
  assign again_id    = turn_found ? turn_id : any_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      again_pointer <= '0;
    end else if (again_found && !resend_found) begin
      again_pointer <= again_id + 1'b1;
    end
  end

  tp_first_set #(
    .INDEX_W (MISS_ID_W)
  ) u_pick_new (
    .bits   (pick_new),
    .found  (new_found),
    .select (new_select_unused),
    .index  (new_id)
  );

  // Resends go first. A resend frees a bank entry that other partitions
  // wait on, so a retry stream of lower entries must never hold it back.
  tp_first_set #(
    .INDEX_W (MISS_ID_W)
  ) u_pick_resend (
    .bits   (pick_again & resend),
    .found  (resend_found),
    .select (resend_select_unused),
    .index  (resend_id)
  );

  assign pick_early       = again_found || new_found;
  assign pick_early_first = !again_found;
  assign pick_early_id    = resend_found ? resend_id : (again_found ? again_id : new_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_early || alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_early) begin
      pick_first  <= pick_early_first;
      pick_id     <= pick_early_id;
      pick_resend <= resend[pick_early_id] && !pick_early_first;
      pick_line   <= entry_line[pick_early_id];
      pick_bank   <= entry_bank[pick_early_id];
    end else begin
      pick_first  <= 1'b1;
      pick_id     <= spare_id;
      pick_resend <= 1'b0;
      pick_line   <= alloc_line;
      pick_bank   <= alloc_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Victim choice
  // --------------------------------------------------------------------------

  // An empty way goes first, then the first open way from the set's pointer.
  assign victim_set  = pick_line[3:0];
  assign open_ways   = ~way_busy[victim_set];
  assign empty_ways  = open_ways & ~tag_valid[victim_set];
  assign victim_pool = (|empty_ways) ? empty_ways : open_ways;

  always_comb begin
    logic [1:0] candidate;
    logic       found;
    found      = 1'b0;
    victim_way = '0;
    for (int step = 0; step < L0_WAYS; step++) begin
      candidate = victim_pointer[victim_set] + step[1:0];
      if (!found && victim_pool[candidate]) begin
        found      = 1'b1;
        victim_way = candidate;
      end
    end
  end

  assign send_valid  = pick_valid && !flush_request_valid
                    && (!pick_first || ((|open_ways) && !bank_blocked[pick_bank]));
  assign victim_take = send_valid && pick_first;

  always_ff @(posedge clk) begin
    for (int set = 0; set < L0_SETS; set++) begin
      if (!rst_n) begin
        victim_pointer[set] <= '0;
      end else if (victim_take && victim_set == set[3:0]) begin
        victim_pointer[set] <= victim_way + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_take_q <= 1'b0;
    end else begin
      victim_take_q <= victim_take;
    end
  end

  always_ff @(posedge clk) begin
    victim_set_q <= victim_set;
    victim_way_q <= victim_way;
  end

  // --------------------------------------------------------------------------
  // Miss register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid  <= 1'b0;
      miss_flush  <= 1'b0;
      miss_resend <= 1'b0;
    end else begin
      miss_valid  <= flush_request_valid || send_valid;
      miss_flush  <= flush_request_valid;
      miss_resend <= send_valid && pick_resend;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_request_valid) begin
      miss_bank <= flush_request_bank;
      miss_addr <= '0;
      miss_id   <= '0;
    end else begin
      miss_bank <= pick_bank;
      miss_addr <= pick_line;
      miss_id   <= pick_id;
    end
  end

  // --------------------------------------------------------------------------
  // Entry states
  // --------------------------------------------------------------------------

  // A WAIT and its notify may arrive together.
  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      notified[entry] = ntf_valid_q && ntf_bank_q == entry_bank[entry]
                     && ntf_entry_q == (state[entry] == WAIT ? bank_entry[entry] : rsp_entry_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (!rst_n) begin
        state[entry] <= FREE;
      end else begin
        case (state[entry])
          FREE: begin
            if (taken[entry]) begin
              state[entry] <= NEW;
            end
          end
          NEW, SEND: begin
            if (send_valid && pick_id == entry[MISS_ID_W-1:0]) begin
              state[entry] <= SENT;
            end
          end
          SENT: begin
            if (entry_rsp_valid && rsp_id_q == entry[MISS_ID_W-1:0]) begin
              case (rsp_kind_q)
                RSP_DATA: state[entry] <= FILLED;
                RSP_WAIT: state[entry] <= notified[entry] ? SEND : WAIT;
                default:  state[entry] <= SEND;
              endcase
            end
          end
          WAIT: begin
            if (notified[entry]) begin
              state[entry] <= SEND;
            end
          end
          FILLED: begin
            state[entry] <= DRAIN;
          end
          default: begin
            if (!entry_parked[entry]) begin
              state[entry] <= FREE;
            end
          end
        endcase
      end
    end
  end

  // The first free entry takes the allocating lane's line in every cycle, so
  // the allocation decision drives only the state.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (spare_select[entry]) begin
        entry_line[entry] <= alloc_line;
        entry_bank[entry] <= alloc_bank;
      end
      if (victim_take && pick_id == entry[MISS_ID_W-1:0]) begin
        entry_way[entry] <= victim_way;
      end
      if (entry_rsp_valid && rsp_id_q == entry[MISS_ID_W-1:0] && rsp_kind_q == RSP_WAIT) begin
        bank_entry[entry] <= rsp_entry_q;
      end
    end
  end

  // A notify turns every later request of the entry into a resend.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (spare_select[entry]) begin
        resend[entry] <= 1'b0;
      end else if (notified[entry] && (state[entry] == WAIT || (state[entry] == SENT && entry_rsp_valid
                   && rsp_id_q == entry[MISS_ID_W-1:0] && rsp_kind_q == RSP_WAIT))) begin
        resend[entry] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------

  assign fill_address = entry_address[rsp_id_q];
  assign fill_tag     = entry_line[rsp_id_q][LINE_W-1:4];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_held
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      fill_valid && t_hit_held[lane] |-> t_address[lane] != fill_address)
      else $error("fill over a way held as a registered hit");
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    entry_rsp_valid |-> state[rsp_id_q] == SENT)
    else $error("response for an entry not sent");

  for (genvar first = 0; first < MISS_ENTRIES; first++) begin : g_unique
    for (genvar second = first + 1; second < MISS_ENTRIES; second++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        entry_matchable[first] && entry_matchable[second] |-> entry_line[first] != entry_line[second])
        else $error("two miss entries for one line");
    end
  end

endmodule
