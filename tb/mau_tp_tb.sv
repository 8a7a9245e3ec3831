// ============================================================================
// mau_tp_tb.sv : self-checking testbench of the partition
// ============================================================================

`timescale 1ns/1ps

module mau_tp_tb;
  import mau_ref_pkg::*;

  localparam int LANES = 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real         period_ns;
  real         ring_period_ns;
  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  string       test_name;
  int unsigned seed;
  logic [63:0] random_state;

  longint unsigned core_cycle;
  longint unsigned ring_cycle;
  real             core_edge_ns;
  real             core_edge_period_ns;
  real             ring_edge_ns;
  int unsigned     core_epoch;
  int unsigned     bench_failures;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (limit == 0)
      return 0;
    return int'(random_state[63:32] % limit);
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [31:0] random_word();
    void'(random_below(1));
    return random_state[31:0];
  endfunction

  task automatic fail(input string message);
    $display("BENCH ERROR core cycle %0d: %s", core_cycle, message);
    bench_failures++;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6667;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    random_state   = {seed, 32'h2545_F491} | 64'd1;
    ring_period_ns = 4.0;
    core_clk       = 1'b0;
    ring_clk       = 1'b0;
    core_rst_n     = 1'b0;
    ring_rst_n     = 1'b0;
    core_cycle     = 0;
    ring_cycle     = 0;
    core_edge_ns   = 0.0;
    ring_edge_ns   = 0.0;
    core_edge_period_ns = period_ns;
    core_epoch     = 0;
    bench_failures = 0;
  end

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns - period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // The ring clock starts at a seed-dependent phase because it is asynchronous
  initial begin
    #(1.0 + 0.137 * (seed % 29));
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [LANES-1:0]              lkp_valid;
  logic                          lkp_ready;
  logic [LOOKUP_WIDTH*LANES-1:0] lkp_data;
  logic [LANES-1:0]              fch_valid;
  logic                          fch_ready;
  logic [FETCH_WIDTH*LANES-1:0]  fch_data;
  logic                          miss_valid;
  logic                          miss_resend;
  logic                          miss_flush;
  logic [2:0]                    miss_bank;
  logic [34:0]                   miss_addr;
  logic [3:0]                    miss_id;
  logic                          rsp_valid;
  logic [1:0]                    rsp_kind;
  logic [3:0]                    rsp_id;
  logic [1:0]                    rsp_entry;
  logic [255:0]                  rsp_data;
  logic                          ntf_valid;
  logic [2:0]                    ntf_bank;
  logic [1:0]                    ntf_entry;
  logic                          ring_in_valid;
  logic [47:0]                   ring_in_data;
  logic                          ring_out_valid;
  logic [47:0]                   ring_out_data;
  logic [7:0]                    scan_out;

  mau_tp dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .lkp_valid      (lkp_valid),
    .lkp_ready      (lkp_ready),
    .lkp_data       (lkp_data),
    .fch_valid      (fch_valid),
    .fch_ready      (fch_ready),
    .fch_data       (fch_data),
    .miss_valid     (miss_valid),
    .miss_resend    (miss_resend),
    .miss_flush     (miss_flush),
    .miss_bank      (miss_bank),
    .miss_addr      (miss_addr),
    .miss_id        (miss_id),
    .rsp_valid      (rsp_valid),
    .rsp_kind       (rsp_kind),
    .rsp_id         (rsp_id),
    .rsp_entry      (rsp_entry),
    .rsp_data       (rsp_data),
    .ntf_valid      (ntf_valid),
    .ntf_bank       (ntf_bank),
    .ntf_entry      (ntf_entry),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Descriptors in force
  // ==========================================================================

  logic [7:0][255:0] descriptors;
  logic [7:0][255:0] alternates;
  logic [7:0]        alternate_valid;
  int unsigned       generation;

  initial begin
    descriptors     = '0;
    alternates      = '0;
    alternate_valid = '0;
    generation      = 0;
  end

  // ==========================================================================
  // Checkers and neighbours
  // ==========================================================================

  longint unsigned accepted;
  longint unsigned fetched;
  int unsigned     outstanding;
  int unsigned     scoreboard_failures;
  int unsigned     last_latency [LANES];
  int unsigned     max_latency;
  logic [7:0]      main_seen;
  logic [7:0]      alternate_seen;

  tp_fetch_scoreboard #(.LANES(LANES)) scoreboard (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lkp_valid       (lkp_valid),
    .lkp_ready       (lkp_ready),
    .lkp_data        (lkp_data),
    .fch_valid       (fch_valid),
    .fch_ready       (fch_ready),
    .fch_data        (fch_data),
    .descriptors     (descriptors),
    .alternates      (alternates),
    .alternate_valid (alternate_valid),
    .generation      (generation),
    .accepted        (accepted),
    .fetched         (fetched),
    .outstanding     (outstanding),
    .failures        (scoreboard_failures),
    .last_latency    (last_latency),
    .max_latency     (max_latency),
    .main_seen       (main_seen),
    .alternate_seen  (alternate_seen)
  );

  int unsigned     percent_data;
  int unsigned     percent_wait;
  int unsigned     percent_resend_retry;
  int unsigned     percent_spurious_notify;
  int unsigned     notify_delay_max;
  int unsigned     percent_notify_at_wait;
  int unsigned     entries_per_bank;
  int unsigned     clear_cycles;
  int unsigned     drain_cycles_max;
  int unsigned     percent_flush_lose;
  int unsigned     foreign_flush_rate;
  logic [7:0]      drain_hold;
  logic            hold_notifies;
  logic            release_valid;
  logic [34:0]     release_line;
  logic            flush_allowed;
  int unsigned     flush_orders;
  longint          flush_take_ps;
  longint unsigned bank_requests;
  longint unsigned bank_first_requests;
  longint unsigned bank_resends;
  longint unsigned bank_flush_requests;
  logic [7:0]      bank_clearing;
  logic            bank_flush_complete;
  int unsigned     bank_discarded_dones;
  int unsigned     bank_stale_dones;
  int unsigned     bank_pending_lines;
  int unsigned     bank_failures;

  initial begin
    percent_data            = 100;
    percent_wait            = 0;
    percent_resend_retry    = 0;
    percent_spurious_notify = 0;
    notify_delay_max        = 8;
    percent_notify_at_wait  = 0;
    entries_per_bank        = 4;
    clear_cycles            = 64;
    drain_cycles_max        = 20;
    percent_flush_lose      = 0;
    foreign_flush_rate      = 0;
    drain_hold              = '0;
    hold_notifies           = 1'b0;
    release_valid           = 1'b0;
    release_line            = '0;
    flush_allowed           = 1'b0;
    flush_orders            = 0;
    flush_take_ps           = 0;
  end

  tp_bank_model banks (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .miss_valid              (miss_valid),
    .miss_resend             (miss_resend),
    .miss_flush              (miss_flush),
    .miss_bank               (miss_bank),
    .miss_addr               (miss_addr),
    .miss_id                 (miss_id),
    .rsp_valid               (rsp_valid),
    .rsp_kind                (rsp_kind),
    .rsp_id                  (rsp_id),
    .rsp_entry               (rsp_entry),
    .rsp_data                (rsp_data),
    .ntf_valid               (ntf_valid),
    .ntf_bank                (ntf_bank),
    .ntf_entry               (ntf_entry),
    .lkp_ready               (lkp_ready),
    .flush_orders            (flush_orders),
    .flush_take_ps           (flush_take_ps),
    .generation              (generation),
    .percent_data            (percent_data),
    .percent_wait            (percent_wait),
    .percent_resend_retry    (percent_resend_retry),
    .percent_spurious_notify (percent_spurious_notify),
    .notify_delay_max        (notify_delay_max),
    .percent_notify_at_wait  (percent_notify_at_wait),
    .entries_per_bank        (entries_per_bank),
    .clear_cycles            (clear_cycles),
    .drain_cycles_max        (drain_cycles_max),
    .percent_flush_lose      (percent_flush_lose),
    .foreign_flush_rate      (foreign_flush_rate),
    .drain_hold              (drain_hold),
    .hold_notifies           (hold_notifies),
    .release_valid           (release_valid),
    .release_line            (release_line),
    .flush_allowed           (flush_allowed),
    .requests                (bank_requests),
    .first_requests          (bank_first_requests),
    .resends                 (bank_resends),
    .flush_requests          (bank_flush_requests),
    .clearing                (bank_clearing),
    .flush_complete          (bank_flush_complete),
    .discarded_dones         (bank_discarded_dones),
    .stale_dones             (bank_stale_dones),
    .pending_lines           (bank_pending_lines),
    .failures                (bank_failures)
  );

  int unsigned model_failures;

  tp_model_check model_check (
    .failures (model_failures)
  );

  // ==========================================================================
  // Lookup senders and fetch ready
  // ==========================================================================

  typedef struct {
    lookup_t         lookup;
    longint unsigned not_before;
  } queued_t;

  queued_t         lane_queue [LANES][$];
  lookup_t         pool [$];
  logic [LANES-1:0] stream_lanes;
  int unsigned     percent_valid;
  int unsigned     percent_fetch_ready;
  int unsigned     fetch_burst_max;
  int unsigned     fetch_burst_left;
  logic            fetch_burst_ready;
  longint unsigned stall_from;
  longint unsigned stall_until;
  longint unsigned last_fetched;
  longint unsigned last_progress_cycle;
  logic            progress_check;

  initial begin
    lkp_valid           = '0;
    lkp_data            = '0;
    fch_ready           = 1'b1;
    stream_lanes        = '0;
    percent_valid       = 100;
    percent_fetch_ready = 100;
    fetch_burst_max     = 1;
    fetch_burst_left    = 0;
    fetch_burst_ready   = 1'b1;
    stall_from          = 0;
    stall_until         = 0;
    last_fetched        = 0;
    last_progress_cycle = 0;
    progress_check      = 1'b1;
  end

  function automatic lookup_t pool_lookup();
    lookup_t lookup;
    lookup        = pool[random_below(pool.size())];
    lookup.ticket = 8'(random_below(256));
    return lookup;
  endfunction

  always @(posedge core_clk) begin
    logic [LANES-1:0] valid_next;
    core_cycle          = core_cycle + 1;
    core_edge_period_ns = $realtime - core_edge_ns;
    core_edge_ns        = $realtime;
    valid_next = lkp_valid;

    for (int lane = 0; lane < LANES; lane++) begin
      if (lkp_valid[lane] && lkp_ready === 1'b1)
        valid_next[lane] = 1'b0;
      if (!valid_next[lane] && lane_queue[lane].size() == 0 && stream_lanes[lane] && pool.size() != 0)
        lane_queue[lane].push_back('{lookup: pool_lookup(), not_before: 0});
      if (!valid_next[lane] && lane_queue[lane].size() != 0 &&
          lane_queue[lane][0].not_before <= core_cycle && random_below(100) < percent_valid) begin
        valid_next[lane] = 1'b1;
        lkp_data[LOOKUP_WIDTH * lane +: LOOKUP_WIDTH] <= lane_queue[lane][0].lookup;
        void'(lane_queue[lane].pop_front());
      end
    end
    lkp_valid <= valid_next;

    // Fetch ready in bursts, with a scheduled stall on top
    if (fetch_burst_left == 0) begin
      fetch_burst_ready = random_below(100) < percent_fetch_ready;
      fetch_burst_left  = random_range(1, fetch_burst_max);
    end
    fetch_burst_left = fetch_burst_left - 1;
    fch_ready <= fetch_burst_ready && !(core_cycle + 1 >= stall_from && core_cycle + 1 < stall_until);

    // Progress of accepted lookups
    if (fetched != last_fetched || outstanding == 0 || !core_rst_n)
      last_progress_cycle = core_cycle;
    last_fetched = fetched;
    if (progress_check && core_cycle - last_progress_cycle > 20000) begin
      fail($sformatf("%0d lookups have waited 20000 cycles without a fetch", outstanding));
      last_progress_cycle = core_cycle;
    end
  end

  // ==========================================================================
  // Ring master and ring checks
  // ==========================================================================

  typedef struct {
    logic        valid;
    logic [47:0] word;
    int          id;
    int unsigned epoch;
  } ring_slot_t;

  typedef struct {
    logic [1:0]  status;
    logic [31:0] data;
    logic        lost;
  } ring_result_t;

  ring_slot_t      ring_queue [$];
  ring_result_t    ring_results [int];
  real             ring_sent_time [int];
  int              ring_next_id;
  int unsigned     ring_send_percent;
  int unsigned     ring_filler_percent;
  ring_slot_t      ring_sent [2];
  logic [1:0]      ring_reset_seen;
  logic            ring_checks_on;
  logic [15:0]     core_reset_history;
  longint unsigned last_write_take;
  longint unsigned last_core_reset_ring;
  longint unsigned ring_hold_until;

  initial begin
    ring_in_valid        = 1'b0;
    ring_in_data         = '0;
    ring_next_id         = 0;
    ring_send_percent    = 100;
    ring_filler_percent  = 30;
    ring_sent[0]         = '{valid: 1'b0, word: '0, id: -1, epoch: 0};
    ring_sent[1]         = '{valid: 1'b0, word: '0, id: -1, epoch: 0};
    ring_reset_seen      = '0;
    ring_checks_on       = 1'b0;
    core_reset_history   = '1;
    last_write_take      = 0;
    last_core_reset_ring = 0;
    ring_hold_until      = 0;
  end

  function automatic logic [47:0] filler_word();
    logic [47:0] word;
    logic [31:0] upper;
    upper = random_word();
    word  = {upper[15:0], random_word()};
    if (random_below(2) == 0)
      word[44] = 1'b1;
    else if (word[47:45] == 3'd0)
      word[47:45] = 3'd1 + 3'(random_below(7));
    return word;
  endfunction

  // Status that the node must give a request it took at ring edge take
  task automatic check_ring_response(input ring_slot_t sent, input logic [47:0] out_word,
                                     input longint unsigned take);
    logic [1:0]  op;
    logic [7:0]  address;
    logic        defined;
    logic        reset_now;
    logic        reset_recent;
    logic        must_refuse;
    logic        may_be_busy;
    logic [47:0] kept;

    op        = ring_op(sent.word);
    address   = ring_address(sent.word);
    defined   = ring_request_defined(op, address);
    reset_now    = core_reset_history[5:1] == 5'b11111;
    reset_recent = core_reset_history[12:1] != 12'd0 || take - last_core_reset_ring < 12;
    must_refuse  = reset_now || ((op == OP_WRITE || op == OP_FLUSH) && take == last_write_take + 1);
    may_be_busy  = (op == OP_WRITE || op == OP_FLUSH) && take <= last_write_take + 4;

    kept = {3'd0, 1'b1, op, ring_status(out_word), address, sent.word[31:0]};
    if (op == OP_READ)
      kept[31:0] = out_word[31:0];
    if (out_word !== kept)
      fail($sformatf("ring response %h to request %h changes a kept field", out_word, sent.word));

    if (!defined) begin
      if (ring_status(out_word) != STATUS_ERROR)
        fail($sformatf("ring request %h answered %h, expected ERROR", sent.word, out_word));
    end else if (ring_status(out_word) == STATUS_ERROR) begin
      fail($sformatf("ring request %h answered ERROR", sent.word));
    end else if (ring_status(out_word) == STATUS_REFUSED) begin
      if (!reset_recent && !may_be_busy)
        fail($sformatf("ring request %h REFUSED with the core out of reset and the node idle", sent.word));
    end else if (ring_status(out_word) == STATUS_OK) begin
      if (must_refuse)
        fail($sformatf("ring request %h accepted while it must be REFUSED", sent.word));
      if (op == OP_WRITE || op == OP_FLUSH)
        last_write_take = take;
      if (op == OP_FLUSH) begin
        flush_take_ps = longint'(($realtime - ring_period_ns) * 1000.0);
        flush_orders++;
      end
      if (op == OP_READ && address == REG_STATUS && out_word[31:2] != 0)
        fail($sformatf("STATUS reads %h, bits 31 to 2 must be zero", out_word[31:0]));
    end else begin
      fail($sformatf("ring request %h answered with status 3", sent.word));
    end

    // Writes take effect in the descriptors in force
    if (ring_status(out_word) == STATUS_OK && op == OP_WRITE && sent.epoch == core_epoch)
      descriptors[address[5:3]][32 * address[2:0] +: 32] = sent.word[31:0];
  endtask

  always @(posedge ring_clk) begin
    logic        reset_previous_cycle;
    logic        reset_two_back;
    ring_slot_t  sent;
    ring_slot_t  next;

    ring_cycle   = ring_cycle + 1;
    ring_edge_ns = $realtime;
    core_reset_history = {core_reset_history[14:0], !core_rst_n};
    if (!core_rst_n)
      last_core_reset_ring = ring_cycle;

    // Output of the previous cycle against the word sent two cycles back
    reset_previous_cycle = !ring_rst_n;
    reset_two_back       = ring_reset_seen[0];
    ring_reset_seen      = {ring_reset_seen[0], reset_previous_cycle};
    sent                 = ring_sent[1];

    if (ring_checks_on) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      if (reset_two_back) begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid is high during ring reset or in the cycle after it");
        if (sent.valid && sent.id >= 0)
          ring_results[sent.id] = '{status: STATUS_REFUSED, data: '0, lost: 1'b1};
      end else if (!sent.valid) begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid is high one cycle after a bubble");
      end else if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring word %h was not passed on", sent.word));
        if (sent.id >= 0)
          ring_results[sent.id] = '{status: STATUS_REFUSED, data: '0, lost: 1'b1};
      end else if (ring_response(sent.word)) begin
        if (ring_out_data !== sent.word)
          fail($sformatf("ring response word %h left as %h", sent.word, ring_out_data));
      end else if (ring_hop(sent.word) != 0) begin
        if (ring_out_data !== {ring_hop(sent.word) - 3'd1, sent.word[44:0]})
          fail($sformatf("ring request %h for a later node left as %h", sent.word, ring_out_data));
      end else begin
        check_ring_response(sent, ring_out_data, ring_cycle - 1);
        if (sent.id >= 0)
          ring_results[sent.id] = '{status: ring_status(ring_out_data), data: ring_data(ring_out_data),
                                    lost: 1'b0};
      end
    end

    // The ring reset is synchronous, so the output before the first edge that
    // samples it low is the start state and is not judged.
    if (reset_previous_cycle)
      ring_checks_on = 1'b1;

    // Next word
    if (ring_queue.size() != 0 && ring_cycle >= ring_hold_until && random_below(100) < ring_send_percent) begin
      next = ring_queue.pop_front();
      ring_sent_time[next.id] = $realtime;
    end else begin
      next.valid = random_below(100) < ring_filler_percent;
      next.word  = filler_word();
      next.id    = -1;
      next.epoch = core_epoch;
    end
    ring_in_valid <= next.valid;
    ring_in_data  <= next.word;
    ring_sent[1]   = ring_sent[0];
    ring_sent[0]   = next;
  end

  function automatic int ring_post(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data);
    ring_slot_t slot;
    slot.valid = 1'b1;
    slot.word  = ring_word(3'd0, 1'b0, op, 2'd0, address, data);
    slot.id    = ring_next_id;
    slot.epoch = core_epoch;
    ring_next_id++;
    ring_queue.push_back(slot);
    return slot.id;
  endfunction

  task automatic ring_collect(input int id, output ring_result_t result);
    int waited;
    waited = 0;
    while (!ring_results.exists(id)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("ring request %0d got no response", id));
        result = '{status: STATUS_REFUSED, data: '0, lost: 1'b1};
        return;
      end
    end
    result = ring_results[id];
    ring_results.delete(id);
  endtask

  // One register access, repeated while REFUSED or lost
  task automatic ring_access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data);
    ring_result_t result;
    for (int attempt = 0; attempt < 500; attempt++) begin
      ring_collect(ring_post(op, address, data), result);
      status    = result.status;
      read_data = result.data;
      if (!result.lost && result.status != STATUS_REFUSED)
        return;
    end
    fail($sformatf("ring request op %0d address %h refused 500 times", op, address));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] read_data;
    ring_access(OP_WRITE, address, data, status, read_data);
    if (status != STATUS_OK)
      fail($sformatf("WRITE %h to %h answered %0d", data, address, status));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring_access(OP_READ, address, 32'h0, status, data);
    if (status != STATUS_OK)
      fail($sformatf("READ of %h answered %0d", address, status));
  endtask

  task automatic write_descriptor(input int surface, input descriptor_t descriptor);
    descriptor_words_t words;
    words = words_from_descriptor(descriptor);
    for (int word = 0; word < 8; word++)
      ring_write(8'(surface * 8 + word), words[word]);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets change at the falling edge. Driven at the rising edge from a
  // task, the new level reached the checkers at that edge but the netlist's
  // flops only at the next one in the mutant build.
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    core_epoch++;
    descriptors     = '0;
    alternate_valid = '0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  // Queued requests wait for the first cycle after the reset
  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_hold_until = ring_cycle + 1 + cycles;
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  // ==========================================================================
  // Lookups
  // ==========================================================================

  // A plain surface: no pipe XOR, one level, line = meta_base + 16 * tile_y + tile_x
  function automatic descriptor_t plain_descriptor(input logic [34:0] meta_base);
    descriptor_t d;
    logic [31:0] upper;
    upper = random_word();
    d.data_base     = {upper[7:0], random_word()};
    d.meta_base     = meta_base;
    d.row_tiles     = 11'd16;
    d.tile_rows     = 11'd2047;
    d.slice_tiles   = 24'd4096;
    d.mip_count     = 4'd1;
    d.pipe_log2     = 2'd0;
    d.level0_tiles  = 24'd4096;
    d.xor_seed      = 8'h00;
    d.key_to_sector = {random_word(), random_word()};
    return d;
  endfunction

  function automatic descriptor_t random_descriptor();
    descriptor_t d;
    logic [31:0] upper;
    upper = random_word();
    d.data_base     = {upper[7:0], random_word()};
    upper = random_word();
    d.meta_base     = {upper[2:0], random_word()};
    d.row_tiles     = 11'(random_range(1, 40));
    d.tile_rows     = 11'(random_range(1, 40));
    d.slice_tiles   = 24'(random_range(1, 4000));
    d.mip_count     = 4'(random_below(8));
    d.pipe_log2     = 2'(random_below(4));
    d.level0_tiles  = 24'(random_range(1, 2000));
    d.xor_seed      = 8'(random_below(256));
    d.key_to_sector = {random_word(), random_word()};
    if (random_below(8) == 0)
      d.row_tiles = 11'(random_below(2048));
    if (random_below(4) == 0)
      d.mip_count = 4'(random_range(8, 15));
    if (random_below(4) == 0)
      d.level0_tiles = 24'(random_word());
    return d;
  endfunction

  // Lookup of block (block_x, block_y) of tile index tile on a plain surface
  function automatic lookup_t plain_lookup(input int surface, input int tile, input int block);
    lookup_t lookup;
    lookup.ticket  = 8'(random_below(256));
    lookup.surface = 3'(surface);
    lookup.mip     = 4'd0;
    lookup.slice   = 11'd0;
    lookup.block_x = 14'((tile % 16) * 8 + block % 8);
    lookup.block_y = 14'((tile / 16) * 8 + (block / 8) % 8);
    return lookup;
  endfunction

  function automatic lookup_t random_lookup(input int surface, input int spread);
    lookup_t lookup;
    lookup.ticket  = 8'(random_below(256));
    lookup.surface = 3'(surface);
    lookup.mip     = 4'(random_below(4) == 0 ? random_below(16) : random_below(2));
    lookup.slice   = 11'(random_below(3));
    lookup.block_x = 14'(random_below(8 * spread));
    lookup.block_y = 14'(random_below(8 * spread));
    if (random_below(32) == 0)
      lookup.block_x = 14'(random_below(16384));
    return lookup;
  endfunction

  function automatic logic [34:0] line_of(input lookup_t lookup);
    address_t address;
    address = lookup_address(descriptor_from_words(descriptors[lookup.surface]), lookup);
    return address.line;
  endfunction

  task automatic push_lookup(input int lane, input lookup_t lookup, input longint unsigned not_before);
    lane_queue[lane].push_back('{lookup: lookup, not_before: not_before});
  endtask

  function automatic logic lanes_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_queue[lane].size() != 0)
        return 1'b0;
    return lkp_valid == '0;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_quiet(input int limit);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    stream_lanes = '0;
    while (quiet < 24) begin
      @(negedge core_clk);
      waited++;
      if (lanes_idle() && outstanding == 0 && bank_pending_lines == 0 && fch_valid === '0)
        quiet++;
      else
        quiet = 0;
      if (waited > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d lookups and %0d lines outstanding",
                       limit, outstanding, bank_pending_lines));
        return;
      end
    end
  endtask

  // Counters read over the ring once their copy is fresh
  task automatic read_counters(output logic [31:0] hits, output logic [31:0] misses);
    repeat (12) @(negedge ring_clk);
    ring_read(REG_HIT_COUNT, hits);
    ring_read(REG_MISS_COUNT, misses);
  endtask

  task automatic check_counters();
    logic [31:0] hits;
    logic [31:0] misses;
    read_counters(hits, misses);
    if (hits + misses != 32'(accepted))
      fail($sformatf("HIT_COUNT %0d + MISS_COUNT %0d differ from %0d accepted lookups", hits, misses, accepted));
    else
      $display("counters: %0d hits, %0d misses, %0d lookups", hits, misses, accepted);
  endtask

  task automatic set_bank(input int unsigned data, input int unsigned wait_share, input int unsigned resend_retry,
                          input int unsigned spurious, input int unsigned delay);
    percent_data            = data;
    percent_wait            = wait_share;
    percent_resend_retry    = resend_retry;
    percent_spurious_notify = spurious;
    notify_delay_max        = delay;
  endtask

  task automatic set_fetch_ready(input int unsigned percent, input int unsigned burst);
    percent_fetch_ready = percent;
    fetch_burst_max     = burst;
  endtask

  task automatic random_traffic(input int cycles);
    stream_lanes = '1;
    wait_cycles(cycles);
    stream_lanes = '0;
  endtask

  // Random descriptors on the given surfaces and a pool of lookups over them
  task automatic random_surfaces(input logic [7:0] surfaces, input int pool_size, input int spread);
    pool.delete();
    for (int surface = 0; surface < 8; surface++)
      if (surfaces[surface])
        write_descriptor(surface, random_descriptor());
    while (pool.size() < pool_size) begin
      int surface;
      surface = random_below(8);
      if (surfaces[surface])
        pool.push_back(random_lookup(surface, spread));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Full-hit throughput, then one new line per clock
  task automatic run_workload();
    longint unsigned start_accepted;
    longint unsigned start_cycle;
    longint unsigned start_requests;
    logic [31:0]     hits_before;
    logic [31:0]     misses_before;
    logic [31:0]     hits_after;
    logic [31:0]     misses_after;
    real             rate;

    write_descriptor(0, plain_descriptor(35'h1000));
    set_bank(100, 0, 0, 0, 4);
    set_fetch_ready(100, 1);
    percent_valid = 100;
    pool.delete();
    for (int tile = 0; tile < 16; tile++)
      for (int block = 0; block < 64; block += 9)
        pool.push_back(plain_lookup(0, tile, block));
    random_traffic(300);
    wait_quiet(2000);
    read_counters(hits_before, misses_before);

    stream_lanes = '1;
    wait_cycles(100);
    start_accepted = accepted;
    start_cycle    = core_cycle;
    wait_cycles(2500);
    rate = real'(accepted - start_accepted) / real'(core_cycle - start_cycle);
    stream_lanes = '0;
    wait_quiet(2000);
    read_counters(hits_after, misses_after);
    $display("FIGURE lookups_per_clock %0.3f", rate);
    if (rate < LANES)
      fail($sformatf("full-hit throughput %0.3f lookups per clock, below %0d", rate, LANES));
    if (misses_after != misses_before)
      fail($sformatf("%0d misses during the full-hit phase", misses_after - misses_before));

    // Every lane looks up the same new line in each cycle
    for (int tile = 16; tile < 16 + 900; tile++)
      for (int lane = 0; lane < LANES; lane++)
        push_lookup(lane, plain_lookup(0, tile, random_below(64)), 0);
    wait_cycles(200);
    start_accepted = accepted;
    start_cycle    = core_cycle;
    start_requests = bank_requests;
    wait_cycles(500);
    rate = real'(bank_requests - start_requests) / real'(core_cycle - start_cycle);
    $display("FIGURE miss_requests_per_clock %0.3f", rate);
    $display("FIGURE miss_lookups_per_clock %0.3f",
             real'(accepted - start_accepted) / real'(core_cycle - start_cycle));
    if (rate < 0.99)
      fail($sformatf("new-line stream sends %0.3f bank requests per clock, not one", rate));
    wait_quiet(5000);
  endtask

  // Uncontended latencies of section 5.4
  task automatic run_latency();
    int tile;
    write_descriptor(0, plain_descriptor(35'h2000));
    write_descriptor(5, plain_descriptor(35'h7_0000_0100));
    set_bank(100, 0, 0, 0, 4);
    wait_cycles(100);
    tile = 0;
    for (int trial = 0; trial < 24; trial++) begin
      int lane;
      int surface;
      lookup_t lookup;
      lane    = trial % LANES;
      surface = (trial % 3 == 0) ? 5 : 0;
      lookup  = plain_lookup(surface, tile, random_below(64));
      tile    = tile + 1 + random_below(5);

      push_lookup(lane, lookup, 0);
      wait_quiet(500);
      if (last_latency[lane] != 15)
        fail($sformatf("lane %0d L0 miss with bank hit took %0d cycles, expected 15", lane, last_latency[lane]));

      lookup.ticket  = 8'(random_below(256));
      lookup.block_x = lookup.block_x ^ 14'(random_below(8));
      lane = (lane + 1 + random_below(3)) % LANES;
      push_lookup(lane, lookup, 0);
      wait_quiet(500);
      if (last_latency[lane] != 8)
        fail($sformatf("lane %0d L0 hit took %0d cycles, expected 8", lane, last_latency[lane]));
    end

    // Hits in every lane at once
    push_lookup(0, plain_lookup(0, 0, 0), 0);
    wait_quiet(500);
    for (int trial = 0; trial < 8; trial++) begin
      for (int lane = 0; lane < LANES; lane++)
        push_lookup(lane, plain_lookup(0, 0, random_below(64)), core_cycle + 4);
      wait_quiet(500);
      for (int lane = 0; lane < LANES; lane++)
        if (last_latency[lane] != 8)
          fail($sformatf("lane %0d L0 hit beside three others took %0d cycles", lane, last_latency[lane]));
    end
    run_tag_aliases();
    check_counters();
  endtask

  // Lines one tag bit apart from a full set of residents
  function automatic descriptor_t alias_descriptor(input logic [34:0] meta_base);
    descriptor_t d;
    d = plain_descriptor(meta_base);
    d.slice_tiles = 24'h8000;
    return d;
  endfunction

  // Line meta_base + slice * 2^15 + 16 * tile_y + set. Bits 9 to 0 of tile_y
  // are never all ones, which keeps tile_y below the clamp at 2047.
  function automatic lookup_t alias_lookup(input int surface, input logic [25:0] low);
    lookup_t lookup;
    lookup.ticket  = 8'(random_below(256));
    lookup.surface = 3'(surface);
    lookup.mip     = 4'd0;
    lookup.slice   = low[25:15];
    lookup.block_x = {7'd0, low[3:0], 3'(random_below(8))};
    lookup.block_y = {low[14:4], 3'(random_below(8))};
    return lookup;
  endfunction

  // Every set is filled with four residents that hold the polarity in the bit
  // under test, then the lanes look up lines that differ from a resident in
  // that bit alone. All must miss, so the hit count must stay still.
  task automatic run_tag_aliases();
    logic [31:0] hits_before;
    logic [31:0] misses_before;
    logic [31:0] hits_after;
    logic [31:0] misses_after;
    logic [34:0] high;

    read_counters(hits_before, misses_before);
    for (int bit_index = 4; bit_index < 35; bit_index++) begin
      if (bit_index == 4 || bit_index >= 26) begin
        high = {9'(random_below(512)), 26'd0};
        high[bit_index] = 1'b0;
        write_descriptor(6, alias_descriptor(high));
        if (bit_index >= 26)
          high[bit_index] = 1'b1;
        write_descriptor(7, alias_descriptor(high));
      end

      for (int polarity = 0; polarity < 2; polarity++) begin
        logic [25:0] resident [16][4];
        int          resident_surface;
        int          alias_surface;
        resident_surface = bit_index >= 26 && polarity == 1 ? 7 : 6;
        alias_surface    = bit_index >= 26 && polarity == 0 ? 7 : 6;

        for (int set = 0; set < 16; set++) begin
          for (int way = 0; way < 4; way++) begin
            logic [25:0] low;
            logic        repeated;
            do begin
              low = {11'(random_below(2048)), 1'b0, 10'(random_below(1023)), 4'(set)};
              if (bit_index < 26)
                low[bit_index] = 1'(polarity);
              repeated = 1'b0;
              for (int other = 0; other < way; other++)
                if (resident[set][other] == low)
                  repeated = 1'b1;
            end while (repeated);
            resident[set][way] = low;
            push_lookup(way, alias_lookup(resident_surface, low), 0);
          end
        end
        wait_quiet(3000);

        for (int set = 0; set < 16; set++)
          for (int way = 0; way < 4; way++) begin
            logic [25:0] low;
            low = resident[set][way];
            if (bit_index < 26)
              low[bit_index] = !low[bit_index];
            push_lookup((way + set + bit_index + polarity) % LANES, alias_lookup(alias_surface, low), 0);
          end
        wait_quiet(3000);
      end
    end
    read_counters(hits_after, misses_after);
    if (hits_after != hits_before)
      fail($sformatf("%0d hits on lines one tag bit from a resident", hits_after - hits_before));
  endtask

  // Random valid and ready patterns over a mixed footprint
  task automatic run_backpressure();
    random_surfaces(8'b0011_0111, 160, 6);
    set_bank(60, 25, 15, 10, 20);
    for (int phase = 0; phase < 8; phase++) begin
      percent_valid = random_range(20, 100);
      set_fetch_ready(random_range(10, 90), random_range(1, 24));
      random_traffic(900);
      if (phase % 3 == 2) begin
        stall_from  = core_cycle + 10;
        stall_until = core_cycle + 10 + random_range(50, 300);
        wait_cycles(320);
      end
    end
    set_fetch_ready(100, 1);
    wait_quiet(10000);
    check_counters();
  endtask

  // Lanes missing one line together, and lookups meeting a pending line
  task automatic run_merge();
    int              tile;
    longint unsigned requests_before;
    logic [31:0]     hits_before;
    logic [31:0]     misses_before;
    logic [31:0]     hits_after;
    logic [31:0]     misses_after;

    write_descriptor(0, plain_descriptor(35'h4000));
    set_bank(100, 0, 0, 0, 4);
    wait_cycles(100);
    tile = 0;

    // Four lanes, one new line, one cycle
    for (int trial = 0; trial < 12; trial++) begin
      if (trial == 6)
        set_bank(0, 100, 0, 0, 12);
      read_counters(hits_before, misses_before);
      requests_before = bank_first_requests;
      for (int lane = 0; lane < LANES; lane++)
        push_lookup(lane, plain_lookup(0, tile, random_below(64)), core_cycle + 4);
      tile++;
      wait_quiet(2000);
      read_counters(hits_after, misses_after);
      if (bank_first_requests - requests_before != 1)
        fail($sformatf("four lanes missing one line sent %0d requests", bank_first_requests - requests_before));
      if (misses_after - misses_before != LANES)
        fail($sformatf("four lanes missing one line counted %0d misses", misses_after - misses_before));
    end

    // Two lines over four lanes
    set_bank(100, 0, 0, 0, 4);
    for (int trial = 0; trial < 8; trial++) begin
      requests_before = bank_first_requests;
      for (int lane = 0; lane < LANES; lane++)
        push_lookup(lane, plain_lookup(0, tile + ((lane + trial) % 2), random_below(64)), core_cycle + 4);
      tile += 2;
      wait_quiet(2000);
      if (bank_first_requests - requests_before != 2)
        fail($sformatf("two lines in four lanes sent %0d requests", bank_first_requests - requests_before));
    end

    // A second lane meets the line d cycles later, across its request and fill
    for (int delay = 0; delay < 24; delay++) begin
      int first_lane;
      int second_lane;
      first_lane  = random_below(LANES);
      second_lane = (first_lane + 1 + random_below(LANES - 1)) % LANES;
      set_bank(delay % 2 == 0 ? 100 : 0, delay % 2 == 0 ? 0 : 100, 0, 0, 3);
      requests_before = bank_first_requests;
      push_lookup(first_lane, plain_lookup(0, tile, random_below(64)), core_cycle + 4);
      push_lookup(second_lane, plain_lookup(0, tile, random_below(64)), core_cycle + 4 + delay);
      tile++;
      wait_quiet(2000);
      if (bank_first_requests - requests_before != 1)
        fail($sformatf("two lookups %0d cycles apart on one line sent %0d requests", delay,
                       bank_first_requests - requests_before));
    end
    check_counters();
  endtask

  // Fill the four ways of a set with the tiles s, s + 16, s + 32 and s + 48
  task automatic fill_set(input int set, input int first_row);
    for (int way = 0; way < 4; way++)
      push_lookup(way, plain_lookup(0, set + 16 * (first_row + way), random_below(64)), core_cycle + 2);
    wait_quiet(2000);
  endtask

  // A registered hit held by fetch backpressure while a fill lands in its set
  task automatic run_r1();
    int row;
    write_descriptor(0, plain_descriptor(35'h8000));
    set_bank(100, 0, 0, 0, 4);
    set_fetch_ready(100, 1);
    wait_cycles(100);
    row = 0;
    for (int trial = 0; trial < 40; trial++) begin
      int              set;
      int              stall_offset;
      longint unsigned start;
      set          = random_below(16);
      stall_offset = trial % 14;
      fill_set(set, row);
      start = core_cycle + 6;

      // Hits in lanes 0, 2 and 3, a miss of the same set in lane 1
      push_lookup(0, plain_lookup(0, set + 16 * (row + random_below(4)), random_below(64)), start);
      push_lookup(2, plain_lookup(0, set + 16 * (row + random_below(4)), random_below(64)), start);
      push_lookup(3, plain_lookup(0, set + 16 * (row + random_below(4)), random_below(64)), start);
      push_lookup(1, plain_lookup(0, set + 16 * (row + 4), random_below(64)), start + trial % 3);
      if (trial >= 20)
        push_lookup(1, plain_lookup(0, set + 16 * (row + 5), random_below(64)), start + 1 + trial % 3);
      stall_from  = start + 1 + stall_offset;
      stall_until = stall_from + random_range(20, 60);
      wait_quiet(3000);
      row += 6;
    end
    check_counters();
  endtask

  // A hit whose way is chosen as a victim in the same cycle, then a long stall
  task automatic run_victim_same_cycle();
    int row;
    write_descriptor(0, plain_descriptor(35'h1_0000));
    set_bank(100, 0, 0, 0, 4);
    wait_cycles(100);
    row = 0;
    for (int trial = 0; trial < 60; trial++) begin
      int              set;
      int              miss_lane;
      longint unsigned start;
      set       = random_below(16);
      miss_lane = random_below(LANES);
      fill_set(set, row);
      start = core_cycle + 6;
      push_lookup(miss_lane, plain_lookup(0, set + 16 * (row + 4), random_below(64)), start);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane != miss_lane) begin
          int offset;
          offset = random_range(0, 10);
          push_lookup(lane, plain_lookup(0, set + 16 * (row + random_below(4)), random_below(64)), start + offset);
          if (random_below(2) == 0)
            push_lookup(lane, plain_lookup(0, set + 16 * (row + random_below(4)), random_below(64)),
                        start + offset + random_below(4));
        end
      end
      stall_from  = start + random_range(1, 12);
      stall_until = stall_from + random_range(30, 120);
      if (trial % 4 == 3)
        set_bank(0, 100, 0, 0, random_range(0, 30));
      else
        set_bank(100, 0, 0, 0, 4);
      wait_quiet(3000);
      row += 5;
    end
    check_counters();
  endtask

  // Each lane's park buffer in turn full of other lines while its own line is filled
  task automatic run_park_full();
    int          tile;
    logic [34:0] wanted;
    write_descriptor(0, plain_descriptor(35'h2_0000));
    wait_cycles(100);
    tile = 0;
    for (int trial = 0; trial < 4; trial++) begin
      int              others [$];
      longint unsigned start;
      longint unsigned requests_before;
      int              bank_load [8];
      int              full_lane;
      logic [14:0]     drawn;

      set_bank(0, 100, 0, 0, 6);
      hold_notifies  = 1'b1;
      progress_check = 1'b0;
      requests_before = bank_first_requests;
      for (int bank = 0; bank < 8; bank++)
        bank_load[bank] = 0;

      // Fifteen other lines, at most four in one bank
      while (others.size() < 15) begin
        logic [2:0] bank;
        bank = bank_of(35'h2_0000 + 35'(tile));
        if (bank_load[bank] < 3) begin
          others.push_back(tile);
          bank_load[bank]++;
        end
        tile++;
      end

      // Odd trials park the lines in a random order, so that the first slot
      // of a list can lie anywhere and the low slots are reissued too. Every
      // line still appears, the last slots taking the lines not yet drawn.
      wanted    = 35'h2_0000 + 35'(tile);
      start     = core_cycle + 4;
      full_lane = (trial + 1) % LANES;
      for (int lane = 0; lane < LANES; lane++)
        if (lane != full_lane)
          push_lookup(lane, plain_lookup(0, tile, random_below(64)), start);
      drawn = '0;
      for (int index = 0; index < 64; index++) begin
        int other;
        if (trial % 2 == 0)
          other = index % 15;
        else if (64 - index > 15 - $countones(drawn))
          other = random_below(15);
        else begin
          other = 0;
          while (drawn[other])
            other++;
        end
        drawn[other] = 1'b1;
        push_lookup(full_lane, plain_lookup(0, others[other], random_below(64)), start + 1);
      end
      for (int index = 0; index < 3; index++)
        push_lookup(full_lane, plain_lookup(0, tile, random_below(64)), start + 1);
      push_lookup(full_lane, plain_lookup(0, others[0], random_below(64)), start + 1);
      tile++;

      wait_cycles(200 + 40 * trial);
      if (lkp_ready !== 1'b0)
        fail("lkp_ready is high with a full park buffer and every miss entry in use");
      if (bank_first_requests - requests_before != 16)
        fail($sformatf("%0d lines requested, expected 16", bank_first_requests - requests_before));

      // Fill the wanted line alone, then the rest
      release_line  = wanted;
      release_valid = 1'b1;
      wait_cycles(1);
      release_valid = 1'b0;
      wait_cycles(20 + 30 * trial);
      if (trial % 2 == 1)
        hold_notifies = 1'b0;
      else
        for (int index = 0; index < 15; index++) begin
          release_line  = 35'h2_0000 + 35'(others[index]);
          release_valid = 1'b1;
          wait_cycles(1);
          release_valid = 1'b0;
          wait_cycles(random_range(0, 12));
        end
      hold_notifies = 1'b0;
      wait_quiet(5000);
      progress_check = 1'b1;
    end
    set_bank(100, 0, 0, 0, 4);
    check_counters();
  endtask

  // WAIT, notify, resend and RETRY storms with full bank miss tables
  task automatic run_retry_wait_notify();
    random_surfaces(8'b1100_1001, 300, 10);
    percent_valid          = 70;
    percent_notify_at_wait = 25;
    set_fetch_ready(90, 4);
    for (int phase = 0; phase < 9; phase++) begin
      entries_per_bank = 1 + phase % 4;
      case (phase % 3)
        0: set_bank(20, 50, 40, 20, 60);
        1: set_bank(0, 30, 70, 40, 10);
        default: set_bank(10, 70, 20, 5, 200);
      endcase
      random_traffic(700);
      if (phase == 4) begin
        set_bank(0, 0, 100, 30, 10);
        random_traffic(400);
      end
    end
    entries_per_bank       = 4;
    percent_notify_at_wait = 0;
    set_bank(50, 30, 20, 10, 20);
    set_fetch_ready(100, 1);
    wait_quiet(20000);
    check_counters();
  endtask

  task automatic wait_flush_done();
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      ring_read(REG_STATUS, status);
      reads++;
    end while (status != 32'd2 && reads < 200);
    if (status != 32'd2)
      fail($sformatf("STATUS is %h long after FLUSH", status));

    // The bank model judges the flush 8 ns behind the ports
    wait_cycles(16);
    if (!bank_flush_complete)
      fail("STATUS reads done without a counted DONE from every bank");
  endtask

  // Flush during traffic, merged FLUSH, then new memory content
  task automatic run_flush();
    logic [1:0]      status;
    logic [31:0]     data;
    logic [31:0]     hits_before;
    logic [31:0]     misses_before;
    logic [31:0]     hits_after;
    logic [31:0]     misses_after;
    logic [34:0]     distinct [logic [34:0]];

    write_descriptor(0, plain_descriptor(35'h3_0000));
    write_descriptor(6, random_descriptor());
    pool.delete();
    for (int index = 0; index < 40; index++)
      pool.push_back(plain_lookup(0, random_below(40), random_below(64)));
    for (int index = 0; index < 40; index++)
      pool.push_back(random_lookup(6, 3));
    set_bank(80, 20, 10, 10, 10);
    ring_read(REG_STATUS, data);
    if (data != 32'd0)
      fail($sformatf("STATUS is %h after reset, expected 0", data));

    // FLUSH at a wrong address does nothing
    ring_access(OP_FLUSH, 8'h01, 32'h0, status, data);
    random_traffic(1500);
    wait_quiet(5000);
    check_counters();

    // Flush in the middle of traffic, with a second FLUSH merged into it.
    // Other partitions' flushes and lost arbitration are drawn at the banks.
    drain_cycles_max   = 160;
    percent_flush_lose = 20;
    foreign_flush_rate = 20;
    flush_allowed = 1'b1;
    stream_lanes = '1;
    wait_cycles(300);
    ring_access(OP_FLUSH, 8'h00, 32'h0, status, data);
    if (status != STATUS_OK)
      fail($sformatf("FLUSH answered %0d", status));
    repeat (6) @(negedge ring_clk);
    ring_access(OP_FLUSH, 8'h00, 32'h0, status, data);
    repeat (6) @(negedge ring_clk);
    ring_read(REG_STATUS, data);
    if (data != 32'd1)
      fail($sformatf("STATUS is %h during the flush, expected busy", data));
    wait_flush_done();
    stream_lanes = '0;
    wait_quiet(5000);
    wait_cycles(200);
    flush_allowed      = 1'b0;
    foreign_flush_rate = 0;
    check_counters();

    // New memory content, then every line must be fetched again
    generation = generation + 1;
    drain_cycles_max   = 20;
    percent_flush_lose = 0;
    flush_allowed = 1'b1;
    ring_access(OP_FLUSH, 8'h00, 32'h0, status, data);
    wait_flush_done();
    flush_allowed = 1'b0;
    read_counters(hits_before, misses_before);
    foreach (pool[index])
      distinct[line_of(pool[index])] = line_of(pool[index]);
    random_traffic(1500);
    wait_quiet(5000);
    read_counters(hits_after, misses_after);
    if (misses_after - misses_before < distinct.num())
      fail($sformatf("%0d misses after the flush over %0d lines", misses_after - misses_before, distinct.num()));
    check_counters();
  endtask

  // Bank 4's drain is released so that its clear ends two cycles after one of
  // the partition's repeated flush requests to it. The repeat chosen is one
  // whose clear end a ring edge follows by 0.05 to 1.3 ns, and the second
  // FLUSH is taken at that edge. Its start reaches the flush sequence up to
  // 2.6 ns after the edge, before the next repeat would leave 6 cycles
  // (4.0 ns) after the clear's end.
  task automatic flush_after_clear();
    longint unsigned previous_load;
    longint unsigned load;
    longint unsigned repeat_cycles;
    longint unsigned clear_end;
    real             clear_end_ns;
    real             take_ns;
    logic            placed;

    previous_load = 0;
    placed        = 1'b0;
    while (!placed) begin
      @(negedge core_clk);
      if (miss_valid === 1'b1 && miss_flush === 1'b1 && miss_bank === 3'd4) begin
        load = core_cycle;
        repeat_cycles = load - previous_load;
        if (previous_load != 0 && repeat_cycles < 32) begin
          clear_end    = load + repeat_cycles * ((clear_cycles + repeat_cycles - 1) / repeat_cycles) + 2;
          clear_end_ns = core_edge_ns + real'(clear_end - load) * core_edge_period_ns;
          take_ns      = ring_edge_ns + ring_period_ns * $ceil((clear_end_ns - ring_edge_ns) / ring_period_ns);
          placed       = take_ns - clear_end_ns > 0.05 && take_ns - clear_end_ns < 1.3;
        end
        previous_load = load;
      end
    end

    while (core_cycle + 1 + clear_cycles < clear_end)
      @(negedge core_clk);
    drain_hold = '0;
    do
      @(negedge ring_clk);
    while ($realtime < take_ns - 1.5 * ring_period_ns - 0.1);
  endtask

  // A second FLUSH while bank 4 holds the partition's record from the first.
  // Even trials take it just after bank 4's clear has ended, odd ones some 25
  // cycles before. Either way bank 4's first DONE after it rests on a clear
  // that began before it, and must not end the flush.
  task automatic run_flush_restart();
    logic [1:0]  status;
    logic [31:0] data;
    int unsigned stale_before;
    int unsigned discarded_before;

    write_descriptor(0, plain_descriptor(35'h5_0000));
    pool.delete();
    for (int index = 0; index < 40; index++)
      pool.push_back(plain_lookup(0, random_below(40), random_below(64)));
    set_bank(80, 20, 10, 10, 10);
    random_traffic(500);
    wait_quiet(5000);

    flush_allowed    = 1'b1;
    drain_cycles_max = 12;
    for (int trial = 0; trial < 8; trial++) begin
      stale_before     = bank_stale_dones;
      discarded_before = bank_discarded_dones;
      drain_hold = 8'h10;
      ring_access(OP_FLUSH, 8'h00, 32'h0, status, data);
      if (status != STATUS_OK)
        fail($sformatf("FLUSH answered %0d", status));
      wait_cycles(200);

      if (trial % 2 == 0) begin
        flush_after_clear();
      end else begin
        drain_hold = '0;
        wait_cycles(clear_cycles - 25 - 9);
      end
      ring_access(OP_FLUSH, 8'h00, 32'h0, status, data);
      if (status != STATUS_OK)
        fail($sformatf("second FLUSH answered %0d", status));
      wait_flush_done();

      if (bank_discarded_dones != discarded_before + 1)
        fail($sformatf("trial %0d: %0d DONEs not counted, expected 1", trial,
                       bank_discarded_dones - discarded_before));
      if (trial % 2 == 0 && bank_stale_dones != stale_before + 1)
        fail($sformatf("trial %0d: bank 4 gave no DONE on its clear that ended before the second FLUSH", trial));
    end
    $display("flush restarts: %0d DONEs on a clear that ended before the later FLUSH, %0d DONEs not counted",
             bank_stale_dones, bank_discarded_dones);

    // A FLUSH as soon as the node accepts one after a core reset, so its
    // flush requests meet the banks' tag clear that follows the reset
    core_reset(32);
    ring_access(OP_FLUSH, 8'h00, 32'h0, status, data);
    if (status != STATUS_OK)
      fail($sformatf("FLUSH after core reset answered %0d", status));
    wait_flush_done();
    flush_allowed = 1'b0;

    write_descriptor(0, plain_descriptor(35'h5_0000));
    random_traffic(1000);
    wait_quiet(5000);
    check_counters();
  endtask

  // Descriptors of all surfaces, back-to-back writes, ERROR cases, counters
  task automatic run_ring();
    logic [1:0]  status;
    logic [31:0] data;
    int          ids [$];
    ring_result_t result;

    random_surfaces(8'hFF, 240, 5);
    percent_valid = 80;
    set_bank(70, 20, 20, 10, 10);
    set_fetch_ready(85, 6);
    random_traffic(2000);

    // Reads while lookups run
    stream_lanes = '1;
    for (int index = 0; index < 10; index++) begin
      ring_read(REG_HIT_COUNT, data);
      ring_read(REG_STATUS, data);
      if (data != 0)
        fail($sformatf("STATUS is %h without a flush", data));
    end
    stream_lanes = '0;
    wait_quiet(5000);
    check_counters();

    // Back-to-back writes to surfaces that no lookup uses now
    pool.delete();
    for (int trial = 0; trial < 6; trial++) begin
      descriptor_t       d;
      descriptor_words_t words;
      int                surface;
      surface = trial % 8;
      d = random_descriptor();
      words = words_from_descriptor(d);
      ring_send_percent   = 100;
      ring_filler_percent = trial * 20;
      ids.delete();
      for (int word = 0; word < 8; word++) begin
        ids.push_back(ring_post(OP_WRITE, 8'(surface * 8 + word), words[word]));
        if (trial % 2 == 1)
          ids.push_back(ring_post(OP_READ, REG_MISS_COUNT, 32'h0));
      end
      foreach (ids[index]) begin
        ring_collect(ids[index], result);
      end
      ring_filler_percent = 30;
      write_descriptor(surface, d);
      for (int index = 0; index < 40; index++)
        pool.push_back(random_lookup(surface, 4));
    end
    random_traffic(1500);
    wait_quiet(5000);

    // Requests that are not defined
    ring_access(OP_UNDEF, 8'h00, 32'h1234, status, data);
    ring_access(OP_UNDEF, REG_HIT_COUNT, 32'h0, status, data);
    ring_access(OP_READ, 8'h00, 32'h0, status, data);
    ring_access(OP_READ, 8'h3F, 32'h0, status, data);
    ring_access(OP_READ, 8'h43, 32'h0, status, data);
    ring_access(OP_READ, 8'hFF, 32'h0, status, data);
    ring_access(OP_WRITE, REG_HIT_COUNT, 32'hFFFF_FFFF, status, data);
    ring_access(OP_WRITE, REG_STATUS, 32'h3, status, data);
    ring_access(OP_WRITE, 8'h80, 32'h5555_5555, status, data);
    ring_access(OP_FLUSH, 8'h08, 32'h0, status, data);
    ring_access(OP_FLUSH, REG_STATUS, 32'h0, status, data);
    random_traffic(800);
    wait_quiet(5000);
    check_counters();
  endtask

  task automatic lookups_on(input int surface, input int count, input int spread);
    for (int index = 0; index < count; index++)
      push_lookup(index % LANES, random_lookup(surface, spread), core_cycle + 1 + index / LANES);
  endtask

  // Lookups were held valid across the reset, so one is due in its first cycle
  task automatic report_first_lookup();
    longint unsigned reset_end;
    reset_end = core_cycle;
    while (accepted == 0 && core_cycle - reset_end < 200)
      @(negedge core_clk);
    if (accepted == 0)
      fail("no lookup accepted within 200 cycles of the core reset");
    else
      $display("first lookup after core reset taken %0d cycles after it ended", core_cycle - reset_end);
  endtask

  // Resets alone, together, at minimum length and across a descriptor write
  task automatic run_resets();
    logic [1:0]   status;
    logic [31:0]  data;
    ring_result_t result;
    int           id;
    descriptor_t  d;

    random_surfaces(8'b0000_0011, 120, 5);
    percent_valid = 90;
    set_bank(60, 30, 20, 10, 20);

    // Core reset alone in mid-traffic, lookups held across it
    for (int trial = 0; trial < 3; trial++) begin
      stream_lanes = '1;
      wait_cycles(random_range(200, 600));
      core_reset(trial == 0 ? 32 : random_range(32, 60));
      report_first_lookup();
      stream_lanes = '0;
      wait_quiet(5000);
      check_counters();
      random_surfaces(8'b0000_0011, 120, 5);
    end

    // Ring reset alone in mid-traffic, a READ in its first cycle after it
    for (int trial = 0; trial < 3; trial++) begin
      stream_lanes = '1;
      wait_cycles(random_range(100, 300));
      fork
        ring_reset(trial == 0 ? 8 : random_range(8, 14));
        begin
          repeat (2) @(negedge ring_clk);
          id = ring_post(OP_READ, REG_HIT_COUNT, 32'h0);
        end
      join
      ring_collect(id, result);
      if (result.lost || result.status != STATUS_OK)
        fail($sformatf("READ in the first ring cycle after ring reset: lost %b status %0d",
                       result.lost, result.status));
      wait_cycles(200);
      stream_lanes = '0;
      wait_quiet(5000);
      check_counters();
    end

    // Both at their minimum lengths, apart and together
    for (int trial = 0; trial < 4; trial++) begin
      stream_lanes = '1;
      wait_cycles(random_range(100, 300));
      case (trial)
        0: core_reset(32);
        1: ring_reset(8);
        2: fork core_reset(32); ring_reset(8); join
        default: fork
                   core_reset(32);
                   begin wait_cycles(random_range(1, 30)); ring_reset(8); end
                 join
      endcase
      stream_lanes = '0;
      wait_quiet(5000);
      check_counters();
      if (trial != 1)
        random_surfaces(8'b0000_0011, 120, 5);
    end

    // Core reset in each core cycle of a descriptor write's crossing
    pool.delete();
    stream_lanes = '0;
    set_bank(100, 0, 0, 0, 4);
    for (int offset = 0; offset < 28; offset++) begin
      d = random_descriptor();
      id = ring_post(OP_WRITE, 8'd16, d.data_base[31:0]);
      while (!ring_sent_time.exists(id))
        @(negedge ring_clk);
      @(posedge ring_clk);
      repeat (offset) @(posedge core_clk);
      core_reset(32);
      ring_collect(id, result);
      wait_cycles(70);
      lookups_on(2, 16, 4);
      wait_quiet(5000);
      check_counters();
    end

    // Core reset in each core cycle of a FLUSH's crossing, after which STATUS is zero
    for (int offset = 0; offset < 28; offset++) begin
      flush_allowed = 1'b1;
      id = ring_post(OP_FLUSH, 8'h00, 32'h0);
      while (!ring_sent_time.exists(id))
        @(negedge ring_clk);
      @(posedge ring_clk);
      repeat (offset) @(posedge core_clk);
      core_reset(32);
      flush_allowed = 1'b0;
      ring_collect(id, result);
      repeat (12) @(negedge ring_clk);
      ring_read(REG_STATUS, data);
      if (data != 32'd0)
        fail($sformatf("STATUS is %h after a core reset %0d cycles into a FLUSH", data, offset));
      lookups_on(2, 8, 4);
      wait_quiet(5000);
    end

    // Ring reset in each ring cycle of a descriptor write's crossing
    write_descriptor(3, random_descriptor());
    for (int offset = 0; offset < 6; offset++) begin
      logic [31:0] value;
      value = random_word();
      alternates      = descriptors;
      alternates[3][31:0] = value;
      id = ring_post(OP_WRITE, 8'd24, value);
      while (!ring_sent_time.exists(id))
        @(negedge ring_clk);
      fork
        begin
          repeat (offset) @(posedge ring_clk);
          ring_reset(8);
        end
        ring_collect(id, result);
      join
      if (result.lost)
        alternate_valid[3] = 1'b1;
      repeat (4) @(negedge ring_clk);
      wait_cycles(10);
      lookups_on(3, 32, 3);
      wait_quiet(5000);
      if (main_seen[3] && alternate_seen[3])
        fail("lookups after a ring reset saw both the old and the new descriptor word");
      if (alternate_seen[3])
        descriptors[3][31:0] = value;
      alternate_valid[3] = 1'b0;
      write_descriptor(3, descriptor_from_words(descriptors[3]));
    end
    check_counters();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Stop early on a flood of errors to keep the run short
  always @(negedge core_clk) begin
    if (bench_failures + scoreboard_failures + bank_failures + model_failures > 60) begin
      $display("BENCH ERROR run %s stopped after 60 errors", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    longint unsigned watchdog_cycles;
    watchdog_cycles = 400000;
    #1;
    fork
      begin
        #(period_ns * watchdog_cycles);
        $display("BENCH ERROR watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Initial resets at their minimum lengths
    fork
      begin
        repeat (40) @(negedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (10) @(negedge ring_clk);
        ring_rst_n <= 1'b1;
      end
    join
    wait_cycles(4);

    case (test_name)
      "workload":          run_workload();
      "latency":           run_latency();
      "backpressure":      run_backpressure();
      "merge":             run_merge();
      "r1":                run_r1();
      "victim_same_cycle": run_victim_same_cycle();
      "park_full":         run_park_full();
      "retry_wait_notify": run_retry_wait_notify();
      "flush":             run_flush();
      "flush_restart":     run_flush_restart();
      "ring":              run_ring();
      "resets":            run_resets();
      default:             fail($sformatf("no run named %s", test_name));
    endcase

    wait_quiet(20000);
    wait_cycles(20);
    $display("FIGURE cycles %0d", core_cycle);
    $display("run %s seed %0d: %0d lookups, %0d fetches, %0d bank requests, max latency %0d",
             test_name, seed, accepted, fetched, bank_requests, max_latency);
    $display("failures: bench %0d, fetch %0d, miss port %0d, model %0d",
             bench_failures, scoreboard_failures, bank_failures, model_failures);
    if (bench_failures + scoreboard_failures + bank_failures + model_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
