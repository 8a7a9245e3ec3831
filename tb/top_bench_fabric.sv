// ============================================================================
// top_bench_fabric.sv : L2 fabric model on the credit link
// ============================================================================

`timescale 1ns/1ps

module top_bench_fabric
  import mau_ref_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  bit           start_state,
  input  logic         l2_req_valid,
  input  logic [34:0]  l2_req_addr,
  input  logic [4:0]   l2_req_tag,
  output logic         l2_req_credit,
  output logic         l2_fill_valid,
  output logic [4:0]   l2_fill_tag,
  output logic [255:0] l2_fill_data,
  input  logic         l2_fill_credit
);

  // ==========================================================================
  // Settings written by the test
  // ==========================================================================

  int          credits       = 15;
  int          delay_min     = 4;
  int          delay_max     = 24;
  int          return_min    = 1;
  int          return_max    = 3;
  bit          return_hold   = 1'b0;
  int unsigned generation    = 0;
  bit          stray_in_reset = 1'b0;

  // One line can be held back until the test releases it.
  bit          hold_on       = 1'b0;
  logic [34:0] hold_line;
  bit          hold_release  = 1'b0;
  bit          hold_seen     = 1'b0;
  longint      hold_seen_cycle;
  longint      hold_fill_cycle;

  // More lines can be held as a set, each until the test deletes it.
  bit          held_lines [logic [34:0]];

  // Every line requested from one bank can be held too, with its content read when the
  // request arrives, as an L2 that takes the read before a later write to the line.
  int          hold_bank     = -1;

  localparam int RESET_GRACE      = 8;
  localparam int FILL_CREDITS     = 4;
  localparam int REQUEST_CREDIT_MAX = 15;

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    logic [34:0]  line;
    logic [4:0]   tag;
    longint       due;
    bit           read_at_request;
    logic [255:0] content;
  } request_t;

  request_t    requests [$];
  longint      credit_due [$];
  bit          tag_live [32];

  longint      cycle;
  bit          in_reset = 1'b1;
  int          release_edges;
  longint      reset_fall_cycle;
  int          initial_left;
  int          block_credits;
  int          fill_credits;
  int          fill_pulses;
  bit [1:0]    credit_expected;

  longint      requests_total;
  longint      fills_total;
  int          in_flight;
  int          max_in_flight;
  int          errors;

  logic [63:0] random_state = 64'h0123_4567_89AB_CDEF;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return (high <= low) ? low : low + int'(random_word() % (high - low + 1));
  endfunction

  task automatic seed(input int unsigned value);
    random_state = {32'hC2B2_AE35 ^ value, 32'h27D4_EB2F + value};
    if (random_state == 0)
      random_state = 64'd1;
    repeat (4) void'(random_word());
  endtask

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR fabric cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [2:0] bank_at(input logic [34:0] line);
    return bank_of(line);
  endfunction

  function automatic logic [255:0] content_at(input logic [34:0] line, input int unsigned value);
    return line_content(line, value);
  endfunction

  function automatic bit line_in_flight(input logic [34:0] line);
    foreach (requests[index])
      if (requests[index].line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Link
  // ==========================================================================

  initial begin
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_tag   = '0;
    l2_fill_data  = '0;
  end

  always @(posedge core_clk) begin
    bit          checks_on;
    bit          credit_out;
    bit          fill_out;
    logic [4:0]  fill_tag;
    logic [255:0] fill_data;
    cycle++;
    credit_out = 1'b0;
    fill_out   = 1'b0;
    fill_tag   = '0;
    fill_data  = '0;

    if (!core_rst_n || start_state) begin

      // Reset drops every request, fill and credit in flight. A start state ahead of the
      // pin's fall is treated the same, but its grace counts from the fall.
      if (core_rst_n) begin
        in_reset = 1'b0;
      end else if (!in_reset) begin
        in_reset         = 1'b1;
        reset_fall_cycle = cycle;
      end
      requests.delete();
      credit_due.delete();
      for (int tag = 0; tag < 32; tag++)
        tag_live[tag] = 1'b0;
      initial_left    = credits;
      block_credits   = 0;
      fill_credits    = 0;
      fill_pulses     = 0;
      credit_expected = '0;
      in_flight       = 0;
      checks_on       = in_reset && cycle - reset_fall_cycle >= RESET_GRACE;

      if (checks_on) begin
        if (l2_req_valid !== 1'b0)
          fail("l2_req_valid is not low in reset");
        if (l2_fill_credit !== 1'b0)
          fail("l2_fill_credit is not low in reset");
      end

      // Stale traffic that the block must ignore while in reset
      if (stray_in_reset && checks_on) begin
        credit_out = random_range(0, 1) == 1;
        if (random_range(0, 3) == 0) begin
          fill_out  = 1'b1;
          fill_tag  = 5'(random_word());
          fill_data = {8{random_word()}};
        end
      end

      release_edges = 0;
    end else if (release_edges < 4) begin
      // The block leaves reset 5 edges after the pin: nothing is driven before then.
      release_edges++;
    end else begin
      in_reset = 1'b0;

      if ($isunknown(l2_req_valid) || $isunknown(l2_fill_credit))
        fail("l2_req_valid or l2_fill_credit unknown");

      // Requests
      if (l2_req_valid === 1'b1) begin
        requests_total++;
        if (block_credits <= 0)
          fail($sformatf("request for line %h with no request credit", l2_req_addr));
        else
          block_credits--;
        if (l2_req_tag[4:2] != bank_at(l2_req_addr))
          fail($sformatf("request tag %b names bank %0d, line %h is in bank %0d",
                         l2_req_tag, l2_req_tag[4:2], l2_req_addr, bank_at(l2_req_addr)));
        if (tag_live[l2_req_tag])
          fail($sformatf("request tag %b reused before its fill", l2_req_tag));
        if (line_in_flight(l2_req_addr))
          fail($sformatf("line %h requested again before its fill", l2_req_addr));
        tag_live[l2_req_tag] = 1'b1;
        if (int'(l2_req_tag[4:2]) == hold_bank) begin
          held_lines[l2_req_addr] = 1'b1;
          requests.push_back('{line: l2_req_addr, tag: l2_req_tag,
                               due: cycle + random_range(delay_min, delay_max),
                               read_at_request: 1'b1, content: content_at(l2_req_addr, generation)});
        end else begin
          requests.push_back('{line: l2_req_addr, tag: l2_req_tag,
                               due: cycle + random_range(delay_min, delay_max),
                               read_at_request: 1'b0, content: '0});
        end
        credit_due.push_back(cycle + random_range(return_min, return_max));
        in_flight++;
        if (in_flight > max_in_flight)
          max_in_flight = in_flight;
        if (hold_on && l2_req_addr == hold_line && !hold_seen) begin
          hold_seen       = 1'b1;
          hold_seen_cycle = cycle;
        end
      end

      // Fill credits from the block; a fill driven in one cycle is credited in the next.
      if (credit_expected[1] && l2_fill_credit !== 1'b1)
        fail("no fill credit in the cycle after a fill");
      credit_expected = {credit_expected[0], 1'b0};
      if (l2_fill_credit === 1'b1) begin
        fill_credits++;
        fill_pulses++;
        if (fill_credits > FILL_CREDITS)
          fail($sformatf("block holds back %0d fill credits, more than %0d", fill_credits, FILL_CREDITS));
      end

      // Request credits to the block, one per cycle
      if (initial_left > 0) begin
        credit_out = 1'b1;
        initial_left--;
      end else if (!return_hold && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        credit_out = 1'b1;
        void'(credit_due.pop_front());
      end
      if (credit_out) begin
        block_credits++;
        if (block_credits > REQUEST_CREDIT_MAX)
          fail("fabric model gave more than 15 request credits");
      end

      // Fills, one per cycle, in random order among those due
      if (fill_credits > 0) begin
        int ready [$];
        ready.delete();
        foreach (requests[index])
          if (requests[index].due <= cycle
              && !(hold_on && !hold_release && requests[index].line == hold_line)
              && !held_lines.exists(requests[index].line))
            ready.push_back(index);
        if (ready.size() > 0) begin
          int pick;
          pick      = ready[random_range(0, ready.size() - 1)];
          fill_out  = 1'b1;
          fill_tag  = requests[pick].tag;
          fill_data = requests[pick].read_at_request ? requests[pick].content
                                                     : content_at(requests[pick].line, generation);
          if (hold_on && requests[pick].line == hold_line)
            hold_fill_cycle = cycle + 1;
          tag_live[requests[pick].tag] = 1'b0;
          requests.delete(pick);
          fill_credits--;
          fills_total++;
          in_flight--;
          credit_expected[0] = fill_pulses >= FILL_CREDITS;
        end
      end
    end

    l2_req_credit <= credit_out;
    l2_fill_valid <= fill_out;
    l2_fill_tag   <= fill_tag;
    l2_fill_data  <= fill_data;
  end

endmodule
