// ============================================================================
// tp_fetch_scoreboard.sv : lookup to fetch checker of the partition
// ============================================================================

`timescale 1ns/1ps

module tp_fetch_scoreboard
  import mau_ref_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,

  input  logic [LANES-1:0]                lkp_valid,
  input  logic                            lkp_ready,
  input  logic [LOOKUP_WIDTH*LANES-1:0]   lkp_data,
  input  logic [LANES-1:0]                fch_valid,
  input  logic                            fch_ready,
  input  logic [FETCH_WIDTH*LANES-1:0]    fch_data,

  // Descriptors in force, and a second candidate for surfaces in doubt
  input  logic [7:0][255:0]               descriptors,
  input  logic [7:0][255:0]               alternates,
  input  logic [7:0]                      alternate_valid,
  input  int unsigned                     generation,

  output longint unsigned                 accepted,
  output longint unsigned                 fetched,
  output int unsigned                     outstanding,
  output int unsigned                     failures,
  output int unsigned                     last_latency [LANES],
  output int unsigned                     max_latency,
  output logic [7:0]                      main_seen,
  output logic [7:0]                      alternate_seen
);

  typedef struct {
    lookup_t         lookup;
    longint unsigned accept_cycle;
    fetch_t          expected;
    fetch_t          alternate;
    logic            has_alternate;
  } pending_t;

  pending_t        pending [LANES][$];
  longint unsigned cycle;
  logic            reset_seen;
  logic            reset_previous;
  logic [LANES-1:0] held;
  logic [FETCH_WIDTH*LANES-1:0] held_data;
  longint unsigned first_valid_cycle [LANES];

  initial begin
    cycle          = 0;
    accepted       = 0;
    fetched        = 0;
    outstanding    = 0;
    failures       = 0;
    max_latency    = 0;
    reset_seen     = 1'b0;
    reset_previous = 1'b0;
    held           = '0;
    held_data      = '0;
    main_seen      = '0;
    alternate_seen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      last_latency[lane]      = 0;
      first_valid_cycle[lane] = 0;
    end
  end

  function automatic fetch_t expected_fetch(input logic [255:0] words, input lookup_t lookup);
    descriptor_t d;
    address_t    address;
    d = descriptor_from_words(words);
    address = lookup_address(d, lookup);
    return lookup_fetch(d, lookup, line_content(address.line, generation));
  endfunction

  function automatic int unsigned count_outstanding();
    int unsigned total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += pending[lane].size();
    return total;
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;

    // Reset drops every lookup in flight
    if (!core_rst_n) begin
      for (int lane = 0; lane < LANES; lane++)
        pending[lane].delete();
      accepted       = 0;
      reset_seen     = 1'b1;
      held           = '0;
      main_seen      = '0;
      alternate_seen = '0;
      if (reset_previous && lkp_ready !== 1'b0) begin
        $display("BENCH ERROR cycle %0d: lkp_ready is %b during core reset", cycle, lkp_ready);
        failures = failures + 1;
      end
      if (reset_previous && fch_valid !== '0) begin
        $display("BENCH ERROR cycle %0d: fch_valid is %b during core reset", cycle, fch_valid);
        failures = failures + 1;
      end
    end else if (reset_seen) begin

      // Unknown controls
      if ($isunknown(lkp_ready) || $isunknown(fch_valid)) begin
        $display("BENCH ERROR cycle %0d: unknown lkp_ready %b or fch_valid %b", cycle, lkp_ready, fch_valid);
        failures = failures + 1;
      end

      // Accepted lookups
      if (lkp_ready === 1'b1) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lkp_valid[lane]) begin
            pending_t entry;
            entry.lookup        = lookup_t'(lkp_data[LOOKUP_WIDTH * lane +: LOOKUP_WIDTH]);
            entry.accept_cycle  = cycle;
            entry.expected      = expected_fetch(descriptors[entry.lookup.surface], entry.lookup);
            entry.has_alternate = alternate_valid[entry.lookup.surface];
            entry.alternate     = expected_fetch(alternates[entry.lookup.surface], entry.lookup);
            pending[lane].push_back(entry);
            accepted = accepted + 1;
          end
        end
      end

      // Fetches
      for (int lane = 0; lane < LANES; lane++) begin
        fetch_t fetch;
        fetch = fetch_t'(fch_data[FETCH_WIDTH * lane +: FETCH_WIDTH]);

        if (held[lane] && fch_valid[lane] !== 1'b1) begin
          $display("BENCH ERROR cycle %0d lane %0d: fch_valid fell before its transfer", cycle, lane);
          failures = failures + 1;
        end else if (held[lane] && fetch !== fetch_t'(held_data[FETCH_WIDTH * lane +: FETCH_WIDTH])) begin
          $display("BENCH ERROR cycle %0d lane %0d: fetch changed while held, %h to %h", cycle, lane,
                   held_data[FETCH_WIDTH * lane +: FETCH_WIDTH], fetch);
          failures = failures + 1;
        end

        if (fch_valid[lane] === 1'b1 && !held[lane])
          first_valid_cycle[lane] = cycle;

        if (fch_valid[lane] === 1'b1 && fch_ready) begin
          int found;
          found = -1;
          for (int index = 0; index < pending[lane].size(); index++) begin
            if (pending[lane][index].expected === fetch ||
                (pending[lane][index].has_alternate && pending[lane][index].alternate === fetch)) begin
              found = index;
              break;
            end
          end
          if (found < 0) begin
            $display("BENCH ERROR cycle %0d lane %0d: fetch %h (ticket %h, sector %h, count %h, key %h) matches no lookup",
                     cycle, lane, fetch, fetch.ticket, fetch.sector_addr, fetch.sector_count, fetch.key);
            for (int index = 0; index < pending[lane].size(); index++)
              if (pending[lane][index].lookup.ticket == fetch.ticket)
                $display("BENCH ERROR   lookup %h with ticket %h expects %h", pending[lane][index].lookup,
                         fetch.ticket, pending[lane][index].expected);
            failures = failures + 1;
          end else begin
            pending_t entry;
            int unsigned latency;
            entry = pending[lane][found];
            pending[lane].delete(found);
            if (entry.expected === fetch)
              main_seen[entry.lookup.surface] = 1'b1;
            else
              alternate_seen[entry.lookup.surface] = 1'b1;
            latency = int'(first_valid_cycle[lane] - entry.accept_cycle);
            last_latency[lane] = latency;
            if (latency > max_latency)
              max_latency = latency;
          end
          fetched = fetched + 1;
        end
      end
      held      = fch_valid & ~{LANES{fch_ready}};
      held_data = fch_data;
    end

    reset_previous = !core_rst_n;
    outstanding    = count_outstanding();
  end

endmodule
