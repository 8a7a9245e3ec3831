// ============================================================================
// mau_tb.sv : self-checking testbench of the top level
// ============================================================================

`timescale 1ns/1ps

`define ON_TP(p, call) \
  case (p) \
    0:       u_tp0.call; \
    1:       u_tp1.call; \
    2:       u_tp2.call; \
    default: u_tp3.call; \
  endcase

module mau_tb;
  import mau_ref_pkg::*;

  // ==========================================================================
  // Run selection
  // ==========================================================================

  string       test_name;
  int unsigned seed_value;
  real         period_ns;
  longint      watchdog_cycles = 200000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Set while the design's flops hold a start state that no reset has cleared
  bit   core_start = 1'b1;
  bit   ring_start = 1'b1;

  int   core_high_ps = 333;
  int   core_low_ps  = 334;
  int   ring_high_ps = 2000;
  int   ring_low_ps  = 2000;

  int   functional_high_ps;
  int   functional_low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6667;
    functional_high_ps = int'(period_ns * 500.0);
    functional_low_ps  = int'(period_ns * 1000.0) - functional_high_ps;
    core_high_ps       = functional_high_ps;
    core_low_ps        = functional_low_ps;
    forever begin
      #(core_low_ps * 1ps);
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // The ring clock starts at a seeded phase, because the two clocks are asynchronous.
  initial begin
    int unsigned phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    #(((phase_seed * 7919) % 3989 + 5) * 1ps);
    forever begin
      #(ring_low_ps * 1ps);
      ring_clk = 1'b1;
      #(ring_high_ps * 1ps);
      ring_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test and its neighbours
  // ==========================================================================

  logic [3:0]   lkp_valid [4];
  logic         lkp_ready [4];
  logic [215:0] lkp_data  [4];
  logic [3:0]   fch_valid [4];
  logic         fch_ready [4];
  logic [223:0] fch_data  [4];

  logic         l2_req_valid;
  logic [34:0]  l2_req_addr;
  logic [4:0]   l2_req_tag;
  logic         l2_req_credit;
  logic         l2_fill_valid;
  logic [4:0]   l2_fill_tag;
  logic [255:0] l2_fill_data;
  logic         l2_fill_credit;

  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in   = '0;
  logic [39:0]  scan_out;

  mau dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .tp0_lkp_valid  (lkp_valid[0]),
    .tp0_lkp_ready  (lkp_ready[0]),
    .tp0_lkp_data   (lkp_data[0]),
    .tp0_fch_valid  (fch_valid[0]),
    .tp0_fch_ready  (fch_ready[0]),
    .tp0_fch_data   (fch_data[0]),
    .tp1_lkp_valid  (lkp_valid[1]),
    .tp1_lkp_ready  (lkp_ready[1]),
    .tp1_lkp_data   (lkp_data[1]),
    .tp1_fch_valid  (fch_valid[1]),
    .tp1_fch_ready  (fch_ready[1]),
    .tp1_fch_data   (fch_data[1]),
    .tp2_lkp_valid  (lkp_valid[2]),
    .tp2_lkp_ready  (lkp_ready[2]),
    .tp2_lkp_data   (lkp_data[2]),
    .tp2_fch_valid  (fch_valid[2]),
    .tp2_fch_ready  (fch_ready[2]),
    .tp2_fch_data   (fch_data[2]),
    .tp3_lkp_valid  (lkp_valid[3]),
    .tp3_lkp_ready  (lkp_ready[3]),
    .tp3_lkp_data   (lkp_data[3]),
    .tp3_fch_valid  (fch_valid[3]),
    .tp3_fch_ready  (fch_ready[3]),
    .tp3_fch_data   (fch_data[3]),
    .l2_req_valid   (l2_req_valid),
    .l2_req_addr    (l2_req_addr),
    .l2_req_tag     (l2_req_tag),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_tag    (l2_fill_tag),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Settings and descriptors in force, per partition
  int          ready_percent   [4] = '{100, 100, 100, 100};
  int          present_percent [4] = '{100, 100, 100, 100};
  int          progress_limit  [4] = '{6000, 6000, 6000, 6000};
  descriptor_t shadow          [4][8];
  descriptor_t alternate       [4][8];
  bit          alternate_on    [4][8];
  int unsigned generation;
  int unsigned old_generation;
  bit          generation_either;

  // Counts from the partitions' drivers
  longint      accepted_total       [4];
  longint      fetched_total        [4];
  longint      accepted_since_reset [4];
  longint      distinct_since_reset [4];
  int          pending_count        [4];
  int          tp_errors            [4];
  int          last_latency         [4][4];
  longint      last_fetch_cycle     [4][4];
  int          worst_latency        [4];

  top_bench_tp u_tp0 (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .start_state (core_start), .partition (2'd0),
    .lkp_valid (lkp_valid[0]), .lkp_ready (lkp_ready[0]), .lkp_data (lkp_data[0]),
    .fch_valid (fch_valid[0]), .fch_ready (fch_ready[0]), .fch_data (fch_data[0]),
    .ready_percent (ready_percent[0]), .present_percent (present_percent[0]),
    .progress_limit (progress_limit[0]), .descriptor (shadow[0]), .alternate (alternate[0]),
    .alternate_on (alternate_on[0]), .generation (generation), .old_generation (old_generation),
    .generation_either (generation_either), .accepted_total (accepted_total[0]),
    .fetched_total (fetched_total[0]), .accepted_since_reset (accepted_since_reset[0]),
    .distinct_since_reset (distinct_since_reset[0]), .pending_count (pending_count[0]),
    .errors (tp_errors[0]), .last_latency (last_latency[0]), .last_fetch_cycle (last_fetch_cycle[0]),
    .worst_latency (worst_latency[0])
  );

  top_bench_tp u_tp1 (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .start_state (core_start), .partition (2'd1),
    .lkp_valid (lkp_valid[1]), .lkp_ready (lkp_ready[1]), .lkp_data (lkp_data[1]),
    .fch_valid (fch_valid[1]), .fch_ready (fch_ready[1]), .fch_data (fch_data[1]),
    .ready_percent (ready_percent[1]), .present_percent (present_percent[1]),
    .progress_limit (progress_limit[1]), .descriptor (shadow[1]), .alternate (alternate[1]),
    .alternate_on (alternate_on[1]), .generation (generation), .old_generation (old_generation),
    .generation_either (generation_either), .accepted_total (accepted_total[1]),
    .fetched_total (fetched_total[1]), .accepted_since_reset (accepted_since_reset[1]),
    .distinct_since_reset (distinct_since_reset[1]), .pending_count (pending_count[1]),
    .errors (tp_errors[1]), .last_latency (last_latency[1]), .last_fetch_cycle (last_fetch_cycle[1]),
    .worst_latency (worst_latency[1])
  );

  top_bench_tp u_tp2 (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .start_state (core_start), .partition (2'd2),
    .lkp_valid (lkp_valid[2]), .lkp_ready (lkp_ready[2]), .lkp_data (lkp_data[2]),
    .fch_valid (fch_valid[2]), .fch_ready (fch_ready[2]), .fch_data (fch_data[2]),
    .ready_percent (ready_percent[2]), .present_percent (present_percent[2]),
    .progress_limit (progress_limit[2]), .descriptor (shadow[2]), .alternate (alternate[2]),
    .alternate_on (alternate_on[2]), .generation (generation), .old_generation (old_generation),
    .generation_either (generation_either), .accepted_total (accepted_total[2]),
    .fetched_total (fetched_total[2]), .accepted_since_reset (accepted_since_reset[2]),
    .distinct_since_reset (distinct_since_reset[2]), .pending_count (pending_count[2]),
    .errors (tp_errors[2]), .last_latency (last_latency[2]), .last_fetch_cycle (last_fetch_cycle[2]),
    .worst_latency (worst_latency[2])
  );

  top_bench_tp u_tp3 (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .start_state (core_start), .partition (2'd3),
    .lkp_valid (lkp_valid[3]), .lkp_ready (lkp_ready[3]), .lkp_data (lkp_data[3]),
    .fch_valid (fch_valid[3]), .fch_ready (fch_ready[3]), .fch_data (fch_data[3]),
    .ready_percent (ready_percent[3]), .present_percent (present_percent[3]),
    .progress_limit (progress_limit[3]), .descriptor (shadow[3]), .alternate (alternate[3]),
    .alternate_on (alternate_on[3]), .generation (generation), .old_generation (old_generation),
    .generation_either (generation_either), .accepted_total (accepted_total[3]),
    .fetched_total (fetched_total[3]), .accepted_since_reset (accepted_since_reset[3]),
    .distinct_since_reset (distinct_since_reset[3]), .pending_count (pending_count[3]),
    .errors (tp_errors[3]), .last_latency (last_latency[3]), .last_fetch_cycle (last_fetch_cycle[3]),
    .worst_latency (worst_latency[3])
  );

  top_bench_fabric u_fabric (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .start_state    (core_start),
    .l2_req_valid   (l2_req_valid),
    .l2_req_addr    (l2_req_addr),
    .l2_req_tag     (l2_req_tag),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_tag    (l2_fill_tag),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit)
  );

  top_bench_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .start_state    (ring_start),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Loop bounds are variables, so that the simulator does not unroll the loops
  int partitions    = 4;
  int lanes         = 4;
  int banks         = 8;
  int surface_count = 8;
  int bound_offset  = 0;

  function automatic int count_of(input int value);
    return value + bound_offset;
  endfunction

  // ==========================================================================
  // Random numbers and errors
  // ==========================================================================

  logic [63:0] random_state = 64'h5DEE_CE66_D1CE_4E5B;
  int          errors;
  longint      cycle;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : int'(random_word() % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // Single copies of the model's larger functions. The simulator would otherwise copy them
  // into every caller, and the main sequence would grow past what the compiler can take.
  function automatic logic [2:0] bank_at(input logic [34:0] line);
    return bank_of(line);
  endfunction

  function automatic logic [34:0] line_at(input descriptor_t d, input lookup_t lookup);
    return lookup_address(d, lookup).line;
  endfunction

  function automatic descriptor_words_t words_of(input descriptor_t d);
    return words_from_descriptor(d);
  endfunction

  function automatic descriptor_t descriptor_of(input descriptor_words_t words);
    return descriptor_from_words(words);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_fabric.errors + u_ring.errors
         + tp_errors[0] + tp_errors[1] + tp_errors[2] + tp_errors[3];
  endfunction

  task automatic end_run();
    $display("INFO longest lookup latency of the run: %0d %0d %0d %0d cycles",
             worst_latency[0], worst_latency[1], worst_latency[2], worst_latency[3]);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("INFO errors: bench %0d, fabric %0d, ring %0d, partitions %0d %0d %0d %0d",
               errors, u_fabric.errors, u_ring.errors,
               tp_errors[0], tp_errors[1], tp_errors[2], tp_errors[3]);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdog and link checks
  // ==========================================================================

  always @(posedge core_clk) begin
    cycle++;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      end_run();
    end
    if (total_errors() > 60) begin
      $display("ERROR too many errors, run stopped");
      end_run();
    end

    // Every line that the fabric is asked for was needed by some lookup
    if (core_rst_n && !core_start && l2_req_valid === 1'b1
        && !(u_tp0.needs(l2_req_addr) || u_tp1.needs(l2_req_addr)
             || u_tp2.needs(l2_req_addr) || u_tp3.needs(l2_req_addr)))
      fail($sformatf("L2 request for line %h, which no lookup needed", l2_req_addr));
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic int pending_all();
    return pending_count[0] + pending_count[1] + pending_count[2] + pending_count[3];
  endfunction

  task automatic wait_quiet(input int limit = 30000);
    int still;
    still = 0;
    for (int step = 0; step < limit; step++) begin
      @(posedge core_clk);
      still = (pending_all() == 0) ? still + 1 : 0;
      if (still >= 3)
        return;
    end
    fail($sformatf("traffic did not drain in %0d cycles, %0d lookups left", limit, pending_all()));
    $display("INFO link at the stop: %0d requests, %0d fills, %0d unanswered, %0d request credits and %0d fill credits with the fabric's peer",
             u_fabric.requests_total, u_fabric.fills_total, u_fabric.in_flight,
             u_fabric.block_credits, u_fabric.fill_credits);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  int status_expect [4];

  // The descriptors in force become zero when the core reset ends. Until then a lookup
  // that the partition takes in the first cycles of the reset still uses the old ones.
  task automatic clear_core_state();
    for (int p = 0; p < partitions; p++) begin
      for (int s = 0; s < surface_count; s++) begin
        shadow[p][s]       = '0;
        alternate_on[p][s] = 1'b0;
      end
      status_expect[p] = 0;
    end
  endtask

  task automatic core_reset(input int cycles);
    #((1 + random_below(core_high_ps + core_low_ps - 2)) * 1ps);
    core_rst_n = 1'b0;
    #(cycles * (core_high_ps + core_low_ps) * 1ps);
    clear_core_state();
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    #((1 + random_below(ring_high_ps + ring_low_ps - 2)) * 1ps);
    ring_rst_n = 1'b0;
    #(cycles * (ring_high_ps + ring_low_ps) * 1ps);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(input int core_cycles, input int ring_cycles);
    #((1 + random_below(core_high_ps + core_low_ps - 2)) * 1ps);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(core_cycles * (core_high_ps + core_low_ps) * 1ps);
        clear_core_state();
        core_rst_n = 1'b1;
      end
      begin
        #(ring_cycles * (ring_high_ps + ring_low_ps) * 1ps);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // At power-on and after a shift the design's own resets come from flops in a random
  // state, so its assertions fire at random. They are held off, and no port is judged,
  // until every unit is in reset, from edge 5 of its own clock after both pins are low.
  task automatic hold_checks();
    $assertoff(0, dut);
    core_start = 1'b1;
    ring_start = 1'b1;
  endtask

  task automatic resume_checks();
    wait (core_rst_n === 1'b0 && ring_rst_n === 1'b0);
    fork
      begin
        wait_core(6);
        core_start = 1'b0;
      end
      begin
        wait_ring(6);
        ring_start = 1'b0;
      end
    join
    $asserton(0, dut);
  endtask

  task automatic power_on();
    hold_checks();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      resume_checks();
      begin
        #(random_range(40, 48) * (core_high_ps + core_low_ps) * 1ps);
        clear_core_state();
        core_rst_n = 1'b1;
      end
      begin
        #(random_range(10, 12) * (ring_high_ps + ring_low_ps) * 1ps);
        ring_rst_n = 1'b1;
      end
    join

    // Access in the first cycle after a reset is the business of the reset runs
    wait_ring(8);
  endtask

  // ==========================================================================
  // Ring access
  // ==========================================================================

  // Hop count of each partition on the ring: TP1, TP0, TP2, TP3
  function automatic logic [2:0] hop_of(input int p);
    case (p)
      0:       return 3'd1;
      1:       return 3'd0;
      2:       return 3'd2;
      default: return 3'd3;
    endcase
  endfunction

  function automatic logic [47:0] request(input int p, input logic [1:0] op,
                                          input logic [7:0] address, input logic [31:0] data);
    return ring_word(hop_of(p), 1'b0, op, 2'd0, address, data);
  endfunction

  task automatic ring_read(input int p, input logic [7:0] address, output logic [31:0] data);
    logic [47:0] response;
    int          status;
    u_ring.transact(request(p, OP_READ, address, 32'd0), 1'b1, response, status);
    if (status != 0)
      fail($sformatf("READ of tp%0d register %h ended with status %0d", p, address, status));
    data = response[31:0];
  endtask

  task automatic wait_sent();
    do
      @(posedge ring_clk);
    while (u_ring.waiting.size() > 0);
  endtask

  task automatic ring_raw(input logic [47:0] word, output logic [47:0] response, output int status);
    u_ring.transact(word, 1'b0, response, status);
  endtask

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  typedef struct {
    int          p;
    int          s;
    descriptor_t value;
    int          first_id;
  } load_t;

  load_t loads [$];

  // Unused bits of the words carry noise, which the partition must ignore.
  function automatic descriptor_words_t noisy_words(input descriptor_t d);
    descriptor_words_t words;
    words    = words_of(d);
    words[1] = words[1] | (random_word() & 32'hFFFF_F800);
    words[3] = words[3] | (random_word() & 32'hF800_F800);
    words[4] = words[4] | (random_word() & 32'hC000_0000);
    return words;
  endfunction

  task automatic post_descriptor(input int p, input int s, input descriptor_t d);
    descriptor_words_t words;
    int                id;
    words = noisy_words(d);
    if (descriptor_of(words) != d)
      $fatal(1, "descriptor words do not give back the descriptor");
    for (int word = 0; word < 8; word++) begin
      u_ring.post(request(p, OP_WRITE, {2'b00, 3'(s), 3'(word)}, words[word]), 1'b1, id);
      if (word == 0)
        loads.push_back('{p: p, s: s, value: d, first_id: id});
    end
  endtask

  task automatic apply_descriptors();
    logic [47:0] response;
    int          status;
    while (loads.size() > 0) begin
      load_t load;
      load = loads.pop_front();
      for (int word = 0; word < 8; word++) begin
        u_ring.wait_done(load.first_id + word, response, status);
        if (status != 0)
          fail($sformatf("descriptor write tp%0d surface %0d word %0d ended with status %0d",
                         load.p, load.s, word, status));
      end
      shadow[load.p][load.s] = load.value;
    end
  endtask

  task automatic write_descriptor(input int p, input int s, input descriptor_t d);
    post_descriptor(p, s, d);
    apply_descriptors();
  endtask

  // ==========================================================================
  // Surfaces
  // ==========================================================================

  // Surface 0: a 4 x 4 tile working set, 16 lines from working_base, one per L0 set.
  // Surface 1: a plain surface, in which block (8 * tx, 8 * ty) lies in line
  //            plain_base + 2047 * ty + tx, so that a test can aim at any line.
  // Surfaces 2 to 7: random descriptors.
  localparam int PLAIN_PITCH = 2047;

  logic [34:0] working_base;
  logic [34:0] plain_base;
  descriptor_t surfaces [4][8];

  function automatic descriptor_t random_descriptor(input bit compact);
    descriptor_t d;
    d.data_base     = {random_word(), random_word()};
    d.meta_base     = {random_word(), random_word()};
    d.key_to_sector = {random_word(), random_word()};
    d.xor_seed      = 8'(random_word());
    d.pipe_log2     = 2'(random_word());
    if (compact) begin
      d.row_tiles    = 11'(random_range(1, 12));
      d.tile_rows    = 11'(random_range(1, 12));
      d.slice_tiles  = 24'(random_range(0, 400));
      d.mip_count    = 4'(random_range(0, 5));
      d.level0_tiles = 24'(random_range(1, 150));
    end else begin
      d.row_tiles    = 11'(random_word());
      d.tile_rows    = 11'(random_word());
      d.slice_tiles  = 24'(random_word());
      d.mip_count    = 4'(random_word());
      d.level0_tiles = 24'(random_word());
    end
    return d;
  endfunction

  function automatic descriptor_t plain_descriptor();
    descriptor_t d;
    d              = random_descriptor(1'b1);
    d.meta_base    = plain_base;
    d.row_tiles    = 11'(PLAIN_PITCH);
    d.tile_rows    = 11'(PLAIN_PITCH);
    d.slice_tiles  = 24'd0;
    d.mip_count    = 4'd1;
    d.pipe_log2    = 2'd0;
    return d;
  endfunction

  function automatic descriptor_t working_descriptor();
    descriptor_t d;
    d              = random_descriptor(1'b1);
    d.meta_base    = working_base;
    d.row_tiles    = 11'd4;
    d.tile_rows    = 11'd4;
    d.mip_count    = 4'd1;
    return d;
  endfunction

  // Choose the surfaces of every partition and write them
  task automatic load_surfaces(input bit all_surfaces);
    for (int p = 0; p < partitions; p++) begin
      surfaces[p][0] = working_descriptor();
      surfaces[p][1] = plain_descriptor();
      for (int s = 2; s < count_of(8); s++)
        surfaces[p][s] = random_descriptor(s < 6);
    end
    for (int p = 0; p < partitions; p++)
      for (int s = 0; s < (all_surfaces ? 8 : 2); s++)
        post_descriptor(p, s, surfaces[p][s]);
    apply_descriptors();
  endtask

  task automatic reload_surfaces(input bit all_surfaces);
    for (int p = 0; p < partitions; p++)
      for (int s = 0; s < (all_surfaces ? 8 : 2); s++)
        post_descriptor(p, s, surfaces[p][s]);
    apply_descriptors();
  endtask

  // ==========================================================================
  // Lines and lookups
  // ==========================================================================

  int          line_next;
  int          tag_next;
  logic [34:0] spare [8][$];
  int          bank_set_use [8][64];

  function automatic void use_line(input logic [34:0] line);
    bank_set_use[bank_at(line)][line[8:3]]++;
  endfunction

  function automatic logic [34:0] fresh_line();
    logic [34:0] line;
    line = plain_base + 35'(line_next);
    line_next++;
    use_line(line);
    return line;
  endfunction

  function automatic logic [34:0] fresh_line_in_bank(input int bank);
    logic [34:0] line;
    if (spare[bank].size() > 0) begin
      line = spare[bank].pop_front();
      use_line(line);
      return line;
    end
    forever begin
      line = plain_base + 35'(line_next);
      line_next++;
      if (bank_at(line) == 3'(bank)) begin
        use_line(line);
        return line;
      end
      spare[bank_at(line)].push_back(line);
    end
  endfunction

  // A line of a chosen bank and set, far above the lines that fresh_line gives
  function automatic logic [34:0] line_in_bank_set(input int bank, input int set);
    logic [34:0] line;
    logic [25:0] tag;
    tag  = plain_base[34:9] + 26'(4096 + tag_next);
    tag_next++;
    line = {tag, 6'(set), 3'd0};
    line = line | 35'(3'(bank) ^ bank_at(line));
    use_line(line);
    return line;
  endfunction

  function automatic lookup_t lookup_for_line(input int p, input logic [34:0] line);
    lookup_t     lookup;
    logic [34:0] offset;
    int          tile_x;
    int          tile_y;
    offset = line - shadow[p][1].meta_base;
    tile_x = int'(offset % PLAIN_PITCH);
    tile_y = int'(offset / PLAIN_PITCH);
    if (offset >= 35'(PLAIN_PITCH * PLAIN_PITCH))
      $fatal(1, "line %h is outside the plain surface", line);
    lookup.ticket  = 8'd0;
    lookup.surface = 3'd1;
    lookup.mip     = 4'(random_word());
    lookup.slice   = 11'(random_word());
    lookup.block_x = 14'(8 * tile_x + random_below(8));
    lookup.block_y = 14'(8 * tile_y + random_below(8));
    if (line_at(shadow[p][1], lookup) != line)
      $fatal(1, "lookup for line %h lands on line %h", line, line_at(shadow[p][1], lookup));
    return lookup;
  endfunction

  function automatic lookup_t working_lookup(input int tile);
    lookup_t lookup;
    lookup.ticket  = 8'd0;
    lookup.surface = 3'd0;
    lookup.mip     = 4'(random_word());
    lookup.slice   = 11'd0;
    lookup.block_x = 14'(8 * (tile % 4) + random_below(8));
    lookup.block_y = 14'(8 * (tile / 4) + random_below(8));
    return lookup;
  endfunction

  function automatic lookup_t random_lookup(input int surface);
    lookup_t lookup;
    lookup         = lookup_t'(54'({random_word(), random_word()}));
    lookup.ticket  = 8'd0;
    lookup.surface = 3'(surface);
    if (surface < 6) begin
      lookup.mip     = 4'(random_below(8));
      lookup.slice   = 11'(random_below(4));
      lookup.block_x = 14'(random_below(120));
      lookup.block_y = 14'(random_below(120));
    end
    return lookup;
  endfunction

  task automatic push(input int p, input int lane, input lookup_t lookup);
    `ON_TP(p, push(lane, lookup))
  endtask

  task automatic push_line(input int p, input int lane, input logic [34:0] line);
    push(p, lane, lookup_for_line(p, line));
  endtask

  // Random traffic over a pool of plain lines and the random surfaces
  task automatic push_mixed(input int p, input int count, input logic [34:0] pool [$]);
    for (int index = 0; index < count; index++) begin
      int lane;
      lane = random_below(4);
      if (random_below(4) != 0 && pool.size() > 0)
        push_line(p, lane, pool[random_below(pool.size())]);
      else
        push(p, lane, random_lookup(random_range(2, 7)));
    end
  endtask

  task automatic set_generation(input int unsigned value, input bit keep_old);
    old_generation      = generation;
    generation          = value;
    generation_either   = keep_old;
    u_fabric.generation = value;
    $display("INFO cycle %0d: memory content %0d", cycle, value);
  endtask

  task automatic set_ready(input int percent);
    for (int p = 0; p < partitions; p++)
      ready_percent[p] = percent;
  endtask

  task automatic set_progress(input int limit);
    for (int p = 0; p < partitions; p++)
      progress_limit[p] = limit;
  endtask

  // ==========================================================================
  // Counter and status registers
  // ==========================================================================

  // Counters are read once traffic has stopped and the ring-side copy has caught up.
  task automatic check_counters();
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] status;
    wait_quiet();
    wait_ring(12);
    for (int p = 0; p < partitions; p++) begin
      ring_read(p, REG_HIT_COUNT, hits);
      ring_read(p, REG_MISS_COUNT, misses);
      ring_read(p, REG_STATUS, status);
      $display("INFO tp%0d HIT_COUNT %0d MISS_COUNT %0d STATUS %0d, %0d lookups since reset, %0d first lookups of a line",
               p, hits, misses, status, accepted_since_reset[p], distinct_since_reset[p]);
      if (hits + misses != 32'(accepted_since_reset[p]))
        fail($sformatf("tp%0d HIT_COUNT %0d + MISS_COUNT %0d is not the %0d lookups accepted",
                       p, hits, misses, accepted_since_reset[p]));
      if (longint'(misses) < distinct_since_reset[p])
        fail($sformatf("tp%0d MISS_COUNT %0d is below the %0d first lookups of a line",
                       p, misses, distinct_since_reset[p]));
      if (status != 32'(status_expect[p]))
        fail($sformatf("tp%0d STATUS %0d, expected %0d", p, status, status_expect[p]));
    end
  endtask

  task automatic check_link_idle();
    wait_quiet();
    wait_core(4);
    if (u_fabric.fill_credits != 4)
      fail($sformatf("fabric holds %0d fill credits at rest, expected 4", u_fabric.fill_credits));
    if (u_fabric.in_flight != 0)
      fail($sformatf("%0d L2 requests still unanswered at rest", u_fabric.in_flight));
  endtask

  // ==========================================================================
  // Run set-up
  // ==========================================================================

  task automatic start_run(input int credits, input int delay_min, input int delay_max);
    u_tp0.seed(seed_value);
    u_tp1.seed(seed_value);
    u_tp2.seed(seed_value);
    u_tp3.seed(seed_value);
    u_fabric.seed(seed_value);
    u_fabric.credits   = credits;
    u_fabric.delay_min = delay_min;
    u_fabric.delay_max = delay_max;
    working_base = {random_word(), random_word()};
    working_base[3:0] = 4'd0;
    plain_base   = {random_word(), random_word()};
    line_next    = 0;
    tag_next     = 0;
    set_generation(random_word(), 1'b0);
    power_on();
    load_surfaces(1'b1);
    for (int tile = 0; tile < count_of(16); tile++)
      use_line(working_base + 35'(tile));
  endtask

  // ==========================================================================
  // Latency from every partition to every bank
  // ==========================================================================

  task automatic measure_latencies(input bit every_lane, input bit print_figure);
    logic [34:0] lines [4][8][4];
    int          lanes;
    int          worst;
    lanes = every_lane ? 4 : 1;
    worst = 0;

    // Each line is brought into its bank by another partition
    for (int p = 0; p < partitions; p++)
      for (int bank = 0; bank < banks; bank++)
        for (int variant = 0; variant < lanes; variant++) begin
          lines[p][bank][variant] = fresh_line_in_bank(bank);
          push_line((p + 1) % 4, variant, lines[p][bank][variant]);
        end
    wait_quiet();
    set_ready(100);

    for (int p = 0; p < partitions; p++)
      for (int bank = 0; bank < banks; bank++)
        for (int variant = 0; variant < lanes; variant++) begin
          int lane;
          int latency;
          lane = every_lane ? variant : bank % 4;

          push_line(p, lane, lines[p][bank][variant]);
          wait_quiet();
          latency = last_latency[p][lane];
          $display("INFO bank hit latency tp%0d bank %0d lane %0d: %0d cycles", p, bank, lane, latency - 9);
          if (latency - 9 > worst)
            worst = latency - 9;
          if (latency != 15)
            fail($sformatf("tp%0d lane %0d bank %0d: L0 miss with bank hit took %0d cycles, expected 15",
                           p, lane, bank, latency));

          push_line(p, lane, lines[p][bank][variant]);
          wait_quiet();
          latency = last_latency[p][lane];
          if (latency != 8)
            fail($sformatf("tp%0d lane %0d bank %0d: L0 hit took %0d cycles, expected 8",
                           p, lane, bank, latency));
        end

    $display("INFO bank hit latency, largest over %0d partitions, %0d banks and %0d lanes: %0d cycles",
             4, 8, lanes, worst);
    if (print_figure)
      $display("FIGURE bank_hit_latency_cycles %0d", worst);
  endtask

  // ==========================================================================
  // Throughput at full L0 hit rate
  // ==========================================================================

  task automatic measure_hit_rate(input bit print_figure);
    longint start [4];
    real    lowest;
    localparam int WINDOW = 1024;

    // Lines of the working set, one lookup each
    for (int p = 0; p < partitions; p++) begin
      `ON_TP(p, clear_stream())
      for (int tile = 0; tile < count_of(16); tile++) begin
        push(p, tile % 4, working_lookup(tile));
        `ON_TP(p, add_stream(working_lookup(tile)))
        `ON_TP(p, add_stream(working_lookup(tile)))
        `ON_TP(p, add_stream(working_lookup(tile)))
        `ON_TP(p, add_stream(working_lookup(tile)))
      end
    end
    wait_quiet();
    set_ready(100);

    for (int p = 0; p < partitions; p++)
      `ON_TP(p, start_stream(4 * (WINDOW + 300)))
    wait_core(150);
    for (int p = 0; p < partitions; p++)
      start[p] = accepted_total[p];
    wait_core(WINDOW);
    lowest = 4.0;
    for (int p = 0; p < partitions; p++) begin
      real rate;
      rate = real'(accepted_total[p] - start[p]) / real'(WINDOW);
      $display("INFO tp%0d accepted %0.3f lookups per clock over %0d cycles of L0 hits", p, rate, WINDOW);
      if (rate < lowest)
        lowest = rate;
    end
    wait_quiet();
    for (int p = 0; p < partitions; p++)
      `ON_TP(p, clear_stream())
    if (print_figure)
      $display("FIGURE partition_lookups_per_clock %0.3f", lowest);
  endtask

  // ==========================================================================
  // Bank requests per clock
  // ==========================================================================

  // Each partition takes one new line per clock in all four lanes, the four partitions in
  // four different banks. The lines are brought into the banks beforehand, a quarter by
  // each partition, and a partition never walks the lines that it brought in itself.
  task automatic measure_bank_rate(input bit print_figure);
    localparam int PER_BANK = 120;
    localparam int WINDOW   = 512;
    logic [34:0] bucket [8][$];
    longint      fetched_start;
    longint      requests_start;
    longint      fetched_end;
    longint      requests_end;
    real         rate;

    // Pool with at most four lines in any bank set
    for (int bank = 0; bank < banks; bank++) begin
      while (bucket[bank].size() < PER_BANK) begin
        logic [34:0] line;
        line = fresh_line_in_bank(bank);
        if (bank_set_use[bank][bank_set_of(line)] <= 4)
          bucket[bank].push_back(line);
      end
    end

    // Bring the pool into the banks
    for (int bank = 0; bank < banks; bank++)
      for (int index = 0; index < bucket[bank].size(); index++)
        push_line(index % 4, (index / 4) % 4, bucket[bank][index]);
    wait_quiet();
    set_ready(100);

    // The walk
    for (int p = 0; p < partitions; p++) begin
      int used [8];
      for (int bank = 0; bank < banks; bank++)
        used[bank] = 0;
      for (int step = 0; step < count_of(8 * (PER_BANK * 3 / 4)); step++) begin
        int          bank;
        logic [34:0] line;
        bank = (step + 2 * p) % 8;
        while (used[bank] % 4 == p)
          used[bank]++;
        line = bucket[bank][used[bank]];
        used[bank]++;
        for (int lane = 0; lane < lanes; lane++)
          push_line(p, lane, line);
      end
    end

    wait_core(120);
    fetched_start  = fetched_total[0] + fetched_total[1] + fetched_total[2] + fetched_total[3];
    requests_start = u_fabric.requests_total;
    wait_core(WINDOW);
    fetched_end  = fetched_total[0] + fetched_total[1] + fetched_total[2] + fetched_total[3];
    requests_end = u_fabric.requests_total;
    rate = real'(fetched_end - fetched_start) / 4.0 / real'(WINDOW);
    $display("INFO %0.3f new lines served per clock over %0d cycles, %0d L2 requests in the window",
             rate, WINDOW, requests_end - requests_start);
    wait_quiet();
    if (print_figure)
      $display("FIGURE bank_requests_per_clock %0.3f", rate);
  endtask

  // ==========================================================================
  // Four partitions on one bank, and on four banks
  // ==========================================================================

  task automatic same_cycle_requests(input bit one_bank, input int round);
    logic [34:0] lines [4];
    int          latency [4];
    longint      accepted [4];
    int          fastest;
    int          lane;
    lane = round % 4;

    for (int p = 0; p < partitions; p++) begin
      lines[p] = fresh_line_in_bank(one_bank ? round % 8 : (round + 2 * p) % 8);
      push_line((p + 1) % 4, random_below(4), lines[p]);
    end
    wait_quiet();

    for (int p = 0; p < partitions; p++)
      push_line(p, lane, lines[p]);
    wait_quiet();

    fastest = 0;
    for (int p = 0; p < partitions; p++) begin
      latency[p]  = last_latency[p][lane];
      accepted[p] = last_fetch_cycle[p][lane] - longint'(latency[p]);
      if (latency[p] == 15)
        fastest++;
    end
    if (accepted[0] != accepted[1] || accepted[0] != accepted[2] || accepted[0] != accepted[3]) begin
      $display("INFO round %0d: lookups not accepted in one cycle, outcome not judged", round);
      return;
    end
    $display("INFO %s round %0d latencies %0d %0d %0d %0d", one_bank ? "one bank" : "four banks",
             round, latency[0], latency[1], latency[2], latency[3]);
    if (one_bank && fastest != 1)
      fail($sformatf("four requests to bank %0d in one cycle: %0d served without delay, expected 1",
                     round % 8, fastest));
    if (!one_bank && fastest != 4)
      fail($sformatf("four requests to four banks in one cycle: %0d served without delay, expected 4",
                     fastest));
  endtask

  // ==========================================================================
  // Held fills
  // ==========================================================================

  task automatic hold_fill(input logic [34:0] line);
    u_fabric.hold_line    = line;
    u_fabric.hold_release = 1'b0;
    u_fabric.hold_seen    = 1'b0;
    u_fabric.hold_on      = 1'b1;
  endtask

  task automatic wait_held(input int settle);
    int waited;
    waited = 0;
    while (!u_fabric.hold_seen && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!u_fabric.hold_seen)
      fail($sformatf("no L2 request for held line %h", u_fabric.hold_line));
    wait_core(settle);
  endtask

  task automatic release_fill();
    u_fabric.hold_release = 1'b1;
  endtask

  task automatic end_hold();
    u_fabric.hold_on      = 1'b0;
    u_fabric.hold_release = 1'b0;
  endtask

  // A partition that waits on a fill must be served at a fixed time after the fill,
  // whatever new requests meet its resend at the bank.
  task automatic resend_priority(input int offset, input bit baseline, inout longint reference);
    int          waiter;
    int          bank;
    logic [34:0] line;
    logic [34:0] others [4];
    longint      served;
    waiter = random_below(4);
    bank   = random_below(8);
    line   = fresh_line_in_bank(bank);

    for (int p = 0; p < partitions; p++)
      if (p != waiter) begin
        others[p] = fresh_line_in_bank(bank);
        push_line(waiter, p, others[p]);
      end
    wait_quiet();

    hold_fill(line);
    push_line(waiter, 0, line);
    wait_held(24);
    if (!baseline && offset < 0) begin
      for (int p = 0; p < partitions; p++)
        if (p != waiter)
          push_line(p, 1, others[p]);
      wait_core(-offset);
    end
    release_fill();
    if (!baseline && offset >= 0) begin
      wait_core(offset);
      for (int p = 0; p < partitions; p++)
        if (p != waiter)
          push_line(p, 1, others[p]);
    end
    wait_quiet();
    end_hold();

    served = last_fetch_cycle[waiter][0] - u_fabric.hold_fill_cycle;
    if (baseline) begin
      reference = served;
      $display("INFO resend served %0d cycles after its fill without other requests", served);
    end else if (served != reference) begin
      fail($sformatf("tp%0d resend on bank %0d served %0d cycles after its fill with new requests at offset %0d, %0d without",
                     waiter, bank, served, offset, reference));
    end
  endtask

  // ==========================================================================
  // Second partition on a line whose fill is arriving
  // ==========================================================================

  task automatic join_at_fill(input int offset);
    int          first;
    int          second;
    int          third;
    logic [34:0] line;
    first  = random_below(4);
    second = (first + 1 + random_below(3)) % 4;
    third  = (second + 1) % 4 == first ? (second + 2) % 4 : (second + 1) % 4;
    line   = fresh_line_in_bank(random_below(8));

    hold_fill(line);
    push_line(first, random_below(4), line);
    wait_held(20);
    if (offset < 0) begin
      push_line(second, random_below(4), line);
      wait_core(-offset);
      release_fill();
      push_line(third, random_below(4), line);
    end else begin
      release_fill();
      wait_core(offset);
      push_line(second, random_below(4), line);
      wait_core(1);
      push_line(third, random_below(4), line);
    end
    wait_quiet(4000);
    end_hold();
  endtask

  // ==========================================================================
  // Hit on the victim way next to its fill
  // ==========================================================================

  task automatic victim_race(input int offset);
    int          loader;
    int          reader;
    int          other;
    int          bank;
    int          set;
    logic [34:0] old_lines [4];
    logic [34:0] new_line;
    loader = random_below(4);
    reader = (loader + 1) % 4;
    other  = (loader + 2) % 4;
    do begin
      bank = random_below(8);
      set  = random_below(64);
    end while (bank_set_use[bank][set] != 0);

    // Four lines fill every way of the set
    for (int way = 0; way < lanes; way++) begin
      old_lines[way] = line_in_bank_set(bank, set);
      push_line(loader, way, old_lines[way]);
    end
    wait_quiet();

    // A fifth line takes a victim way, and its fill is held
    new_line = line_in_bank_set(bank, set);
    hold_fill(new_line);
    push_line(loader, 0, new_line);
    wait_held(20);

    if (offset < 0) begin
      for (int way = 0; way < lanes; way++)
        push_line(reader, way, old_lines[way]);
      wait_core(-offset);
      release_fill();
      wait_core(2);
      for (int way = 0; way < lanes; way++)
        push_line(other, way, old_lines[3 - way]);
    end else begin
      release_fill();
      wait_core(offset);
      for (int way = 0; way < lanes; way++)
        push_line(reader, way, old_lines[way]);
      wait_core(2);
      for (int way = 0; way < lanes; way++)
        push_line(other, way, old_lines[3 - way]);
    end
    wait_quiet();
    end_hold();
  endtask

  // ==========================================================================
  // Flush
  // ==========================================================================

  // STATUS is read until it shows done
  task automatic wait_flush_done(input int p);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      ring_read(p, REG_STATUS, value);
      polls++;
      if (value[31:2] != 0)
        fail($sformatf("tp%0d STATUS %h has bits above 1 set", p, value));
    end while (value[1:0] != 2'b10 && polls < 400);
    if (value[1:0] != 2'b10)
      fail($sformatf("tp%0d flush not done after %0d reads of STATUS", p, polls));
    status_expect[p] = 2;
    `ON_TP(p, clear_lines())
  endtask

  // With only set to a partition number, that partition is flushed alone.
  task automatic flush_all(input bit strict_after, input int only = -1);
    logic [47:0] response;
    int          ids [4];
    int          status;
    int          first;
    int          last;
    first = only < 0 ? 0 : only;
    last  = only < 0 ? partitions - 1 : only;

    for (int p = first; p <= last; p++)
      u_ring.post(request(p, OP_FLUSH, 8'h00, random_word()), 1'b1, ids[p]);
    for (int p = first; p <= last; p++) begin
      u_ring.wait_done(ids[p], response, status);
      if (status != 0)
        fail($sformatf("FLUSH of tp%0d ended with status %0d", p, status));
    end

    // The ring-side copy of STATUS may be 8 ring cycles old
    wait_ring(12);
    for (int p = first; p <= last; p++)
      wait_flush_done(p);
    if (strict_after)
      generation_either = 1'b0;
    if (only < 0)
      $display("INFO cycle %0d: all four partitions flushed", cycle);
    else
      $display("INFO cycle %0d: tp%0d flushed", cycle, only);
  endtask

  // ==========================================================================
  // Order of L2 requests over the banks
  // ==========================================================================

  bit order_on;
  int order_banks [$];

  always @(posedge core_clk)
    if (order_on && core_rst_n && l2_req_valid === 1'b1)
      order_banks.push_back(int'(l2_req_tag[4:2]));

  // Four lines wait in every bank while the block holds no request credit. Once the
  // credits come back, a bank sends again only after every other bank with a line still
  // waiting has sent one.
  task automatic l2_round_robin();
    int     remaining [8];
    bit     owed [8][8];
    int     spend;
    longint requests_before;
    u_fabric.return_hold = 1'b1;

    // Spend the credits that the block holds
    spend = u_fabric.block_credits;
    for (int index = 0; index < spend; index++)
      push_line(index % 4, (index / 4) % 4, fresh_line());
    wait_quiet();
    if (u_fabric.block_credits != 0)
      fail($sformatf("block still holds %0d request credits", u_fabric.block_credits));

    // Four new lines in every bank, one bank entry each
    requests_before = u_fabric.requests_total;
    for (int bank = 0; bank < banks; bank++) begin
      remaining[bank] = 4;
      for (int index = 0; index < 4; index++)
        push_line((bank + index) % 4, index, fresh_line_in_bank(bank));
    end
    wait_core(200);
    if (u_fabric.requests_total != requests_before)
      fail("L2 requests went out with no request credit");

    order_banks.delete();
    order_on = 1'b1;
    u_fabric.return_hold = 1'b0;
    wait_quiet();
    order_on = 1'b0;

    for (int bank = 0; bank < banks; bank++)
      for (int other = 0; other < banks; other++)
        owed[bank][other] = 1'b0;
    if (order_banks.size() != 32)
      fail($sformatf("%0d L2 requests for the 32 waiting lines", order_banks.size()));
    foreach (order_banks[index]) begin
      int bank;
      bank = order_banks[index];
      if (remaining[bank] == 0) begin
        fail($sformatf("bank %0d sent more requests than it had lines", bank));
        continue;
      end
      for (int other = 0; other < banks; other++)
        if (owed[bank][other])
          fail($sformatf("L2 request %0d from bank %0d again before bank %0d, which had a line waiting",
                         index, bank, other));
      remaining[bank]--;
      for (int other = 0; other < banks; other++) begin
        owed[bank][other] = other != bank && remaining[other] > 0;
        owed[other][bank] = 1'b0;
      end
    end
    $display("INFO L2 request order over the banks: %p", order_banks);
  endtask

  // ==========================================================================
  // Four partitions streaming into one bank
  // ==========================================================================

  // Each partition reads 16 new lines of one bank, all of them bank hits. The bank's
  // round robin serves the four partitions in turn, so none gets far ahead.
  task automatic bank_fairness(input int bank);
    localparam int PER_PARTITION = 16;
    localparam int SLACK         = 4;
    logic [34:0] lines [4][$];
    longint      start [4];
    int          widest;
    int          lagging;

    for (int p = 0; p < partitions; p++) begin
      lines[p].delete();
      while (lines[p].size() < PER_PARTITION) begin
        logic [34:0] line;
        line = fresh_line_in_bank(bank);
        if (bank_set_use[bank][bank_set_of(line)] <= 4)
          lines[p].push_back(line);
      end
      foreach (lines[p][index])
        push_line((p + 1) % 4, index % 4, lines[p][index]);
    end
    wait_quiet();

    for (int p = 0; p < partitions; p++) begin
      start[p] = fetched_total[p];
      foreach (lines[p][index])
        push_line(p, index % 4, lines[p][index]);
    end

    widest = 0;
    do begin
      longint served [4];
      longint most;
      longint least;
      @(posedge core_clk);
      lagging = 0;
      most    = 0;
      least   = PER_PARTITION;
      for (int p = 0; p < partitions; p++) begin
        served[p] = fetched_total[p] - start[p];
        if (served[p] < PER_PARTITION)
          lagging++;
        if (served[p] > most)
          most = served[p];
        if (served[p] < least)
          least = served[p];
      end
      if (lagging == 4 && int'(most - least) > widest)
        widest = int'(most - least);
    end while (lagging > 0 && pending_all() > 0);
    wait_quiet();
    $display("INFO bank %0d shared by four partitions: served counts apart by at most %0d", bank, widest);
    if (widest > SLACK)
      fail($sformatf("bank %0d served one partition %0d lines ahead of another", bank, widest));
  endtask

  // ==========================================================================
  // L0 hits under fetch back-pressure
  // ==========================================================================

  // A lane whose fetch stage is full holds its data read while the next hit waits. The
  // line copy must keep the older read until it is taken.
  task automatic hits_under_stall(input int cycles);
    for (int p = 0; p < partitions; p++) begin
      `ON_TP(p, clear_stream())
      for (int tile = 0; tile < count_of(16); tile++) begin
        push(p, tile % 4, working_lookup(tile));
        `ON_TP(p, add_stream(working_lookup(tile)))
      end
    end
    wait_quiet();
    set_ready(35);
    for (int p = 0; p < partitions; p++)
      `ON_TP(p, start_stream(cycles))
    wait_quiet();
    for (int p = 0; p < partitions; p++)
      `ON_TP(p, clear_stream())
    set_ready(100);
  endtask

  // ==========================================================================
  // Line kept for its waiters
  // ==========================================================================

  bit count_on;
  int line_requests [logic [34:0]];

  always @(posedge core_clk)
    if (count_on && core_rst_n && l2_req_valid === 1'b1)
      line_requests[l2_req_addr]++;

  // Three lines of a bank set wait for their fills, and a fourth waits with a second
  // partition in its wait mask. A new line of the set gets RETRY until the waiter has its
  // DATA, so the filled line is never replaced under the waiter and never fetched twice.
  // The kept line is sent in the given position, so that it takes each miss table entry.
  task automatic line_kept_for_waiter(input int bank, input int position);
    int          loader;
    int          waiter;
    int          other;
    int          set;
    logic [34:0] lines [4];
    logic [34:0] newcomer;
    loader = random_below(4);
    waiter = (loader + 1) % 4;
    other  = (loader + 2) % 4;
    do
      set = random_below(64);
    while (bank_set_use[bank][set] != 0);

    line_requests.delete();
    count_on = 1'b1;
    for (int way = 0; way < 4; way++) begin
      lines[way] = line_in_bank_set(bank, set);
      u_fabric.held_lines[lines[way]] = 1'b1;
      push_line(loader, way, lines[way]);
      wait_core(12);
    end
    wait_core(20);
    push_line(waiter, random_below(4), lines[position]);
    wait_core(40);

    newcomer = line_in_bank_set(bank, set);
    push_line(other, random_below(4), newcomer);
    wait_core(30 + 2 * position);
    u_fabric.held_lines.delete(lines[position]);
    wait_core(120);
    u_fabric.held_lines.delete();
    wait_quiet();
    count_on = 1'b0;
    if (line_requests[lines[position]] != 1)
      fail($sformatf("bank %0d line %h fetched %0d times while lookups waited on it",
                     bank, lines[position], line_requests[lines[position]]));
  endtask

  // ==========================================================================
  // Streams of misses into one bank
  // ==========================================================================

  // Claim bound of a bank at the longest repeat interval
  localparam int REPEAT_CYCLES = 24;

  function automatic int claim_cycles(input int fill_latency);
    return 45 * REPEAT_CYCLES + fill_latency + 110;
  endfunction

  bit stream_on;

  function automatic int queued(input int p, input int lane);
    case (p)
      0:       return u_tp0.queued(lane);
      1:       return u_tp1.queued(lane);
      2:       return u_tp2.queued(lane);
      default: return u_tp3.queued(lane);
    endcase
  endfunction

  // Two lookups stay queued in every lane, so that a lane presents a new line in every
  // cycle in which its driver may present one. With a limit, the partition keeps at most
  // that many lookups queued and in flight.
  task automatic feed_bank(input int p, input int bank, input int limit);
    while (stream_on) begin
      for (int lane = 0; lane < lanes; lane++)
        while (queued(p, lane) < 2 && (limit == 0 || pending_count[p] + queued(p, lane) < limit))
          push_line(p, lane, fresh_line_in_bank(bank));
      @(posedge core_clk);
    end
  endtask

  task automatic start_streams(input bit [3:0] streamers, input int bank, input int percent,
                               input int limit = 0);
    for (int p = 0; p < partitions; p++)
      if (streamers[p])
        present_percent[p] = percent;
    stream_on = 1'b1;
    fork
      if (streamers[0]) feed_bank(0, bank, limit);
      if (streamers[1]) feed_bank(1, bank, limit);
      if (streamers[2]) feed_bank(2, bank, limit);
      if (streamers[3]) feed_bank(3, bank, limit);
    join_none
    $display("INFO cycle %0d: partitions %b stream new lines of bank %0d, %0d%% valid",
             cycle, streamers, bank, percent);
  endtask

  task automatic stop_streams();
    stream_on = 1'b0;
    wait_core(2);
    for (int p = 0; p < partitions; p++)
      present_percent[p] = 100;
    $display("INFO cycle %0d: streams stopped", cycle);
  endtask

  // ==========================================================================
  // L2 traffic of one bank and the ready of one partition
  // ==========================================================================

  bit          watch_on;
  int          watch_bank;
  logic [34:0] watch_lines [$];

  bit          ready_watch;
  bit          ready_seen;
  int          ready_partition;

  always @(posedge core_clk) begin
    if (watch_on && core_rst_n === 1'b1 && l2_req_valid === 1'b1
        && int'(l2_req_tag[4:2]) == watch_bank)
      watch_lines.push_back(l2_req_addr);
    if (ready_watch && lkp_ready[ready_partition] === 1'b1)
      ready_seen = 1'b1;
  end

  task automatic start_watch(input int bank);
    watch_bank = bank;
    watch_lines.delete();
    watch_on = 1'b1;
  endtask

  // ==========================================================================
  // FLUSH repeated between a bank's clear and its DONE
  // ==========================================================================

  // Another partition's FLUSH starts the bank's drain, which a held fill keeps open, and
  // the flushed partition joins its record. The other three partitions stream new lines
  // of the bank, the starter once its own flush is done, so that after the clear the
  // claim passes through them while the bank's entries fill.
  // The bank's fills are held with the content read at their requests, memory is
  // rewritten at the first request after the clear, and the FLUSH is then repeated.
  task automatic restart_round(input int round, inout int reached);
    int          flushed;
    int          starter;
    int          loader;
    int          bank;
    logic [34:0] held;
    logic [47:0] response;
    int          status;
    int          waited;
    int          errors_before;
    longint      first_request;
    longint      second_cycle;
    bit          busy;
    string       outcome;
    flushed = 1;
    starter = 2;
    loader  = 3;
    bank    = random_below(8);

    held = fresh_line_in_bank(bank);
    hold_fill(held);
    push_line(loader, 0, held);
    wait_held(10);

    // First FLUSH of both partitions, the starter's first
    u_ring.transact(request(starter, OP_FLUSH, 8'h00, random_word()), 1'b1, response, status);
    if (status != 0)
      fail($sformatf("FLUSH of tp%0d ended with status %0d", starter, status));
    wait_core(40);
    u_ring.transact(request(flushed, OP_FLUSH, 8'h00, random_word()), 1'b1, response, status);
    if (status != 0)
      fail($sformatf("first FLUSH of tp%0d ended with status %0d", flushed, status));
    ready_partition = flushed;
    ready_seen      = 1'b0;
    ready_watch     = 1'b1;

    // The other banks finish while the streams are refused
    wait_core(200);
    start_streams(4'b1101, bank, 100, 16);
    wait_core(40);

    // The release moves by one cycle a round, over eight phases of the bank's repeats.
    wait_core(round % 8);
    start_watch(bank);
    u_fabric.hold_bank = bank;
    release_fill();

    // First line request of the bank after its clear
    waited = 0;
    while (watch_lines.size() == 0 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (watch_lines.size() == 0)
      fail($sformatf("round %0d: bank %0d requested no line after its fill was released", round, bank));
    first_request = cycle;

    // Rewrite, then the second FLUSH. The rewrite waits one edge, so that the fabric has
    // read the requested line's content first.
    @(posedge core_clk);
    set_generation(generation + 1, 1'b1);
    u_ring.transact(request(flushed, OP_FLUSH, 8'h00, random_word()), 1'b1, response, status);
    second_cycle = cycle;
    ready_watch  = 1'b0;
    if (status != 0)
      fail($sformatf("second FLUSH of tp%0d ended with status %0d", flushed, status));
    u_fabric.hold_bank = -1;
    u_fabric.held_lines.delete();
    end_hold();
    stop_streams();
    wait_quiet();
    wait_flush_done(starter);
    wait_flush_done(flushed);
    generation_either = 1'b0;
    watch_on = 1'b0;
    busy = !ready_seen && watch_lines.size() > 0;
    if (busy)
      reached++;
    outcome = busy ? "first flush still busy" : "first flush ended before";
    $display("INFO round %0d: bank %0d first line request after its clear in cycle %0d, second FLUSH answered in cycle %0d, %s",
             round, bank, first_request, second_cycle, outcome);

    // Every line that the bank fetched after its clear, in every lane
    errors_before = tp_errors[flushed];
    for (int index = 0; index < watch_lines.size(); index++)
      for (int lane = 0; lane < lanes; lane++)
        push_line(flushed, lane, watch_lines[index]);
    wait_quiet();
    if (tp_errors[flushed] != errors_before)
      fail($sformatf("round %0d: tp%0d read lines of bank %0d with their keys from before the second FLUSH",
                     round, flushed, bank));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    measure_latencies(1'b0, 1'b1);
    measure_hit_rate(1'b1);
    measure_bank_rate(1'b1);
    check_link_idle();
    check_counters();
  endtask

  task automatic run_latency();
    measure_latencies(1'b1, 1'b0);
    hits_under_stall(1600);
    check_counters();
  endtask

  task automatic run_bank_conflict();
    longint reference;
    for (int round = 0; round < count_of(8); round++)
      same_cycle_requests(1'b1, round);
    for (int round = 0; round < count_of(8); round++)
      same_cycle_requests(1'b0, round);
    resend_priority(0, 1'b1, reference);
    for (int offset = -14; offset <= count_of(14); offset++)
      resend_priority(offset, 1'b0, reference);
    for (int bank = 0; bank < banks; bank++)
      bank_fairness(bank);
    l2_round_robin();
    check_link_idle();
    check_counters();
  endtask

  task automatic run_wait_notify();
    logic [34:0] pool [$];
    set_progress(1500);

    // Every partition misses one line together
    for (int round = 0; round < count_of(8); round++) begin
      logic [34:0] line;
      line = fresh_line();
      for (int p = 0; p < partitions; p++)
        for (int lane = 0; lane < lanes; lane++)
          if (random_below(2) == 0 || lane == p)
            push_line(p, lane, line);
      wait_quiet();
    end

    // A second and third partition miss the line around its fill
    for (int offset = -30; offset <= count_of(10); offset++)
      join_at_fill(offset);

    // Shared random traffic with stalls
    u_fabric.delay_min = 2;
    u_fabric.delay_max = 50;
    for (int index = 0; index < count_of(40); index++)
      pool.push_back(fresh_line());
    set_ready(80);
    for (int p = 0; p < partitions; p++) begin
      present_percent[p] = 70;
      push_mixed(p, 300, pool);
    end
    wait_quiet();
    set_ready(100);
    check_link_idle();
    check_counters();
  endtask

  task automatic run_flood();
    int          waiter;
    int          bank;
    waiter = random_below(4);
    bank   = random_below(8);
    set_progress(6000);
    progress_limit[waiter] = 2000;
    `ON_TP(waiter, clear_worst())

    for (int p = 0; p < partitions; p++)
      if (p != waiter)
        for (int index = 0; index < count_of(64); index++)
          push_line(p, index % 4, fresh_line_in_bank(bank));

    // The waiter joins lines whose entries wait for their fills, so that it gets WAIT and
    // then has to bring its resend through the flood.
    for (int index = 0; index < count_of(16); index++) begin
      wait_core(40);
      if (u_fabric.requests.size() > 0)
        push_line(waiter, index % 4, u_fabric.requests[random_below(u_fabric.requests.size())].line);
    end
    wait_quiet();
    $display("INFO tp%0d worst latency under the flood of bank %0d: %0d cycles", waiter, bank, worst_latency[waiter]);
    check_link_idle();
    check_counters();
  endtask

  task automatic run_fill_race();
    for (int offset = -16; offset <= count_of(8); offset++)
      victim_race(offset);
    for (int bank = 0; bank < banks; bank++)
      for (int position = 0; position < count_of(4); position++)
        line_kept_for_waiter(bank, position);
    check_link_idle();
    check_counters();
  endtask

  task automatic run_reset_first_access();
    logic [34:0] pool [$];

    // Surface 7 of every partition reads lines 0 to 15, which a cleared descriptor also reads
    for (int p = 0; p < partitions; p++) begin
      surfaces[p][7] = plain_descriptor();
      surfaces[p][7].meta_base = '0;
      write_descriptor(p, 7, surfaces[p][7]);
    end
    for (int index = 0; index < count_of(48); index++)
      pool.push_back(fresh_line());

    // Core reset in mid-traffic, with new memory content behind it
    for (int p = 0; p < partitions; p++) begin
      push_mixed(p, 200, pool);
      for (int tile = 0; tile < count_of(16); tile++) begin
        lookup_t lookup;
        lookup         = random_lookup(7);
        lookup.block_x = 14'(8 * tile + random_below(8));
        lookup.block_y = 14'(random_below(8));
        push(p, tile % 4, lookup);
      end
    end
    wait_core(150);
    set_generation(generation + 1, 1'b1);
    fork
      core_reset(random_range(32, 40));
      begin
        wait_core(20);
        for (int p = 0; p < partitions; p++)
          for (int lane = 0; lane < lanes; lane++)
            push(p, lane, random_lookup(random_range(0, 7)));
      end
    join
    generation_either = 1'b0;
    wait_quiet();
    reload_surfaces(1'b1);
    write_descriptor(0, 7, surfaces[0][7]);
    write_descriptor(1, 7, surfaces[1][7]);
    write_descriptor(2, 7, surfaces[2][7]);
    write_descriptor(3, 7, surfaces[3][7]);
    for (int p = 0; p < partitions; p++)
      push_mixed(p, 120, pool);
    wait_quiet();
    check_counters();

    // Shift-like start, then both resets at their shortest
    hold_checks();
    core_high_ps = 5000;
    core_low_ps  = 5000;
    ring_high_ps = 5000;
    ring_low_ps  = 5000;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    for (int step = 0; step < count_of(64); step++) begin
      scan_in = 40'({random_word(), random_word()});
      @(posedge core_clk);
    end
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    core_high_ps = functional_high_ps;
    core_low_ps  = functional_low_ps;
    ring_high_ps = 2000;
    ring_low_ps  = 2000;
    wait_core(4);
    set_generation(generation + 1, 1'b0);
    for (int p = 0; p < partitions; p++)
      for (int lane = 0; lane < lanes; lane++)
        push(p, lane, random_lookup(random_range(0, 7)));
    fork
      both_resets(32, 8);
      resume_checks();
    join
    wait_quiet();
    reload_surfaces(1'b1);
    for (int p = 0; p < partitions; p++)
      push_mixed(p, 120, pool);
    wait_quiet();
    check_link_idle();
    check_counters();
  endtask

  task automatic run_core_reset_l2();
    int     held_credits;
    longint held_requests;
    u_fabric.stray_in_reset = 1'b1;
    u_fabric.return_max     = 6;
    set_ready(90);

    for (int round = 0; round < count_of(3); round++) begin
      for (int p = 0; p < partitions; p++)
        for (int index = 0; index < count_of(120); index++)
          push_line(p, random_below(4), fresh_line());
      wait_core(random_range(100, 300));
      $display("INFO round %0d: core reset with %0d L2 requests in flight", round, u_fabric.in_flight);
      set_generation(generation + 1, 1'b1);
      core_reset(random_range(32, 50));
      generation_either = 1'b0;
      wait_quiet();
      reload_surfaces(1'b0);

      // Every credit given after the reset is counted. With returns held back, a demand
      // for many lines gets exactly as many requests out as the block holds credits.
      u_fabric.return_hold = 1'b1;
      held_credits  = u_fabric.block_credits;
      held_requests = u_fabric.requests_total;
      for (int p = 0; p < partitions; p++)
        for (int index = 0; index < count_of(16); index++)
          push_line(p, random_below(4), fresh_line());
      wait_core(300);
      if (u_fabric.requests_total - held_requests != longint'(held_credits))
        fail($sformatf("%0d L2 requests on the %0d credits that the block held",
                       u_fabric.requests_total - held_requests, held_credits));
      u_fabric.return_hold = 1'b0;
      wait_quiet();
    end
    set_ready(100);
    check_link_idle();
    check_counters();
  endtask

  task automatic run_flush();
    logic [34:0] pool [$];
    logic [47:0] response;
    int          status;
    logic [47:0] word;
    int          target;
    for (int index = 0; index < count_of(80); index++)
      pool.push_back(fresh_line());
    for (int p = 0; p < partitions; p++)
      push_mixed(p, 300, pool);
    wait_quiet();
    check_counters();

    // New memory content, then every partition flushed while idle
    set_generation(generation + 1, 1'b0);
    flush_all(1'b1);
    for (int p = 0; p < partitions; p++)
      push_mixed(p, 300, pool);
    wait_quiet();
    check_counters();

    // New content and a flush while lookups keep coming
    for (int p = 0; p < partitions; p++)
      push_mixed(p, 400, pool);
    wait_core(100);
    set_generation(generation + 1, 1'b1);
    flush_all(1'b1);
    for (int p = 0; p < partitions; p++)
      push_mixed(p, 200, pool);
    wait_quiet();

    // A second FLUSH while the first crosses is refused, and one while it runs is merged
    target = random_below(4);
    for (int p = 0; p < partitions; p++)
      push_mixed(p, 200, pool);
    u_fabric.delay_min = 40;
    u_fabric.delay_max = 80;
    wait_core(60);
    set_generation(generation + 1, 1'b1);
    word = request(target, OP_FLUSH, 8'h00, 32'd0);
    fork
      begin
        ring_raw(word, response, status);
        if (status != 0)
          fail($sformatf("FLUSH of tp%0d got status %0d", target, status));
      end
      begin
        wait_ring(1);
        ring_raw(word, response, status);
        if (status != 1)
          fail($sformatf("FLUSH of tp%0d one ring cycle after another got status %0d, expected REFUSED",
                         target, status));
      end
    join
    wait_ring(6);
    ring_raw(word, response, status);
    $display("INFO FLUSH of tp%0d while its flush runs: status %0d", target, status);
    flush_all(1'b1);
    u_fabric.delay_min = 4;
    u_fabric.delay_max = 30;
    for (int p = 0; p < partitions; p++)
      push_mixed(p, 200, pool);
    wait_quiet();
    check_link_idle();
    check_counters();

    // FLUSH of one partition while the banks clear their tags after a core reset, from
    // each core phase of the ring clock
    for (int step = 0; step < count_of(6); step++) begin
      wait_core(step);
      core_reset(32);
      flush_all(1'b1, random_below(4));
    end
    set_generation(generation + 1, 1'b0);
    flush_all(1'b1);
    reload_surfaces(1'b1);
    for (int p = 0; p < partitions; p++)
      push_mixed(p, 200, pool);
    wait_quiet();
    check_link_idle();
    check_counters();
  endtask

  task automatic run_ring();
    logic [47:0] response;
    logic [47:0] word;
    int          status;
    logic [31:0] value;
    logic [1:0]  ops [9];
    logic [7:0]  addresses [9];
    int          ids [16];

    // Registers after reset
    wait_ring(12);
    for (int p = 0; p < partitions; p++) begin
      ring_read(p, REG_HIT_COUNT, value);
      if (value != 0)
        fail($sformatf("tp%0d HIT_COUNT %0d after reset", p, value));
      ring_read(p, REG_MISS_COUNT, value);
      if (value != 0)
        fail($sformatf("tp%0d MISS_COUNT %0d after reset", p, value));
      ring_read(p, REG_STATUS, value);
      if (value != 0)
        fail($sformatf("tp%0d STATUS %0d after reset", p, value));
    end

    // Every surface of every partition in use
    for (int p = 0; p < partitions; p++)
      for (int s = 0; s < surface_count; s++)
        for (int index = 0; index < count_of(24); index++)
          push(p, random_below(4), s == 1 ? lookup_for_line(p, plain_base + 35'(random_below(64)))
                                          : random_lookup(s));
    wait_quiet();
    check_counters();

    // Undefined requests
    ops       = '{2'd3, OP_READ, OP_READ, OP_READ, OP_READ, OP_WRITE, OP_WRITE, OP_FLUSH, OP_FLUSH};
    addresses = '{8'h00, 8'h00, 8'h3F, 8'h43, 8'hFF, 8'h40, 8'h80, 8'h01, 8'h42};
    for (int p = 0; p < partitions; p++) begin
      for (int index = 0; index < count_of(9); index++) begin
        ring_raw(request(p, ops[index], addresses[index], random_word()), response, status);
        if (status != 2)
          fail($sformatf("tp%0d op %0d address %h got status %0d, expected ERROR",
                         p, ops[index], addresses[index], status));
      end
    end

    // Nothing was written, so every surface still reads as before
    wait_ring(8);
    for (int p = 0; p < partitions; p++)
      for (int s = 0; s < surface_count; s++)
        for (int index = 0; index < count_of(8); index++)
          push(p, random_below(4), s == 1 ? lookup_for_line(p, plain_base + 35'(random_below(64)))
                                          : random_lookup(s));
    wait_quiet();

    // Words that no node takes
    for (int index = 0; index < count_of(16); index++) begin
      word      = {random_word(), random_word()};
      word[44]  = index % 2;
      if (!word[44])
        word[47] = 1'b1;
      ring_raw(word, response, status);
      if (status != 5)
        fail($sformatf("word %h was not passed through", word));
    end

    // A second WRITE during the crossing of the first is refused; one after it is taken
    for (int p = 0; p < partitions; p++) begin
      descriptor_words_t words;
      logic [47:0]       first;
      words = words_of(shadow[p][3]);
      first = request(p, OP_WRITE, 8'h18, words[0]);
      fork
        begin
          ring_raw(first, response, status);
          if (status != 0)
            fail($sformatf("WRITE to tp%0d got status %0d", p, status));
        end
        begin
          wait_ring(1);
          ring_raw(first, response, status);
          if (status != 1)
            fail($sformatf("second WRITE to tp%0d one ring cycle later got status %0d, expected REFUSED",
                           p, status));
        end
      join
      wait_ring(2);
      ring_raw(first, response, status);
      if (status != 0)
        fail($sformatf("WRITE to tp%0d after the crossing ended got status %0d", p, status));
    end

    // Requests during a core reset are refused. The ring side sees the reset within
    // 5 core and 3 ring cycles, and the reads reach their nodes well before it ends.
    fork
      core_reset(200);
      begin
        wait_ring(6);
        for (int index = 0; index < count_of(16); index++)
          u_ring.post(request(index % 4, OP_READ, REG_STATUS, 32'd0), 1'b0, ids[index]);
        for (int index = 0; index < count_of(16); index++) begin
          u_ring.wait_done(ids[index], response, status);
          if (status != 1)
            fail($sformatf("READ of tp%0d during a core reset got status %0d, expected REFUSED",
                           index % 4, status));
        end
      end
    join
    wait_quiet();
    reload_surfaces(1'b1);
    for (int p = 0; p < partitions; p++)
      for (int s = 0; s < surface_count; s++)
        for (int index = 0; index < count_of(8); index++)
          push(p, random_below(4), s == 1 ? lookup_for_line(p, plain_base + 35'(random_below(64)))
                                          : random_lookup(s));
    wait_quiet();
    check_link_idle();
    check_counters();
  endtask

  task automatic run_resets();
    logic [34:0] pool [$];
    logic [47:0] response;
    int          status;
    logic [31:0] value;
    for (int index = 0; index < count_of(60); index++)
      pool.push_back(fresh_line());
    set_ready(85);

    // Core reset alone in mid-traffic, lookups waiting at its end
    for (int p = 0; p < partitions; p++)
      push_mixed(p, 300, pool);
    wait_core(200);
    core_reset(random_range(32, 48));
    wait_quiet();
    reload_surfaces(1'b1);
    for (int p = 0; p < partitions; p++)
      push_mixed(p, 150, pool);
    wait_quiet();
    check_counters();

    // Ring reset alone in mid-traffic; the core side keeps its state
    for (int p = 0; p < partitions; p++)
      push_mixed(p, 400, pool);
    fork
      begin
        for (int index = 0; index < count_of(24); index++) begin
          int id;
          u_ring.post(request(index % 4, OP_READ, REG_STATUS, 32'd0), 1'b0, id);
        end
      end
      begin
        wait_ring(3);
        ring_reset(random_range(8, 12));
      end
    join
    ring_raw(request(random_below(4), OP_READ, REG_STATUS, 32'd0), response, status);
    if (status != 0)
      fail($sformatf("READ after the ring reset got status %0d", status));
    wait_quiet();
    check_counters();

    // Each reset at its shortest, alone and together, with an access waiting at its end
    for (int kind = 0; kind < count_of(3); kind++) begin
      int id;
      for (int p = 0; p < partitions; p++)
        push_mixed(p, 200, pool);
      wait_core(random_range(50, 150));
      fork
        case (kind)
          0:       core_reset(32);
          1:       ring_reset(8);
          default: both_resets(32, 8);
        endcase
        begin
          wait_core(10);
          for (int p = 0; p < partitions; p++)
            for (int lane = 0; lane < lanes; lane++)
              push(p, lane, random_lookup(random_range(2, 7)));
          if (kind != 0)
            u_ring.post(request(random_below(4), OP_READ, REG_STATUS, 32'd0), 1'b0, id);
        end
      join
      // With the core reset as well, the node may still refuse, but it must answer.
      if (kind != 0) begin
        u_ring.wait_done(id, response, status);
        if (status != 0 && !(kind == 2 && status == 1))
          fail($sformatf("READ waiting at the end of the ring reset got status %0d", status));
      end
      wait_quiet();
      if (kind != 1)
        reload_surfaces(1'b1);
    end
    check_counters();

    // Ring reset in each cycle of a descriptor write's crossing
    for (int offset = 0; offset < count_of(7); offset++)
      crossing_ring_reset(offset);

    // Core reset in each cycle of a descriptor write's crossing
    for (int offset = 0; offset < count_of(26); offset += 2)
      crossing_core_reset(offset);

    set_ready(100);
    check_link_idle();
    check_counters();
  endtask

  // Three partitions miss on new lines of one bank in every lane and cycle. The fourth
  // misses on four more lines of the bank in one cycle, four times, with fills 8 cycles
  // after their requests.
  task automatic starved_miss();
    int     starved;
    int     bank;
    int     bound;
    longint start;
    longint worst;
    bit     late;
    starved = 1;
    bank    = random_below(8);
    u_fabric.delay_min  = 7;
    u_fabric.delay_max  = 7;
    u_fabric.return_min = 0;
    u_fabric.return_max = 3;
    `ON_TP(starved, clear_worst())

    // Four refused requests take 16 claims. The last entry then lives at most as long as
    // the bank's live entries take to run out, and the L0-miss path adds its own stages.
    bound = 4 * 4 * claim_cycles(8) + 21 * REPEAT_CYCLES + 8 + 42 + 15;

    // A streaming partition may have all 16 of its miss entries refused at the bank
    set_progress(4 * 16 * claim_cycles(8) + 21 * REPEAT_CYCLES + 8 + 42 + 15);

    start_streams(4'b1111 & ~(4'b1 << starved), bank, 100);
    wait_core(300);
    worst = 0;
    late  = 1'b0;
    for (int round = 0; round < count_of(4) && !late; round++) begin
      for (int lane = 0; lane < lanes; lane++)
        push_line(starved, lane, fresh_line_in_bank(bank));
      start = cycle;
      while (pending_count[starved] > 0 && cycle - start <= bound)
        @(posedge core_clk);
      if (pending_count[starved] > 0) begin
        late = 1'b1;
        fail($sformatf("tp%0d: %0d misses on bank %0d presented in cycle %0d have no fetch after %0d cycles, while three partitions stream misses into the bank",
                       starved, pending_count[starved], bank, start, bound));
      end
      if (cycle - start > worst)
        worst = cycle - start;
      wait_core(random_range(1, 40));
    end
    stop_streams();
    wait_quiet();
    $display("INFO tp%0d four misses on streamed bank %0d: all fetched within %0d cycles, longest lookup %0d cycles, bound %0d",
             starved, bank, worst, worst_latency[starved], bound);
    u_fabric.return_min = 1;
    set_progress(6000);
    check_link_idle();
    check_counters();
  endtask

  // Three partitions miss on new lines of one bank, each lane valid in half the cycles,
  // while the fourth partition is flushed, ten times, with fills one cycle after their
  // requests.
  task automatic starved_flush();
    int          flushed;
    int          bank;
    int          bound;
    logic [47:0] response;
    int          status;
    logic [31:0] value;
    longint      start;
    longint      took;
    longint      worst;
    bit          late;
    flushed = 1;
    bank    = random_below(8);
    u_fabric.delay_min = 0;
    u_fabric.delay_max = 0;

    // One refused flush request takes 4 claims, counted from its first RETRY to its DONE,
    // so one request's trip is added at each end.
    bound = 4 * claim_cycles(1) + 2 * 6;
    set_progress(4 * 16 * claim_cycles(1) + 21 * REPEAT_CYCLES + 1 + 42 + 15);

    start_streams(4'b1111 & ~(4'b1 << flushed), bank, 50);
    wait_core(380);
    worst = 0;
    late  = 1'b0;
    for (int round = 0; round < count_of(10) && !late; round++) begin
      u_ring.transact(request(flushed, OP_FLUSH, 8'h00, random_word()), 1'b1, response, status);
      start = cycle;
      if (status != 0)
        fail($sformatf("FLUSH of tp%0d ended with status %0d", flushed, status));
      if (lkp_ready[flushed] !== 1'b0)
        fail($sformatf("tp%0d lkp_ready is high when its FLUSH is answered", flushed));

      // The flush ends with lkp_ready high again
      while (lkp_ready[flushed] !== 1'b1 && cycle - start <= bound)
        @(posedge core_clk);
      if (lkp_ready[flushed] !== 1'b1) begin
        late = 1'b1;
        fail($sformatf("tp%0d flush answered OK in cycle %0d has not ended after %0d cycles, while three partitions stream misses into bank %0d",
                       flushed, start, bound, bank));
        stop_streams();
        while (lkp_ready[flushed] !== 1'b1 && cycle - start <= 20000)
          @(posedge core_clk);
      end
      took = cycle - start;
      if (took > worst)
        worst = took;

      // STATUS shows done once the ring-side copy has caught up
      wait_ring(12);
      ring_read(flushed, REG_STATUS, value);
      if (value != 32'd2)
        fail($sformatf("tp%0d STATUS %0d after its flush ended, expected done", flushed, value));
      status_expect[flushed] = 2;
      `ON_TP(flushed, clear_lines())
      wait_core(random_range(1, 60));
    end
    $display("INFO tp%0d flush under the streams into bank %0d: ended within %0d cycles of its OK, bound %0d",
             flushed, bank, worst, bound);
    if (stream_on)
      stop_streams();
    wait_quiet();
    set_progress(6000);
    check_link_idle();
    check_counters();
  endtask

  task automatic flush_restart();
    int reached;
    reached = 0;
    u_fabric.delay_min = 0;
    u_fabric.delay_max = 0;
    for (int round = 0; round < count_of(16); round++)
      restart_round(round, reached);
    $display("INFO tp1 second FLUSH after the bank's clear and before its DONE in %0d of 16 rounds",
             reached);
    if (reached == 0)
      fail("no round repeated the FLUSH after the bank's clear and before its DONE");
    check_link_idle();
    check_counters();
  endtask

  // Bank requests of one partition refused while other partitions keep the bank busy
  task automatic run_refused();
    starved_miss();
    starved_flush();
    flush_restart();
  endtask

  // ==========================================================================
  // Resets during a descriptor write
  // ==========================================================================

  // The node of partition p takes a word sent in ring cycle t in cycle t + position.
  function automatic int position_of(input int p);
    return int'(hop_of(p));
  endfunction

  task automatic crossing_ring_reset(input int offset);
    int                p;
    int                id;
    descriptor_t       old_value;
    descriptor_t       new_value;
    logic [47:0]       response;
    int                status;
    p         = random_below(4);
    old_value = shadow[p][2];
    new_value = old_value;
    new_value.data_base[31:0] = random_word();

    u_ring.post(request(p, OP_WRITE, 8'h10, new_value.data_base[31:0]), 1'b0, id);
    wait_sent();
    wait_ring(position_of(p) + offset);
    ring_reset(8);
    u_ring.wait_done(id, response, status);

    // Either value may be in force now, never a third
    shadow[p][2]       = new_value;
    alternate[p][2]    = old_value;
    alternate_on[p][2] = 1'b1;
    for (int index = 0; index < count_of(16); index++)
      push(p, index % 4, random_lookup(2));
    wait_quiet();
    alternate_on[p][2] = 1'b0;
    surfaces[p][2]     = new_value;
    write_descriptor(p, 2, new_value);
  endtask

  task automatic crossing_core_reset(input int offset);
    int          p;
    int          id;
    descriptor_t new_value;
    logic [47:0] response;
    int          status;
    p         = random_below(4);
    new_value = shadow[p][2];
    new_value.data_base[31:0] = random_word() | 32'h1;

    u_ring.post(request(p, OP_WRITE, 8'h10, new_value.data_base[31:0]), 1'b0, id);
    wait_sent();
    wait_ring(position_of(p));
    wait_core(offset);
    core_reset(32);
    u_ring.wait_done(id, response, status);

    // The reset clears the descriptor, and the write is never performed after it
    wait_core(40);
    for (int index = 0; index < count_of(16); index++)
      push(p, index % 4, random_lookup(2));
    wait_quiet();
    reload_surfaces(1'b1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int credits;
    int delay_min;
    int delay_max;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    random_state = random_state ^ {seed_value, ~seed_value};
    repeat (4) void'(random_word());
    $display("INFO run %s, seed %0d", test_name, seed_value);

    // Fabric credits and fill delay of each run. A fill comes one cycle after its delay.
    case (test_name)
      "workload":           begin credits = 15; delay_min = 4; delay_max = 24; end
      "latency":            begin credits = 15; delay_min = 2; delay_max = 30; end
      "bank_conflict":      begin credits = 15; delay_min = 2; delay_max = 12; end
      "wait_notify":        begin credits = 15; delay_min = 10; delay_max = 40; end
      "flood":              begin credits = 15; delay_min = 20; delay_max = 40; end
      "fill_race":          begin credits = 15; delay_min = 2; delay_max = 6; end
      "reset_first_access": begin credits = 15; delay_min = 4; delay_max = 30; end
      "core_reset_l2":      begin credits = 3; delay_min = 10; delay_max = 60; end
      "flush":              begin credits = 15; delay_min = 4; delay_max = 30; end
      "ring":               begin credits = 15; delay_min = 2; delay_max = 10; end
      "resets":             begin credits = 15; delay_min = 4; delay_max = 30; end
      "refused":            begin credits = 15; delay_min = 0; delay_max = 0; end
      default:              begin credits = 15; delay_min = 4; delay_max = 24; end
    endcase
    start_run(credits, delay_min, delay_max);

    case (test_name)
      "workload":           run_workload();
      "latency":            run_latency();
      "bank_conflict":      run_bank_conflict();
      "wait_notify":        run_wait_notify();
      "flood":              run_flood();
      "fill_race":          run_fill_race();
      "reset_first_access": run_reset_first_access();
      "core_reset_l2":      run_core_reset_l2();
      "flush":              run_flush();
      "ring":               run_ring();
      "resets":             run_resets();
      "refused":            run_refused();
      default:              fail($sformatf("no run named %s", test_name));
    endcase
    end_run();
  end

endmodule
