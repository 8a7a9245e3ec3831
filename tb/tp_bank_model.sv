// ============================================================================
// tp_bank_model.sv : metadata banks as seen from one partition
// ============================================================================

`timescale 1ns/1ps

module tp_bank_model
  import mau_ref_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,

  // Miss port
  input  logic               miss_valid,
  input  logic               miss_resend,
  input  logic               miss_flush,
  input  logic [2:0]         miss_bank,
  input  logic [34:0]        miss_addr,
  input  logic [3:0]         miss_id,

  // Response port
  output logic               rsp_valid,
  output logic [1:0]         rsp_kind,
  output logic [3:0]         rsp_id,
  output logic [1:0]         rsp_entry,
  output logic [255:0]       rsp_data,
  output logic               ntf_valid,
  output logic [2:0]         ntf_bank,
  output logic [1:0]         ntf_entry,

  // Behaviour
  input  int unsigned        generation,
  input  int unsigned        percent_data,
  input  int unsigned        percent_wait,
  input  int unsigned        percent_resend_retry,
  input  int unsigned        percent_spurious_notify,
  input  int unsigned        notify_delay_max,
  input  int unsigned        percent_notify_at_wait,
  input  int unsigned        entries_per_bank,
  input  int unsigned        clear_cycles,
  input  int unsigned        flush_retry_cycles,
  input  logic               hold_notifies,
  input  logic               release_valid,
  input  logic [34:0]        release_line,
  input  logic               flush_allowed,

  // Results
  output longint unsigned    requests,
  output longint unsigned    first_requests,
  output longint unsigned    resends,
  output longint unsigned    flush_requests,
  output logic [7:0]         flush_done,
  output int unsigned        pending_lines,
  output int unsigned        failures
);

  // ==========================================================================
  // State
  // ==========================================================================

  typedef enum int {
    IN_FLIGHT_NEW,
    IN_FLIGHT_RESEND,
    RETRY_NEW,
    WAITING,
    NOTIFIED,
    RETRY_RESEND
  } line_state_e;

  typedef struct {
    line_state_e     state;
    logic [3:0]      id;
    logic [2:0]      bank;
    logic [1:0]      entry;
    logic            has_entry;
    longint unsigned notify_cycle;
    longint unsigned last_change;
  } line_t;

  typedef struct {
    logic        valid;
    logic        flush;
    logic        duplicate;
    logic [1:0]  kind;
    logic [3:0]  id;
    logic [1:0]  entry;
    logic [2:0]  bank;
    logic [34:0] line;
  } slot_t;

  localparam longint unsigned NEVER = 64'hFFFF_FFFF_FFFF_FFFF;

  line_t           lines [logic [34:0]];
  logic            entry_used [8][4];
  slot_t           slots [8];
  longint unsigned cycle;
  longint unsigned clear_until;
  longint unsigned flush_retry_until;
  logic            flush_started;
  logic            flush_allowed_previous;
  logic            reset_previous;
  logic            notify_driven;
  logic [34:0]     notify_line;
  logic [63:0]     random_state;
  int unsigned     seed;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (limit == 0)
      return 0;
    return int'(random_state[63:32] % limit);
  endfunction

  function automatic logic [255:0] random_line();
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      void'(random_below(1));
      data[32 * word +: 32] = random_state[31:0];
    end
    return data;
  endfunction

  function automatic int unsigned entries_in_use(input logic [2:0] bank);
    int unsigned count;
    count = 0;
    for (int entry = 0; entry < 4; entry++)
      if (entry_used[bank][entry])
        count++;
    return count;
  endfunction

  task automatic clear_all();
    lines.delete();
    for (int bank = 0; bank < 8; bank++)
      for (int entry = 0; entry < 4; entry++)
        entry_used[bank][entry] = 1'b0;
    for (int slot = 0; slot < 8; slot++)
      slots[slot].valid = 1'b0;
    notify_driven = 1'b0;
  endtask

  task automatic fail(input string message);
    $display("BENCH ERROR cycle %0d: miss port: %s", cycle, message);
    failures++;
  endtask

  initial begin
    cycle                  = 0;
    clear_until            = 0;
    flush_retry_until      = 0;
    flush_started          = 1'b0;
    flush_allowed_previous = 1'b0;
    reset_previous         = 1'b0;
    requests               = 0;
    first_requests         = 0;
    resends                = 0;
    flush_requests         = 0;
    flush_done             = '0;
    pending_lines          = 0;
    failures               = 0;
    notify_line            = '0;
    rsp_valid              = 1'b0;
    rsp_kind               = '0;
    rsp_id                 = '0;
    rsp_entry              = '0;
    rsp_data               = '0;
    ntf_valid              = 1'b0;
    ntf_bank               = '0;
    ntf_entry              = '0;
    clear_all();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = {32'h5DEE_CE66, seed} | 64'd1;
  end

  // ==========================================================================
  // Request check and response choice
  // ==========================================================================

  task automatic take_request();
    slot_t slot;
    int unsigned choice;
    slot.valid     = 1'b1;
    slot.flush     = miss_flush;
    slot.duplicate = 1'b0;
    slot.id        = miss_id;
    slot.bank      = miss_bank;
    slot.line      = miss_addr;
    slot.entry     = 2'(random_below(4));
    slot.kind      = RSP_RETRY;

    if ($isunknown({miss_resend, miss_flush, miss_bank, miss_addr, miss_id}))
      fail($sformatf("unknown request fields %b %b %h %h %h", miss_resend, miss_flush, miss_bank, miss_addr, miss_id));

    if (miss_flush) begin
      flush_requests++;
      if (miss_addr !== '0)
        fail($sformatf("flush request to bank %0d carries address %h", miss_bank, miss_addr));
      if (!flush_allowed)
        fail($sformatf("flush request to bank %0d without a FLUSH", miss_bank));
      if (lines.num() != 0)
        fail($sformatf("flush request to bank %0d while %0d lines are pending", miss_bank, lines.num()));
      if (flush_done[miss_bank])
        fail($sformatf("second flush request to bank %0d after its DONE", miss_bank));
      if (!flush_started) begin
        flush_started     = 1'b1;
        flush_retry_until = cycle + flush_retry_cycles;
      end
      slot.kind = (cycle < flush_retry_until || random_below(100) < 30) ? RSP_RETRY : RSP_DONE;
      slots[(cycle + 4) % 8] = slot;
      return;
    end

    requests++;
    if (miss_resend)
      resends++;
    if (miss_bank !== bank_of(miss_addr))
      fail($sformatf("line %h sent to bank %0d, its bank is %0d", miss_addr, miss_bank, bank_of(miss_addr)));

    if (!lines.exists(miss_addr)) begin
      line_t entry;
      if (miss_resend)
        fail($sformatf("resend of line %h that has no WAIT", miss_addr));
      foreach (lines[other])
        if (lines[other].id == miss_id)
          fail($sformatf("line %h uses miss_id %0d of pending line %h", miss_addr, miss_id, other));
      entry.state        = IN_FLIGHT_NEW;
      entry.id           = miss_id;
      entry.bank         = miss_bank;
      entry.entry        = '0;
      entry.has_entry    = 1'b0;
      entry.notify_cycle = NEVER;
      entry.last_change  = cycle;
      lines[miss_addr]   = entry;
      first_requests++;
    end else begin
      line_t entry;
      entry = lines[miss_addr];
      if (entry.id != miss_id)
        fail($sformatf("line %h sent with miss_id %0d, first sent with %0d", miss_addr, miss_id, entry.id));
      case (entry.state)
        IN_FLIGHT_NEW, IN_FLIGHT_RESEND: begin
          fail($sformatf("second request for line %h while its request is in flight", miss_addr));
          slot.duplicate = 1'b1;
        end
        WAITING: begin
          fail($sformatf("request for line %h before the notify of bank %0d entry %0d", miss_addr,
                         entry.bank, entry.entry));
          slot.duplicate = 1'b1;
        end
        RETRY_NEW: begin
          if (miss_resend)
            fail($sformatf("line %h resent after a RETRY of a new request", miss_addr));
          entry.state = IN_FLIGHT_NEW;
        end
        default: begin
          if (!miss_resend)
            fail($sformatf("line %h sent after its notify without miss_resend", miss_addr));
          entry.state = IN_FLIGHT_RESEND;
        end
      endcase
      entry.last_change = cycle;
      lines[miss_addr] = entry;
    end

    // Response
    if (!slot.duplicate) begin
      line_t entry;
      entry = lines[miss_addr];
      choice = random_below(100);
      if (cycle < clear_until) begin
        slot.kind = RSP_RETRY;
      end else if (entry.state == IN_FLIGHT_RESEND) begin
        slot.kind = (choice < percent_resend_retry) ? RSP_RETRY : RSP_DATA;
      end else if (choice < percent_data) begin
        slot.kind = RSP_DATA;
      end else if (choice < percent_data + percent_wait &&
                   entries_in_use(miss_bank) < entries_per_bank) begin
        int unsigned free;
        free = random_below(4);
        while (entry_used[miss_bank][free])
          free = (free + 1) % 4;
        entry_used[miss_bank][free] = 1'b1;
        entry.entry     = 2'(free);
        entry.has_entry = 1'b1;
        lines[miss_addr] = entry;
        slot.kind  = RSP_WAIT;
        slot.entry = 2'(free);
      end else begin
        slot.kind = RSP_RETRY;
      end
    end
    slots[(cycle + 4) % 8] = slot;
  endtask

  // Outcome of the response driven in the previous cycle
  task automatic apply_response(input slot_t slot);
    line_t entry;
    if (!slot.valid)
      return;
    if (slot.flush) begin
      if (slot.kind == RSP_DONE)
        flush_done[slot.bank] = 1'b1;
      return;
    end
    if (slot.duplicate || !lines.exists(slot.line))
      return;
    entry = lines[slot.line];
    entry.last_change = cycle;
    case (slot.kind)
      RSP_DATA: begin
        if (entry.has_entry)
          entry_used[entry.bank][entry.entry] = 1'b0;
        lines.delete(slot.line);
        return;
      end
      RSP_WAIT: begin
        entry.state        = WAITING;
        entry.notify_cycle = hold_notifies ? NEVER : cycle + random_below(notify_delay_max + 1);
      end
      default: begin
        entry.state = (entry.state == IN_FLIGHT_RESEND) ? RETRY_RESEND : RETRY_NEW;
      end
    endcase
    lines[slot.line] = entry;
  endtask

  // ==========================================================================
  // Clocked behaviour
  // ==========================================================================

  always @(posedge core_clk) begin
    cycle = cycle + 1;

    if (flush_allowed && !flush_allowed_previous) begin
      flush_done    = '0;
      flush_started = 1'b0;
    end
    flush_allowed_previous = flush_allowed;

    if (!core_rst_n) begin
      if (reset_previous && miss_valid !== 1'b0)
        fail($sformatf("miss_valid is %b during core reset", miss_valid));
      clear_all();
      clear_until = cycle + clear_cycles;
      rsp_valid <= 1'b0;
      ntf_valid <= 1'b0;
    end else begin

      // Request of the previous cycle
      if ($isunknown(miss_valid))
        fail("miss_valid is unknown");
      else if (miss_valid)
        take_request();

      // Responses and notifies that the partition has now registered
      apply_response(slots[(cycle + 7) % 8]);
      slots[(cycle + 7) % 8].valid = 1'b0;
      if (notify_driven && lines.exists(notify_line)) begin
        line_t entry;
        entry = lines[notify_line];
        entry.state       = NOTIFIED;
        entry.last_change = cycle;
        lines[notify_line] = entry;
      end
      notify_driven = 1'b0;

      // Held notifies
      foreach (lines[line]) begin
        if (lines[line].state == WAITING && lines[line].notify_cycle == NEVER &&
            (!hold_notifies || (release_valid && release_line == line)))
          lines[line].notify_cycle = cycle + random_below(notify_delay_max + 1);
      end

      // Progress of lines that the partition must send again
      foreach (lines[line]) begin
        if ((lines[line].state == RETRY_NEW || lines[line].state == NOTIFIED ||
             lines[line].state == RETRY_RESEND) && cycle - lines[line].last_change > 5000) begin
          fail($sformatf("line %h not sent again for 5000 cycles", line));
          lines[line].last_change = cycle;
        end
      end

      // Response of this cycle
      rsp_valid <= slots[cycle % 8].valid;
      rsp_kind  <= slots[cycle % 8].kind;
      rsp_id    <= slots[cycle % 8].id;
      rsp_entry <= slots[cycle % 8].entry;
      if (slots[cycle % 8].valid && slots[cycle % 8].kind == RSP_DATA)
        rsp_data <= line_content(slots[cycle % 8].line, generation);
      else
        rsp_data <= random_line();

      // Notify of this cycle, with its WAIT, after it, or for another partition's entry
      ntf_valid <= 1'b0;
      if (percent_notify_at_wait != 0 && slots[cycle % 8].valid && !slots[cycle % 8].flush &&
          !slots[cycle % 8].duplicate && slots[cycle % 8].kind == RSP_WAIT &&
          random_below(100) < percent_notify_at_wait) begin
        notify_driven = 1'b1;
        notify_line   = slots[cycle % 8].line;
        ntf_valid <= 1'b1;
        ntf_bank  <= slots[cycle % 8].bank;
        ntf_entry <= slots[cycle % 8].entry;
      end
      foreach (lines[line]) begin
        if (!notify_driven && lines[line].state == WAITING && lines[line].notify_cycle <= cycle) begin
          notify_driven = 1'b1;
          notify_line   = line;
          ntf_valid <= 1'b1;
          ntf_bank  <= lines[line].bank;
          ntf_entry <= lines[line].entry;
        end
      end
      if (!notify_driven && random_below(100) < percent_spurious_notify) begin
        int unsigned bank;
        int unsigned entry;
        bank  = random_below(8);
        entry = random_below(4);
        if (!entry_used[bank][entry]) begin
          ntf_valid <= 1'b1;
          ntf_bank  <= 3'(bank);
          ntf_entry <= 2'(entry);
        end
      end
    end

    reset_previous = !core_rst_n;
    pending_lines  = lines.num();
  end

endmodule
