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

  // Lookup ready and the FLUSH requests that the ring node took
  input  logic               lkp_ready,
  input  int unsigned        flush_orders,
  input  longint             flush_take_ps,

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
  input  int unsigned        drain_cycles_max,
  input  int unsigned        percent_flush_lose,
  input  int unsigned        foreign_flush_rate,
  input  logic [7:0]         drain_hold,
  input  logic               hold_notifies,
  input  logic               release_valid,
  input  logic [34:0]        release_line,
  input  logic               flush_allowed,

  // Results
  output longint unsigned    requests,
  output longint unsigned    first_requests,
  output longint unsigned    resends,
  output longint unsigned    flush_requests,
  output logic [7:0]         clearing,
  output logic               flush_complete,
  output int unsigned        discarded_dones,
  output int unsigned        stale_dones,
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
    logic            refused;
    longint unsigned refused_first;
    longint unsigned refused_last;
    longint unsigned repeated;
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

  typedef enum int {
    BANK_IDLE,
    BANK_DRAIN,
    BANK_CLEAR
  } bank_phase_e;

  localparam longint unsigned NEVER = 64'hFFFF_FFFF_FFFF_FFFF;

  // The partition takes a RETRY into its state one cycle after it registers
  // it, and its miss register choice takes two more cycles. A new line may
  // therefore leave up to two cycles after the RETRY is registered, and a
  // refused line can first be chosen for its repeat four cycles after.
  localparam longint unsigned HOLD_DELAY = 2;
  localparam longint unsigned TURN_DELAY = 4;

  line_t           lines [logic [34:0]];
  logic            entry_used [8][4];
  slot_t           slots [8];
  longint unsigned cycle;
  logic            reset_previous;
  logic            notify_driven;
  logic [34:0]     notify_line;
  logic [63:0]     random_state;
  int unsigned     seed;

  bank_phase_e     phase [8];
  longint unsigned drain_until [8];
  longint unsigned clear_until [8];
  logic [7:0]      recorded;
  logic [7:0]      marked;
  longint          mark_ps [8];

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

  // ==========================================================================
  // Flush check
  // ==========================================================================

  // Each view is one placement of the latest FLUSH's start among the flush
  // requests around it. The bench knows only the ring edge that took the
  // FLUSH, and the start may lie up to 2.0 ns after it, with one more core
  // cycle for the flush sequence to take the registered start pulse. A
  // request in that window opens a second view, and a view that the
  // partition's behaviour contradicts is dropped. Only when no view is left
  // is an error reported.
  typedef struct packed {
    int unsigned     next_flush;
    logic [7:0]      unanswered;
    logic [7:0]      stale;
    logic [7:0]      counted;
    logic [7:0]      discarded;
    logic [7:0][3:0] in_flight;
    logic [7:0][3:0] old_in_flight;
  } view_t;

  // Order at equal times: a request or lkp_ready loaded at an edge cannot
  // depend on a response that arrived at that edge.
  typedef enum int {
    EVENT_REQUEST,
    EVENT_READY,
    EVENT_RESPONSE,
    EVENT_RESET
  } event_kind_e;

  typedef struct {
    event_kind_e kind;
    longint      time_ps;
    int unsigned bank;
    logic [1:0]  response;
    longint      mark_ps;
  } flush_event_t;

  localparam longint START_PS = 2000;
  localparam longint DELAY_PS = 8000;

  view_t           views [$];
  longint          flush_starts [$];
  flush_event_t    events [$];
  longint          period_ps;
  longint          edge_ps;
  longint          done_until_ps;
  longint          reset_start_ps;
  longint          reset_end_ps;
  logic            in_reset;
  int unsigned     orders_seen;
  int unsigned     ready_failed;

  function automatic view_t first_view();
    view_t view;
    view         = '0;
    view.counted = '1;
    return view;
  endfunction

  function automatic void start_view(inout view_t view);
    view.stale         = view.unanswered;
    view.counted       = '0;
    view.discarded     = '0;
    view.old_in_flight = view.in_flight;
    view.next_flush++;
  endfunction

  // Apply every FLUSH that had certainly started by time_ps
  function automatic void catch_up(inout view_t view, input longint time_ps, input longint grace_ps);
    while (view.next_flush < flush_starts.size() &&
           flush_starts[view.next_flush] + START_PS + period_ps + grace_ps < time_ps)
      start_view(view);
  endfunction

  function automatic logic view_complete(input view_t view);
    return view.next_flush == flush_starts.size() && view.counted == 8'hFF;
  endfunction

  task automatic add_event(input event_kind_e kind, input longint time_ps, input int unsigned bank,
                           input logic [1:0] response, input longint mark);
    flush_event_t item;
    int           place;
    item = '{kind: kind, time_ps: time_ps, bank: bank, response: response, mark_ps: mark};
    place = events.size();
    while (place > 0 && (events[place - 1].time_ps > time_ps ||
                         (events[place - 1].time_ps == time_ps && events[place - 1].kind > kind)))
      place--;
    events.insert(place, item);
  endtask

  task automatic note_flush(input longint take_ps);
    if (take_ps >= reset_start_ps && (in_reset || take_ps <= reset_end_ps))
      return;
    if (take_ps <= done_until_ps)
      fail($sformatf("FLUSH taken at %0d ps reported after the flush check passed that time", take_ps));
    flush_starts.push_back(take_ps);
  endtask

  task automatic keep_views(input view_t candidates [$]);
    views.delete();
    foreach (candidates[index]) begin
      logic repeated;
      repeated = 1'b0;
      foreach (views[other])
        if (views[other] == candidates[index])
          repeated = 1'b1;
      if (!repeated && views.size() < 16)
        views.push_back(candidates[index]);
    end
  endtask

  function automatic logic add_request(inout view_t view, input int unsigned bank, output string message);
    logic legal;
    legal = 1'b1;
    if (view.next_flush == 0) begin
      message = $sformatf("flush request to bank %0d with no FLUSH since reset", bank);
      legal   = 1'b0;
    end else if (view.counted[bank]) begin
      message = $sformatf("second flush request to bank %0d after its counted DONE", bank);
      legal   = 1'b0;
    end
    view.unanswered[bank] = 1'b1;
    if (view.in_flight[bank] != 4'hF)
      view.in_flight[bank] = view.in_flight[bank] + 4'd1;
    return legal;
  endfunction

  task automatic check_request(input flush_event_t item);
    view_t legal_views [$];
    view_t all_views [$];
    string message;
    string first_message;
    first_message = "";

    foreach (views[index]) begin
      view_t view;
      view = views[index];
      catch_up(view, item.time_ps, 0);

      // Sent between the ring edge and the latest start: old or new
      if (view.next_flush < flush_starts.size() && flush_starts[view.next_flush] < item.time_ps) begin
        view_t started;
        started = view;
        start_view(started);
        if (add_request(started, item.bank, message))
          legal_views.push_back(started);
        else if (first_message == "")
          first_message = message;
        all_views.push_back(started);
      end

      if (add_request(view, item.bank, message))
        legal_views.push_back(view);
      else if (first_message == "")
        first_message = message;
      all_views.push_back(view);
    end

    if (legal_views.size() != 0) begin
      keep_views(legal_views);
    end else begin
      fail(first_message);
      keep_views(all_views);
    end

    // A DONE given on a clear that ended before the latest FLUSH started
    if (item.response == RSP_DONE) begin
      for (int index = flush_starts.size() - 1; index >= 0; index--) begin
        if (flush_starts[index] + START_PS + period_ps < item.time_ps) begin
          if (item.mark_ps < flush_starts[index])
            stale_dones++;
          break;
        end
      end
    end
  endtask

  task automatic check_response(input flush_event_t item);
    logic all_discarded;
    all_discarded = views.size() != 0;
    foreach (views[index]) begin
      int unsigned bank;
      logic        discarded;
      bank      = item.bank;
      discarded = 1'b0;
      if (views[index].in_flight[bank] != 0) begin
        views[index].in_flight[bank] = views[index].in_flight[bank] - 4'd1;
        if (views[index].old_in_flight[bank] != 0) begin
          views[index].old_in_flight[bank] = views[index].old_in_flight[bank] - 4'd1;
          if (item.response == RSP_DONE) begin
            views[index].unanswered[bank] = 1'b0;
            views[index].stale[bank]      = 1'b0;
          end
        end else if (item.response == RSP_DONE) begin
          views[index].unanswered[bank] = 1'b0;
          if (views[index].stale[bank]) begin
            views[index].stale[bank]     = 1'b0;
            views[index].discarded[bank] = 1'b1;
            discarded = 1'b1;
          end else begin
            views[index].counted[bank] = 1'b1;
          end
        end
      end
      all_discarded = all_discarded && discarded;
    end
    if (all_discarded)
      discarded_dones++;
  endtask

  task automatic check_ready(input flush_event_t item);
    view_t legal_views [$];
    view_t all_views [$];
    logic [7:0] missing;
    logic [7:0] discarded;
    foreach (views[index]) begin
      view_t view;
      view = views[index];
      catch_up(view, item.time_ps, 2 * period_ps);
      if (view.next_flush == 0 || view.counted == 8'hFF)
        legal_views.push_back(view);
      missing   = ~view.counted;
      discarded = view.discarded;
      all_views.push_back(view);
    end
    if (legal_views.size() != 0) begin
      keep_views(legal_views);
    end else begin
      keep_views(all_views);
      if (ready_failed != flush_starts.size()) begin
        ready_failed = flush_starts.size();
        fail($sformatf("lkp_ready is high during a flush with no counted DONE from banks %b (DONE not counted from %b)",
                       missing, discarded));
      end
    end
  endtask

  task automatic check_events(input longint now_ps);
    while (events.size() != 0 && events[0].time_ps < now_ps - DELAY_PS) begin
      flush_event_t item;
      item = events.pop_front();
      done_until_ps = item.time_ps;
      case (item.kind)
        EVENT_REQUEST:  check_request(item);
        EVENT_RESPONSE: check_response(item);
        EVENT_READY:    check_ready(item);
        default: begin
          while (flush_starts.size() != 0 && flush_starts[0] <= item.time_ps)
            void'(flush_starts.pop_front());
          views.delete();
          views.push_back(first_view());
          ready_failed = 0;
        end
      endcase
    end
    flush_complete = 1'b0;
    foreach (views[index])
      if (view_complete(views[index]))
        flush_complete = 1'b1;
  endtask

  initial begin
    cycle           = 0;
    reset_previous  = 1'b0;
    requests        = 0;
    first_requests  = 0;
    resends         = 0;
    flush_requests  = 0;
    clearing        = '0;
    flush_complete  = 1'b1;
    discarded_dones = 0;
    stale_dones     = 0;
    pending_lines   = 0;
    failures        = 0;
    notify_line     = '0;
    rsp_valid       = 1'b0;
    rsp_kind        = '0;
    rsp_id          = '0;
    rsp_entry       = '0;
    rsp_data        = '0;
    ntf_valid       = 1'b0;
    ntf_bank        = '0;
    ntf_entry       = '0;
    recorded        = '0;
    marked          = '0;
    period_ps       = 0;
    edge_ps         = 0;
    done_until_ps   = 0;
    reset_start_ps  = 0;
    reset_end_ps    = 0;
    in_reset        = 1'b0;
    orders_seen     = 0;
    ready_failed    = 0;
    for (int bank = 0; bank < 8; bank++) begin
      phase[bank]       = BANK_CLEAR;
      drain_until[bank] = 0;
      clear_until[bank] = 0;
      mark_ps[bank]     = 0;
    end
    views.push_back(first_view());
    clear_all();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = {32'h5DEE_CE66, seed} | 64'd1;
  end

  // ==========================================================================
  // Flush requests at the bank
  // ==========================================================================

  // A flush request that loses the bank's arbitration, or meets an idle bank
  // whose strict claim another partition holds, gets RETRY and is not
  // recorded. Both are drawn by share.
  function automatic logic [1:0] flush_answer(input logic [2:0] bank);
    if (percent_flush_lose != 0 && random_below(100) < percent_flush_lose)
      return RSP_RETRY;
    if (marked[bank]) begin
      marked[bank]   = 1'b0;
      recorded[bank] = 1'b0;
      return RSP_DONE;
    end
    if (!recorded[bank]) begin
      recorded[bank] = 1'b1;
      if (phase[bank] == BANK_IDLE) begin
        phase[bank]       = BANK_DRAIN;
        drain_until[bank] = cycle + random_below(drain_cycles_max + 1);
      end
    end
    return RSP_RETRY;
  endfunction

  // Drains end when the bank's entries are free, with other partitions'
  // entries drawn as a length. Every partition recorded by the end of a clear
  // is flushed for, those recorded during it included.
  task automatic bank_phases(input longint now_ps);
    for (int bank = 0; bank < 8; bank++) begin
      if (phase[bank] == BANK_DRAIN && cycle >= drain_until[bank] && !drain_hold[bank] &&
          entries_in_use(3'(bank)) == 0) begin
        phase[bank]       = BANK_CLEAR;
        clear_until[bank] = cycle + clear_cycles;
      end else if (phase[bank] == BANK_CLEAR && cycle >= clear_until[bank]) begin
        phase[bank] = BANK_IDLE;
        if (recorded[bank]) begin
          marked[bank]   = 1'b1;
          recorded[bank] = 1'b0;
          mark_ps[bank]  = now_ps;
        end
      end else if (phase[bank] == BANK_IDLE && foreign_flush_rate != 0 &&
                   random_below(10000) < foreign_flush_rate) begin
        phase[bank]       = BANK_DRAIN;
        drain_until[bank] = cycle + random_below(drain_cycles_max + 1);
      end
      clearing[bank] = phase[bank] == BANK_CLEAR;
    end
  endtask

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
      slot.kind = flush_answer(miss_bank);
      add_event(EVENT_REQUEST, edge_ps, miss_bank, slot.kind, mark_ps[miss_bank]);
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
      foreach (lines[other]) begin
        if (lines[other].id == miss_id)
          fail($sformatf("line %h uses miss_id %0d of pending line %h", miss_addr, miss_id, other));
        if (lines[other].bank == miss_bank && lines[other].refused &&
            lines[other].refused_first + HOLD_DELAY < cycle)
          fail($sformatf("new line %h sent to bank %0d while line %h waits there after RETRY", miss_addr,
                         miss_bank, other));
      end
      entry.state         = IN_FLIGHT_NEW;
      entry.id            = miss_id;
      entry.bank          = miss_bank;
      entry.entry         = '0;
      entry.has_entry     = 1'b0;
      entry.refused       = 1'b0;
      entry.refused_first = NEVER;
      entry.refused_last  = NEVER;
      entry.repeated      = NEVER;
      entry.notify_cycle  = NEVER;
      entry.last_change   = cycle;
      lines[miss_addr]    = entry;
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

          // Repeats in turn: no second repeat while another line has waited
          // since before the first
          if (entry.repeated != NEVER)
            foreach (lines[other])
              if (other != miss_addr && lines[other].state == RETRY_NEW &&
                  lines[other].refused_last + TURN_DELAY <= entry.repeated)
                fail($sformatf("line %h repeated twice while line %h has waited for its repeat since cycle %0d",
                               miss_addr, other, lines[other].refused_last));
          entry.repeated = cycle;
          entry.state    = IN_FLIGHT_NEW;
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
      if (phase[miss_bank] == BANK_CLEAR) begin
        slot.kind = RSP_RETRY;
      end else if (entry.state == IN_FLIGHT_RESEND) begin
        slot.kind = (choice < percent_resend_retry) ? RSP_RETRY : RSP_DATA;
      end else if (choice < percent_data) begin
        slot.kind = RSP_DATA;
      end else if (choice < percent_data + percent_wait && phase[miss_bank] == BANK_IDLE &&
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
      add_event(EVENT_RESPONSE, edge_ps, slot.bank, slot.kind, 0);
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
        entry.refused      = 1'b0;
        entry.repeated     = NEVER;
        entry.notify_cycle = hold_notifies ? NEVER : cycle + random_below(notify_delay_max + 1);
      end
      default: begin
        if (entry.state == IN_FLIGHT_RESEND) begin
          entry.state = RETRY_RESEND;
        end else begin
          entry.state = RETRY_NEW;
          if (!entry.refused)
            entry.refused_first = cycle;
          entry.refused      = 1'b1;
          entry.refused_last = cycle;
        end
      end
    endcase
    lines[slot.line] = entry;
  endtask

  // ==========================================================================
  // Clocked behaviour
  // ==========================================================================

  always @(posedge core_clk) begin
    real    now_ns;
    longint now_ps;
    cycle  = cycle + 1;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    if (edge_ps != 0)
      period_ps = now_ps - edge_ps;

    if (flush_orders != orders_seen) begin
      orders_seen = flush_orders;
      note_flush(flush_take_ps);
    end

    if (!core_rst_n) begin
      if (reset_previous && miss_valid !== 1'b0)
        fail($sformatf("miss_valid is %b during core reset", miss_valid));
      if (!in_reset) begin
        in_reset       = 1'b1;
        reset_start_ps = now_ps;
        add_event(EVENT_RESET, now_ps, 0, RSP_DATA, 0);
      end
      clear_all();
      for (int bank = 0; bank < 8; bank++) begin
        phase[bank]       = BANK_CLEAR;
        clear_until[bank] = cycle + clear_cycles;
        clearing[bank]    = 1'b1;
      end
      recorded  = '0;
      marked    = '0;
      rsp_valid <= 1'b0;
      ntf_valid <= 1'b0;
    end else begin
      if (in_reset) begin
        in_reset     = 1'b0;
        reset_end_ps = now_ps;
      end
      bank_phases(now_ps);

      // Request of the previous cycle
      if ($isunknown(miss_valid))
        fail("miss_valid is unknown");
      else if (miss_valid)
        take_request();
      if (lkp_ready === 1'b1)
        add_event(EVENT_READY, edge_ps, 0, RSP_DATA, 0);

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

    check_events(now_ps);
    reset_previous = !core_rst_n;
    pending_lines  = lines.num();
    edge_ps        = now_ps;
  end

endmodule
