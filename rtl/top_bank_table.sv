// ============================================================================
// top_bank_table.sv : bank miss table, flush and response decision
// ============================================================================

module top_bank_table
  import mau_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  // Fill check and tag write, cycle 1
  input  logic                  fill_valid,
  input  logic [1:0]            fill_entry,
  output logic                  fill_take,
  output logic [5:0]            fill_set,
  output logic [1:0]            fill_way,
  output logic [BANK_TAG_W-1:0] fill_tag,

  // Tag clear, cycle 1
  output logic                  clearing,
  output logic [5:0]            clear_set,

  // Fill line write, cycle 2
  input  logic                  written,
  input  logic [1:0]            written_entry,

  // Request at the tag compare, cycle 2
  input  logic [LINE_W-1:3]     s2_line,

  // Request at the decision, cycle 3
  input  logic                  s3_valid,
  input  logic [PARTITIONS-1:0] s3_lose_new,
  input  logic [1:0]            s3_part,
  input  logic                  s3_resend,
  input  logic                  s3_flush,
  input  logic                  s3_clearing,
  input  logic [LINE_W-1:0]     s3_line,
  input  logic                  s3_hit,
  input  logic [1:0]            s3_hit_way,
  output logic [1:0]            decide_kind,
  output logic [1:0]            decide_entry,
  output logic                  decide_data,

  // Claim, to the arbiter
  output logic                  claim_valid,
  output logic [1:0]            claim_part,

  // Line request to the L2 link
  output logic                  offer_valid,
  output logic [1:0]            offer_entry,
  output logic [LINE_W-1:0]     offer_line,
  input  logic                  offer_grant
);

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_REQUEST,
    ENTRY_FILL,
    ENTRY_GRANTED,
    ENTRY_RESEND
  } entry_state_t;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_CLEAR
  } flush_state_t;

  // Entries
  entry_state_t [BANK_ENTRIES-1:0]                 state;
  logic [BANK_ENTRIES-1:0][LINE_W-1:0]             line;
  logic [BANK_ENTRIES-1:0][1:0]                    way;
  logic [BANK_ENTRIES-1:0][PARTITIONS-1:0]         mask;
  logic [BANK_ENTRIES-1:0][PARTITIONS-1:0]         mask_next;

  // Flush
  flush_state_t                                    flush_state;
  logic [5:0]                                      clear_count;
  logic [PARTITIONS-1:0]                           recorded;
  logic [PARTITIONS-1:0]                           done;
  logic [PARTITIONS-1:0]                           record_now;

  // Decision
  logic [1:0]                                      request_entry;
  logic [PARTITIONS-1:0]                           part_bit;
  logic [BANK_ENTRIES-1:0]                         live;
  logic [BANK_ENTRIES-1:0]                         placed;
  logic                                            same_line;
  logic                                            same_set;
  logic [BANK_ENTRIES-1:0]                         line_match_next;
  logic [BANK_ENTRIES-1:0]                         set_match_next;
  logic [BANK_ENTRIES-1:0]                         line_match;
  logic [BANK_ENTRIES-1:0]                         set_match;
  logic [BANK_ENTRIES-1:0]                         match;
  logic                                            match_any;
  logic [1:0]                                      match_entry;
  logic                                            match_open;
  logic [BANK_WAYS-1:0]                            held_way;
  logic [BANK_WAYS-1:0]                            free_way;
  logic                                            free_entry_any;
  logic [1:0]                                      free_entry;
  logic [1:0]                                      victim;
  logic                                            clear_now;
  logic                                            serve;
  logic                                            join_entry;
  logic                                            allocate;
  logic                                            leave_mask;
  logic                                            flush_done;
  logic                                            flush_late;
  logic                                            flush_record;

  // Claim
  logic                                            claim_other;
  logic                                            claim_hard;
  logic [PARTITIONS-1:0]                           owed;
  logic [PARTITIONS-1:0]                           refused;
  logic [PARTITIONS-1:0]                           served;
  logic [1:0]                                      claim_next;

  // ==========================================================================
  // Fill check and tag write
  // ==========================================================================

  // A fill counts only for an entry whose L2 request is out.
  assign fill_take = fill_valid & (state[fill_entry] == ENTRY_FILL);
  assign fill_set  = line[fill_entry][8:3];
  assign fill_way  = way[fill_entry];
  assign fill_tag  = line[fill_entry][34:9];

  assign clearing  = flush_state == FLUSH_CLEAR;
  assign clear_set = clear_count;

  // ==========================================================================
  // Line request
  // ==========================================================================

  always_comb begin
    offer_valid   = 1'b0;
    request_entry = '0;
    for (int entry = BANK_ENTRIES - 1; entry >= 0; entry--) begin
      if (state[entry] == ENTRY_REQUEST) begin
        offer_valid   = 1'b1;
        request_entry = 2'(entry);
      end
    end
  end

  // The offered entry and its line are registered here, in step with the
  // link's copy of the offer, so the link's request select starts from
  // registers. The grant moves this registered entry, which the link keeps
  // from being granted twice before it leaves REQUEST.
  always_ff @(posedge core_clk) begin
    offer_entry <= request_entry;
    offer_line  <= line[request_entry];
  end

  // ==========================================================================
  // Table compare, cycle 2
  // ==========================================================================

  // Entry lines are compared a cycle ahead of the decision. An entry that the
  // request in front allocates at the same edge is matched by forwarding, and
  // an entry freed at that edge drops out by its state in cycle 3.
  assign same_line = s3_line[34:3] == s2_line[34:3];
  assign same_set  = s3_line[8:3] == s2_line[8:3];

  always_comb begin
    for (int entry = 0; entry < BANK_ENTRIES; entry++) begin
      live[entry]            = state[entry] != ENTRY_FREE;
      placed[entry]          = allocate & (free_entry == 2'(entry));
      line_match_next[entry] = (live[entry] & (line[entry][34:3] == s2_line[34:3]))
                             | (placed[entry] & same_line);
      set_match_next[entry]  = (live[entry] & (line[entry][8:3] == s2_line[8:3]))
                             | (placed[entry] & same_set);
    end
  end

  always_ff @(posedge core_clk) begin
    line_match <= line_match_next;
    set_match  <= set_match_next;
  end

  // ==========================================================================
  // Table lookup, cycle 3
  // ==========================================================================

  always_comb begin
    part_bit = '0;
    part_bit[s3_part] = 1'b1;
  end

  always_comb begin
    match_any      = 1'b0;
    match_entry    = '0;
    match_open     = 1'b0;
    held_way       = '0;
    free_entry_any = 1'b0;
    free_entry     = '0;
    for (int entry = 0; entry < BANK_ENTRIES; entry++) begin
      match[entry] = line_match[entry] & live[entry];
      match_any    = match_any | match[entry];
      match_entry  = match_entry | (2'(entry) & {2{match[entry]}});
      // A miss may join an entry only until its fill is granted.
      match_open   = match_open
                   | (match[entry] & ((state[entry] == ENTRY_REQUEST) | (state[entry] == ENTRY_FILL)));
      if (set_match[entry] && live[entry]) begin
        held_way[way[entry]] = 1'b1;
      end
    end
    for (int entry = BANK_ENTRIES - 1; entry >= 0; entry--) begin
      if (!live[entry]) begin
        free_entry_any = 1'b1;
        free_entry     = 2'(entry);
      end
    end
  end

  assign free_way = ~held_way;

  top_bank_plru u_plru (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .read_set  (s2_line[8:3]),
    .free_way  (free_way),
    .victim    (victim),
    .touch     (allocate | (serve & s3_hit)),
    .touch_set (s3_line[8:3]),
    .touch_way (allocate ? victim : s3_hit_way)
  );

  // ==========================================================================
  // Response decision, cycle 3
  // ==========================================================================

  // A request that was granted during the clear, or meets it here, read no
  // valid tags.
  assign clear_now = s3_clearing | clearing;
  assign serve     = s3_valid & ~s3_flush & ~clear_now;

  // Once the holder has been refused while it holds the claim, a request of
  // another partition may not take an entry or start a drain.
  assign claim_other = claim_valid & claim_hard & (claim_part != s3_part);

  // DATA from registers alone, for the return relays' take flags
  assign decide_data = serve & s3_hit;

  always_comb begin
    decide_kind  = RSP_RETRY;
    decide_entry = '0;
    join_entry   = 1'b0;
    allocate     = 1'b0;
    leave_mask   = 1'b0;
    flush_done   = 1'b0;
    flush_late   = 1'b0;
    flush_record = 1'b0;
    if (s3_valid && s3_flush) begin
      if (done[s3_part]) begin
        decide_kind = RSP_DONE;
        flush_done  = 1'b1;
      end else if (s3_clearing && !clearing) begin
        // It arrived during a clear that has ended since, so that clear
        // counts for it.
        flush_late = 1'b1;
      end else if (flush_state != FLUSH_IDLE || !claim_other) begin
        flush_record = ~recorded[s3_part];
      end
    end else if (serve && s3_hit) begin
      decide_kind = RSP_DATA;
      leave_mask  = match_any;
    end else if (serve && match_any) begin
      if (match_open) begin
        decide_kind  = RSP_WAIT;
        decide_entry = match_entry;
        join_entry   = 1'b1;
      end
    end else if (serve && flush_state == FLUSH_IDLE && !claim_other && free_entry_any && (|free_way)) begin
      decide_kind  = RSP_WAIT;
      decide_entry = free_entry;
      allocate     = 1'b1;
    end
  end

  // ==========================================================================
  // Claim
  // ==========================================================================

  // A partition whose new request or flush request gets RETRY is owed until
  // one of them is answered otherwise. The claim goes round the owed
  // partitions and gives the holder the slot. Once the holder is refused
  // again, no other partition takes an entry or starts a drain, so the live
  // entries, their fills and their resends run out and the holder's next
  // request is served.
  always_comb begin
    refused = s3_lose_new;
    served  = '0;
    if (s3_valid && !s3_resend) begin
      if (decide_kind == RSP_RETRY) begin
        refused = refused | part_bit;
      end else begin
        served = part_bit;
      end
    end
  end

  always_comb begin
    claim_next = claim_part;
    for (int step = PARTITIONS; step >= 1; step--) begin
      if (owed[2'(claim_part + 2'(step))]) begin
        claim_next = 2'(claim_part + 2'(step));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      owed        <= '0;
      claim_valid <= 1'b0;
      claim_hard  <= 1'b0;
      claim_part  <= '0;
    end else begin
      owed <= (owed | refused) & ~served;
      if (claim_valid) begin
        if (!owed[claim_part] || served[claim_part]) begin
          claim_valid <= 1'b0;
          claim_hard  <= 1'b0;
        end else if (refused[claim_part]) begin
          claim_hard <= 1'b1;
        end
      end else if (|owed) begin
        claim_valid <= 1'b1;
        claim_part  <= claim_next;
      end
    end
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  always_comb begin
    for (int entry = 0; entry < BANK_ENTRIES; entry++) begin
      mask_next[entry] = mask[entry];
      if (join_entry && match_entry == 2'(entry)) begin
        mask_next[entry] = mask[entry] | part_bit;
      end
      if (leave_mask && match_entry == 2'(entry)) begin
        mask_next[entry] = mask[entry] & ~part_bit;
      end
      if (allocate && free_entry == 2'(entry)) begin
        mask_next[entry] = part_bit;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= {BANK_ENTRIES{ENTRY_FREE}};
      mask  <= '0;
    end else begin
      mask <= mask_next;
      for (int entry = 0; entry < BANK_ENTRIES; entry++) begin
        case (state[entry])
          ENTRY_FREE: begin
            if (allocate && free_entry == 2'(entry)) begin
              state[entry] <= ENTRY_REQUEST;
            end
          end
          ENTRY_REQUEST: begin
            if (offer_grant && offer_entry == 2'(entry)) begin
              state[entry] <= ENTRY_FILL;
            end
          end
          ENTRY_FILL: begin
            if (fill_take && fill_entry == 2'(entry)) begin
              state[entry] <= ENTRY_GRANTED;
            end
          end
          ENTRY_GRANTED: begin
            if (written && written_entry == 2'(entry)) begin
              state[entry] <= ENTRY_RESEND;
            end
          end
          ENTRY_RESEND: begin
            if (mask_next[entry] == '0) begin
              state[entry] <= ENTRY_FREE;
            end
          end
          default: begin
            state[entry] <= ENTRY_FREE;
          end
        endcase
      end
    end
  end

  // A free entry takes the line and victim of every decision, so the late
  // allocation drives only the state.
  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < BANK_ENTRIES; entry++) begin
      if (!live[entry]) begin
        line[entry] <= s3_line;
        way[entry]  <= victim;
      end
    end
  end


  // ==========================================================================
  // Flush drain and tag clear
  // ==========================================================================

  assign record_now = flush_record ? part_bit : '0;

  // Every core reset starts with a clear, because the tag ways have no reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_CLEAR;
      clear_count <= '0;
      recorded    <= '0;
      done        <= '0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          recorded <= recorded | record_now;
          if (flush_record) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          recorded <= recorded | record_now;
          if (live == '0) begin
            flush_state <= FLUSH_CLEAR;
            clear_count <= '0;
          end
        end
        FLUSH_CLEAR: begin
          clear_count <= clear_count + 1'b1;
          if (clear_count == 6'(BANK_SETS - 1)) begin
            flush_state <= FLUSH_IDLE;
            recorded    <= '0;
          end else begin
            recorded <= recorded | record_now;
          end
        end
        default: begin
          flush_state <= FLUSH_CLEAR;
          clear_count <= '0;
        end
      endcase
      if (flush_state == FLUSH_CLEAR && clear_count == 6'(BANK_SETS - 1)) begin
        done <= (done | recorded | record_now) & ~(flush_done ? part_bit : '0);
      end else if (flush_done) begin
        done <= done & ~part_bit;
      end else if (flush_late) begin
        done <= done | part_bit;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  for (genvar first = 0; first < BANK_ENTRIES; first++) begin : gen_check
    for (genvar second = first + 1; second < BANK_ENTRIES; second++) begin : gen_pair
      assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
        !(live[first] && live[second] && line[first][34:3] == line[second][34:3]));
      assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
        !(live[first] && live[second] && line[first][8:3] == line[second][8:3]
          && way[first] == way[second]));
    end
  end

  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) !(serve && s3_resend && !s3_hit));
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) !offer_grant || state[offer_entry] == ENTRY_REQUEST);

endmodule
