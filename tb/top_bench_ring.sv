// ============================================================================
// top_bench_ring.sv : register ring master and ring word checks
// ============================================================================

`timescale 1ns/1ps

module top_bench_ring
  import mau_ref_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  bit          start_state,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  // ==========================================================================
  // Result codes
  // ==========================================================================

  localparam int RESULT_OK      = 0;
  localparam int RESULT_REFUSED = 1;
  localparam int RESULT_ERROR   = 2;
  localparam int RESULT_LOST    = 4;
  localparam int RESULT_PASSED  = 5;

  // A word sent in ring cycle t leaves in cycle t + 4 and is sampled one edge later.
  localparam int RING_DELAY = 5;

  localparam int RETRY_LIMIT = 2000;

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    logic [47:0] word;
    bit          managed;
    int          id;
    int          tries;
  } item_t;

  item_t       waiting [$];
  bit          slot_used    [8];
  bit          slot_tainted [8];
  bit          slot_valid   [8];
  item_t       slot_item    [8];

  logic [47:0] result_word   [int];
  int          result_status [int];

  longint      node_free [8];
  longint      rcycle;
  int          release_edges;
  int          next_id;
  int          in_flight;
  int          errors;

  longint      ok_total;
  longint      refused_total;
  longint      error_total;
  longint      lost_total;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR ring cycle %0d: %s", rcycle, message);
  endfunction

  // ==========================================================================
  // Test interface
  // ==========================================================================

  // Managed requests are repeated after REFUSED or a loss in a reset. Raw ones are sent once.
  task automatic post(input logic [47:0] word, input bit managed, output int id);
    id = next_id++;
    waiting.push_back('{word: word, managed: managed, id: id, tries: 0});
  endtask

  task automatic wait_done(input int id, output logic [47:0] response, output int status);
    while (!result_status.exists(id))
      @(posedge ring_clk);
    response = result_word[id];
    status   = result_status[id];
    result_word.delete(id);
    result_status.delete(id);
  endtask

  task automatic transact(input logic [47:0] word, input bit managed,
                          output logic [47:0] response, output int status);
    int id;
    post(word, managed, id);
    wait_done(id, response, status);
  endtask

  task automatic wait_idle();
    while (waiting.size() > 0 || in_flight > 0)
      @(posedge ring_clk);
  endtask

  function automatic void conclude(input item_t item, input logic [47:0] response, input int status);
    result_word[item.id]   = response;
    result_status[item.id] = status;
  endfunction

  // ==========================================================================
  // Response checks
  // ==========================================================================

  function automatic void judge(input item_t item, input bit tainted,
                                input logic valid, input logic [47:0] out);
    logic [47:0] word;
    logic [2:0]  hop;
    int          status;
    bit          shape;
    word = item.word;
    hop  = ring_hop(word);

    // Words that no node acts on
    if (ring_response(word) || hop >= 4) begin
      logic [47:0] passed;
      passed = ring_response(word) ? word : {hop - 3'd4, word[44:0]};
      if (valid === 1'b1 && out === passed) begin
        conclude(item, out, RESULT_PASSED);
      end else if (tainted) begin
        conclude(item, out, RESULT_LOST);
      end else begin
        fail($sformatf("word %h left as %b %h, expected %h", word, valid, out, passed));
        conclude(item, out, RESULT_LOST);
      end
      return;
    end

    // Requests taken by a node
    shape = valid === 1'b1 && out[47:45] == 3'd0 && out[44] === 1'b1
            && out[43:42] == word[43:42] && out[39:32] == word[39:32];
    if (!shape) begin
      if (!tainted)
        fail($sformatf("request %h got %b %h, not its response", word, valid, out));
      status = RESULT_LOST;
    end else begin
      status = int'(out[41:40]);
      if (status == 3) begin
        fail($sformatf("request %h got status 3", word));
      end else if (!ring_request_defined(ring_op(word), ring_address(word)) && status != RESULT_ERROR) begin
        fail($sformatf("undefined request %h got status %0d, not ERROR", word, status));
      end else if (ring_request_defined(ring_op(word), ring_address(word)) && status == RESULT_ERROR) begin
        fail($sformatf("defined request %h got ERROR", word));
      end
      if (ring_op(word) != OP_READ && out[31:0] != word[31:0])
        fail($sformatf("request %h came back with data %h", word, out[31:0]));
    end

    case (status)
      RESULT_OK:      ok_total++;
      RESULT_REFUSED: refused_total++;
      RESULT_ERROR:   error_total++;
      default:        lost_total++;
    endcase

    if (item.managed && (status == RESULT_REFUSED || status == RESULT_LOST)) begin
      item_t again;
      again = item;
      again.tries++;
      if (again.tries > RETRY_LIMIT) begin
        fail($sformatf("request %h refused %0d times", word, again.tries));
        conclude(item, out, status);
      end else begin
        waiting.push_front(again);
      end
    end else begin
      conclude(item, out, status);
    end
  endfunction

  // ==========================================================================
  // Ring engine
  // ==========================================================================

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    for (int slot = 0; slot < 8; slot++) begin
      slot_used[slot]    = 1'b0;
      slot_tainted[slot] = 1'b1;
      slot_valid[slot]   = 1'b0;
    end
    for (int node = 0; node < 8; node++)
      node_free[node] = 0;
  end

  always @(posedge ring_clk) begin
    int          slot;
    bit          send;
    logic [47:0] word;
    rcycle++;

    // Words in flight are lost in a ring reset
    if (!ring_rst_n || start_state)
      for (int index = 0; index < 8; index++)
        slot_tainted[index] = 1'b1;

    // Output of the word sent RING_DELAY edges ago
    slot = int'((rcycle - RING_DELAY) % 8);
    if (rcycle >= RING_DELAY && slot_valid[slot]) begin
      if (slot_used[slot]) begin
        in_flight--;
        judge(slot_item[slot], slot_tainted[slot], ring_out_valid, ring_out_data);
      end else if (!slot_tainted[slot] && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b for a bubble", ring_out_valid));
      end
    end

    // Next word, once the distributed ring reset has ended
    if (!ring_rst_n)
      release_edges = 0;
    else if (release_edges < 5)
      release_edges++;
    slot = int'(rcycle % 8);
    send = 1'b0;
    word = '0;
    if (ring_rst_n && release_edges >= 5 && !start_state) begin
      for (int index = 0; index < waiting.size(); index++) begin
        item_t       item;
        logic [2:0]  hop;
        bit          crossing;
        item     = waiting[index];
        hop      = ring_hop(item.word);
        crossing = !ring_response(item.word) && hop < 4
                   && (ring_op(item.word) == OP_WRITE || ring_op(item.word) == OP_FLUSH);
        if (!item.managed || !crossing || rcycle >= node_free[hop]) begin
          if (item.managed && crossing)
            node_free[hop] = rcycle + 5;
          send = 1'b1;
          word = item.word;
          slot_item[slot] = item;
          waiting.delete(index);
          break;
        end
      end
    end
    slot_used[slot]    = send;
    slot_tainted[slot] = !ring_rst_n || start_state;
    slot_valid[slot]   = 1'b1;
    if (send)
      in_flight++;

    ring_in_valid <= send;
    ring_in_data  <= word;
  end

endmodule
