// ============================================================================
// top_bench_tp.sv : texture processor driver, fetch sink and scoreboard
// ============================================================================

`timescale 1ns/1ps

module top_bench_tp
  import mau_ref_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  bit           start_state,
  input  logic [1:0]   partition,
  output logic [3:0]   lkp_valid,
  input  logic         lkp_ready,
  output logic [215:0] lkp_data,
  input  logic [3:0]   fch_valid,
  output logic         fch_ready,
  input  logic [223:0] fch_data,

  // Settings and descriptors in force
  input  int           ready_percent,
  input  int           present_percent,
  input  int           progress_limit,
  input  descriptor_t  descriptor [8],
  input  descriptor_t  alternate [8],
  input  bit           alternate_on [8],
  input  int unsigned  generation,
  input  int unsigned  old_generation,
  input  bit           generation_either,

  // Counts
  output longint       accepted_total,
  output longint       fetched_total,
  output longint       accepted_since_reset,
  output longint       distinct_since_reset,
  output int           pending_count,
  output int           errors,
  output int           last_latency [4],
  output longint       last_fetch_cycle [4],
  output int           worst_latency
);

  // Reset grace: outputs are judged only this many cycles after the reset pin falls.
  localparam int RESET_GRACE = 8;

  // ==========================================================================
  // Model state
  // ==========================================================================

  lookup_t     lane_queue [4][$];
  lookup_t     stream_pool [$];
  int          stream_left;

  bit          presented  [4];
  lookup_t     presenting [4];
  logic [7:0]  next_ticket [4];

  bit          busy        [4][256];
  fetch_t      expect_main [4][256];
  fetch_t      expect_other[4][256];
  bit          either      [4][256];
  longint      accept_cycle[4][256];
  logic [34:0] line_of     [4][256];
  lookup_t     lookup_of   [4][256];
  descriptor_t used_of     [4][256];

  bit          hold_last   [4];
  logic [55:0] held_data   [4];
  longint      first_seen  [4][256];

  bit          needed_lines [logic [34:0]];
  bit          present_lines [logic [34:0]];

  // A variable bound keeps the simulator from unrolling the lane loops.
  int          lane_count = 4;
  longint      cycle;
  int          outstanding;
  int unsigned seen_generation;
  longint      reset_fall_cycle;
  bit          in_reset = 1'b0;

  logic [63:0] random_state;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : int'(random_word() % limit);
  endfunction

  task automatic seed(input int unsigned value);
    random_state = {32'h9E37_79B9 ^ value, 32'h7F4A_7C15 + value} ^ (64'(partition) << 48);
    if (random_state == 0)
      random_state = 64'd1;
    repeat (4) void'(random_word());
  endtask

  // ==========================================================================
  // Errors
  // ==========================================================================

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR tp%0d cycle %0d: %s", partition, cycle, message);
  endfunction

  // ==========================================================================
  // Test interface
  // ==========================================================================

  task automatic push(input int lane, input lookup_t lookup);
    lane_queue[lane].push_back(lookup);
  endtask

  task automatic clear_lines();
    present_lines.delete();
  endtask

  task automatic add_stream(input lookup_t lookup);
    stream_pool.push_back(lookup);
  endtask

  task automatic start_stream(input int count);
    stream_left = count;
  endtask

  task automatic clear_stream();
    stream_pool.delete();
    stream_left = 0;
  endtask

  task automatic clear_worst();
    worst_latency = 0;
  endtask

  function automatic int queued(input int lane);
    return lane_queue[lane].size();
  endfunction

  function automatic bit needs(input logic [34:0] line);
    return needed_lines.exists(line);
  endfunction

  function automatic int pending();
    int total;
    total = outstanding;
    for (int lane = 0; lane < lane_count; lane++)
      total += lane_queue[lane].size() + int'(presented[lane]);
    return total + stream_left;
  endfunction

  // ==========================================================================
  // Expected fetch
  // ==========================================================================

  function automatic fetch_t expected(input descriptor_t d, input lookup_t lookup,
                                      input int unsigned content_generation);
    address_t address;
    address = lookup_address(d, lookup);
    return lookup_fetch(d, lookup, line_content(address.line, content_generation));
  endfunction

  function automatic logic [34:0] line_at(input descriptor_t d, input lookup_t lookup);
    return lookup_address(d, lookup).line;
  endfunction

  task automatic accept(input int lane, input lookup_t lookup);
    descriptor_t d;
    descriptor_t d_other;
    logic [34:0] line;
    int unsigned g_other;

    d       = descriptor[lookup.surface];
    d_other = alternate_on[lookup.surface] ? alternate[lookup.surface] : d;
    g_other = generation_either ? old_generation : generation;
    line    = line_at(d, lookup);

    busy[lane][lookup.ticket]         = 1'b1;
    expect_main[lane][lookup.ticket]  = expected(d, lookup, generation);
    expect_other[lane][lookup.ticket] = expected(d_other, lookup, g_other);
    either[lane][lookup.ticket]       = alternate_on[lookup.surface] || generation_either;
    accept_cycle[lane][lookup.ticket] = cycle;
    first_seen[lane][lookup.ticket]   = -1;
    line_of[lane][lookup.ticket]      = line;
    lookup_of[lane][lookup.ticket]    = lookup;
    used_of[lane][lookup.ticket]      = d;

    needed_lines[line] = 1'b1;
    if (alternate_on[lookup.surface])
      needed_lines[line_at(d_other, lookup)] = 1'b1;
    if (!present_lines.exists(line)) begin
      present_lines[line] = 1'b1;
      distinct_since_reset++;
    end

    outstanding++;
    accepted_total++;
    accepted_since_reset++;
  endtask

  task automatic complete(input int lane, input logic [55:0] data);
    fetch_t     fetch;
    logic [7:0] ticket;
    fetch  = fetch_t'(data);
    ticket = fetch.ticket;

    if (!busy[lane][ticket]) begin
      fail($sformatf("lane %0d fetch with ticket %0d that no lookup is waiting for", lane, ticket));
      return;
    end

    if (fetch != expect_main[lane][ticket]
        && !(either[lane][ticket] && fetch == expect_other[lane][ticket])) begin
      fail($sformatf("lane %0d ticket %0d line %h accepted in cycle %0d: fetch %h, expected %h%s",
                     lane, ticket, line_of[lane][ticket], accept_cycle[lane][ticket], data,
                     expect_main[lane][ticket],
                     either[lane][ticket] ? $sformatf(" or %h", expect_other[lane][ticket]) : ""));
    end

    busy[lane][ticket]     = 1'b0;
    last_latency[lane]     = int'(first_seen[lane][ticket] - accept_cycle[lane][ticket]);
    last_fetch_cycle[lane] = first_seen[lane][ticket];
    if (last_latency[lane] > worst_latency)
      worst_latency = last_latency[lane];
    outstanding--;
    fetched_total++;
  endtask

  // Free ticket search from the lane's rolling counter
  function automatic int free_ticket(input int lane);
    for (int step = 0; step < 256; step++) begin
      logic [7:0] ticket;
      ticket = next_ticket[lane] + 8'(step);
      if (!busy[lane][ticket])
        return int'(ticket);
    end
    return -1;
  endfunction

  // ==========================================================================
  // Lookup driver, fetch sink and checks
  // ==========================================================================

  initial begin
    lkp_valid = '0;
    lkp_data  = '0;
    fch_ready = 1'b0;
    for (int lane = 0; lane < lane_count; lane++) begin
      presented[lane]   = 1'b0;
      next_ticket[lane] = 8'(lane * 64);
      hold_last[lane]   = 1'b0;
      for (int ticket = 0; ticket < 256; ticket++)
        busy[lane][ticket] = 1'b0;
    end
    random_state = 64'd1;
    errors       = 0;
  end

  always @(posedge core_clk) begin
    bit checks_on;
    cycle++;

    // Reset of the partition's own state
    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset         = 1'b1;
        reset_fall_cycle = cycle;
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int ticket = 0; ticket < 256; ticket++)
          busy[lane][ticket] = 1'b0;
        hold_last[lane] = 1'b0;
      end
      outstanding          = 0;
      accepted_since_reset = 0;
      distinct_since_reset = 0;
      present_lines.delete();
    end
    checks_on = !start_state && (!in_reset || cycle - reset_fall_cycle >= RESET_GRACE);

    // Lookups in flight when the memory content changes may see either content
    if (generation != seen_generation) begin
      if (generation_either)
        for (int lane = 0; lane < lane_count; lane++)
          for (int ticket = 0; ticket < 256; ticket++)
            if (busy[lane][ticket]) begin
              expect_other[lane][ticket] = expected(used_of[lane][ticket], lookup_of[lane][ticket], generation);
              either[lane][ticket]       = 1'b1;
            end
      seen_generation = generation;
    end

    // Held in reset
    if (in_reset && checks_on) begin
      if (lkp_ready !== 1'b0)
        fail("lkp_ready is not low in reset");
      if (fch_valid !== 4'b0000)
        fail("fch_valid is not low in reset");
    end

    // Fetches
    for (int lane = 0; lane < lane_count; lane++) begin
      logic [55:0] data;
      data = fch_data[56 * lane +: 56];
      if (checks_on && !in_reset) begin
        if ($isunknown(fch_valid[lane]))
          fail($sformatf("lane %0d fch_valid unknown", lane));
        if (hold_last[lane]) begin
          if (fch_valid[lane] !== 1'b1)
            fail($sformatf("lane %0d fch_valid fell before its transfer", lane));
          else if (data !== held_data[lane])
            fail($sformatf("lane %0d fetch bundle changed before its transfer", lane));
        end
      end
      if (!start_state && fch_valid[lane] === 1'b1 && !hold_last[lane]) begin
        if (busy[lane][data[55:48]] && first_seen[lane][data[55:48]] < 0)
          first_seen[lane][data[55:48]] = cycle;
      end
      if (!start_state && fch_valid[lane] === 1'b1 && fch_ready)
        complete(lane, data);
      hold_last[lane] = !in_reset && !start_state && fch_valid[lane] === 1'b1 && !fch_ready;
      held_data[lane] = data;
    end

    // Lookups
    if (checks_on && !in_reset && $isunknown(lkp_ready))
      fail("lkp_ready unknown");
    for (int lane = 0; lane < lane_count; lane++) begin
      if (presented[lane] && lkp_ready === 1'b1) begin
        accept(lane, presenting[lane]);
        presented[lane] = 1'b0;
      end
      if (!presented[lane] && lane_queue[lane].size() == 0 && stream_left > 0 && stream_pool.size() > 0) begin
        lane_queue[lane].push_back(stream_pool[random_below(stream_pool.size())]);
        stream_left--;
      end
      if (!presented[lane] && lane_queue[lane].size() > 0 && random_below(100) < present_percent) begin
        int ticket;
        ticket = free_ticket(lane);
        if (ticket >= 0) begin
          presenting[lane]        = lane_queue[lane].pop_front();
          presenting[lane].ticket = 8'(ticket);
          next_ticket[lane]       = 8'(ticket + 1);
          presented[lane]         = 1'b1;
        end
      end
    end

    // Progress of every lookup
    if (cycle % 64 == 0 && !in_reset) begin
      for (int lane = 0; lane < lane_count; lane++)
        for (int ticket = 0; ticket < 256; ticket++)
          if (busy[lane][ticket] && cycle - accept_cycle[lane][ticket] > progress_limit) begin
            fail($sformatf("lane %0d ticket %0d line %h accepted in cycle %0d has no fetch after %0d cycles",
                           lane, ticket, line_of[lane][ticket], accept_cycle[lane][ticket], progress_limit));
            busy[lane][ticket] = 1'b0;
            outstanding--;
          end
    end

    // Outputs for the next cycle
    for (int lane = 0; lane < lane_count; lane++) begin
      lkp_valid[lane]          <= presented[lane];
      lkp_data[54 * lane +: 54] <= presented[lane] ? 54'(presenting[lane]) : 54'd0;
    end
    fch_ready <= random_below(100) < ready_percent && !start_state;
    pending_count = pending();
  end

endmodule
