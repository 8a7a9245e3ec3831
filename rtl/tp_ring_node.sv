// ============================================================================
// tp_ring_node.sv : register ring node, descriptors and counters
// ============================================================================

module tp_ring_node
  import mau_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,

  // Core side
  output desc_t [SURFACES-1:0]   desc,
  output logic                   flush_start,
  input  logic [LANES-1:0]       count_hit,
  input  logic [LANES-1:0]       count_miss,
  input  logic                   flush_busy,
  input  logic                   flush_done
);

  // At most four lanes count in a cycle, so an increment fits in 3 bits.
  localparam int COUNT_W     = 32;
  localparam int INCREMENT_W = 3;

  // ==========================================================================
  // Crossing synchronizers
  // ==========================================================================

  // None of these has a reset. Each follows its input through a reset of its
  // own domain, so that both sides restart from the true line levels.

  logic                  core_up;
  logic [1:0]            request_line;
  logic [1:0]            request_seen;
  logic [1:0]            acknowledge;
  logic [1:0]            acknowledge_seen;
  logic                  snapshot_toggle;
  logic                  snapshot_seen;
  logic                  snapshot_taken;
  logic                  snapshot_taken_seen;

  sync_bit u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_up)
  );

  sync_bit u_snapshot_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (snapshot_toggle),
    .q     (snapshot_seen)
  );

  sync_bit u_snapshot_taken_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (snapshot_taken),
    .q     (snapshot_taken_seen)
  );

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_sync
    sync_bit u_request_sync (
      .clk   (core_clk),
      .rst_n (1'b1),
      .d     (request_line[slot]),
      .q     (request_seen[slot])
    );

    sync_bit u_acknowledge_sync (
      .clk   (ring_clk),
      .rst_n (1'b1),
      .d     (acknowledge[slot]),
      .q     (acknowledge_seen[slot])
    );
  end

  // ==========================================================================
  // Ring side: word decode and status
  // ==========================================================================

  logic [2:0]            word_hop;
  logic                  word_response;
  logic [1:0]            word_op;
  logic [7:0]            word_address;
  logic [31:0]           word_data;

  assign word_hop      = ring_in_data[47:45];
  assign word_response = ring_in_data[44];
  assign word_op       = ring_in_data[43:42];
  assign word_address  = ring_in_data[39:32];
  assign word_data     = ring_in_data[31:0];

  logic                  take;
  logic                  crossing_op;
  logic                  undefined;
  logic [1:0]            handshake_done;
  logic [1:0]            busy;
  logic [1:0]            busy_now;
  logic [1:0]            status;
  logic                  accept;
  logic [1:0]            accept_slot;

  assign take        = ring_in_valid && !word_response && (word_hop == 3'd0);
  assign crossing_op = (word_op == RING_WRITE) || (word_op == RING_FLUSH);

  always_comb begin
    case (word_op)
      RING_READ:  undefined = (word_address != REG_HIT_COUNT)
                           && (word_address != REG_MISS_COUNT)
                           && (word_address != REG_STATUS);
      RING_WRITE: undefined = word_address[7:6] != 2'b00;
      RING_FLUSH: undefined = word_address != 8'h00;
      default:    undefined = 1'b1;
    endcase
  end

  // A handshake that completes in this cycle no longer counts as busy.
  assign handshake_done = request_line & acknowledge_seen;
  assign busy_now       = busy & ~handshake_done;

  always_comb begin
    if (undefined) begin
      status = RING_ERROR;
    end else if (!core_up || (crossing_op && (busy_now != 2'b00))) begin
      status = RING_REFUSED;
    end else begin
      status = RING_OK;
    end
  end

  assign accept = ring_rst_n && take && crossing_op && (status == RING_OK);

  // ==========================================================================
  // Ring side: read copy and ring register
  // ==========================================================================

  logic [COUNT_W-1:0]    snapshot_hit;
  logic [COUNT_W-1:0]    snapshot_miss;
  logic [1:0]            snapshot_status;
  logic [COUNT_W-1:0]    copy_hit;
  logic [COUNT_W-1:0]    copy_miss;
  logic [1:0]            copy_status;
  logic                  capture;

  assign capture = snapshot_seen != snapshot_taken;

  always_ff @(posedge ring_clk) begin
    snapshot_taken <= snapshot_seen;
  end

  // The copy is cleared while the core is seen in reset, so that a read just
  // after the reset never returns counts from before it.
  always_ff @(posedge ring_clk) begin
    if (!core_up) begin
      copy_hit    <= '0;
      copy_miss   <= '0;
      copy_status <= '0;
    end else if (capture) begin
      copy_hit    <= snapshot_hit;
      copy_miss   <= snapshot_miss;
      copy_status <= snapshot_status;
    end
  end

  // A FLUSH shows in the copy only with the second snapshot taken after its
  // acknowledge, so STATUS reads busy until then. Without the hold, a read
  // just after the FLUSH could return the done flag of the flush before it.
  logic [1:0]            flush_waiting;
  logic [1:0]            status_hold;
  logic                  flush_accept;
  logic [1:0]            read_status;

  assign flush_accept = accept && (word_op == RING_FLUSH);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_up) begin
      flush_waiting <= 2'b00;
      status_hold   <= 2'd0;
    end else begin
      flush_waiting <= (flush_waiting & ~handshake_done) | (accept_slot & {2{flush_accept}});
      if (flush_accept) begin
        status_hold <= 2'd2;
      end else if (capture && (flush_waiting == 2'b00) && (status_hold != 2'd0)) begin
        status_hold <= status_hold - 2'd1;
      end
    end
  end

  assign read_status = (status_hold != 2'd0) ? 2'b01 : copy_status;

  logic [31:0]           read_value;
  logic [31:0]           response_data;
  logic [RING_W-1:0]     next_word;

  always_comb begin
    case (word_address)
      REG_HIT_COUNT:  read_value = copy_hit;
      REG_MISS_COUNT: read_value = copy_miss;
      default:        read_value = {30'd0, read_status};
    endcase
  end

  assign response_data = (word_op == RING_READ && status == RING_OK) ? read_value : word_data;

  always_comb begin
    if (take) begin
      next_word = {3'd0, 1'b1, word_op, status, word_address, response_data};
    end else if (!word_response && (word_hop != 3'd0)) begin
      next_word = {word_hop - 3'd1, ring_in_data[44:0]};
    end else begin
      next_word = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      ring_out_data <= next_word;
    end
  end

  // ==========================================================================
  // Ring side: write and flush request
  // ==========================================================================

  // Requests alternate between two slots, each with its own four-phase
  // handshake. One slot returns to zero while the other carries the next
  // request, so that back-to-back requests are each busy only until their
  // acknowledge is seen. A request whose slot still sees the previous
  // acknowledge high waits with its data held and raises its line later.
  logic                  next_slot;
  logic [1:0]            pending;
  logic [1:0]            hold_flush;
  logic [5:0]            hold_address [2];
  logic [31:0]           hold_data [2];

  assign accept_slot = {accept && next_slot, accept && !next_slot};
  assign pending     = accept_slot | busy_now;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_up) begin
      next_slot    <= 1'b0;
      busy         <= 2'b00;
      request_line <= 2'b00;
    end else begin
      if (accept) begin
        next_slot <= !next_slot;
      end
      busy         <= pending;
      request_line <= pending & ~acknowledge_seen;
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (accept_slot[slot]) begin
        hold_flush[slot]   <= word_op == RING_FLUSH;
        hold_address[slot] <= word_address[5:0];
        hold_data[slot]    <= word_data;
      end
    end
  end

  // ==========================================================================
  // Core side: request handling
  // ==========================================================================

  // After a core reset, a request line that is already high belongs to a
  // request from before the reset. Arm a slot only once its line has been
  // seen low, and acknowledge such a request without performing it, so that
  // a reset too short for the ring side to see cannot leave the slot busy.
  logic [1:0]            armed;
  logic [1:0]            perform;
  logic                  perform_any;
  logic                  perform_flush;
  logic [5:0]            perform_address;
  logic [31:0]           perform_data;

  assign perform     = request_seen & armed & ~acknowledge;
  assign perform_any = perform != 2'b00;

  always_comb begin
    if (perform[1]) begin
      perform_flush   = hold_flush[1];
      perform_address = hold_address[1];
      perform_data    = hold_data[1];
    end else begin
      perform_flush   = hold_flush[0];
      perform_address = hold_address[0];
      perform_data    = hold_data[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed       <= 2'b00;
      acknowledge <= 2'b00;
      flush_start <= 1'b0;
    end else begin
      armed       <= armed | ~request_seen;
      acknowledge <= (acknowledge | perform | ~armed) & request_seen;
      flush_start <= perform_any && perform_flush;
    end
  end

  // Descriptor words
  logic                  write_word;
  logic [2:0]            write_surface;

  assign write_word    = perform_any && !perform_flush;
  assign write_surface = perform_address[5:3];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc <= '0;
    end else if (write_word) begin
      case (perform_address[2:0])
        3'd0: begin
          desc[write_surface].data_base[31:0]      <= perform_data;
        end
        3'd1: begin
          desc[write_surface].data_base[39:32]     <= perform_data[7:0];
          desc[write_surface].meta_base[34:32]     <= perform_data[10:8];
        end
        3'd2: begin
          desc[write_surface].meta_base[31:0]      <= perform_data;
        end
        3'd3: begin
          desc[write_surface].row_tiles            <= perform_data[10:0];
          desc[write_surface].tile_rows            <= perform_data[26:16];
        end
        3'd4: begin
          desc[write_surface].slice_tiles          <= perform_data[23:0];
          desc[write_surface].mip_count            <= perform_data[27:24];
          desc[write_surface].pipe_log2            <= perform_data[29:28];
        end
        3'd5: begin
          desc[write_surface].level0_tiles         <= perform_data[23:0];
          desc[write_surface].xor_seed             <= perform_data[31:24];
        end
        3'd6: begin
          desc[write_surface].key_to_sector[31:0]  <= perform_data;
        end
        default: begin
          desc[write_surface].key_to_sector[63:32] <= perform_data;
        end
      endcase
    end
  end

  // ==========================================================================
  // Core side: counters, status and snapshot
  // ==========================================================================

  logic [INCREMENT_W-1:0] hit_lanes;
  logic [INCREMENT_W-1:0] miss_lanes;
  logic [INCREMENT_W-1:0] hit_increment;
  logic [INCREMENT_W-1:0] miss_increment;
  logic [COUNT_W-1:0]     hit_count;
  logic [COUNT_W-1:0]     miss_count;
  logic [1:0]             status_flags;

  always_comb begin
    hit_lanes  = '0;
    miss_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      hit_lanes  = hit_lanes + INCREMENT_W'(count_hit[lane]);
      miss_lanes = miss_lanes + INCREMENT_W'(count_miss[lane]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hit_increment  <= '0;
      miss_increment <= '0;
      hit_count      <= '0;
      miss_count     <= '0;
      status_flags   <= '0;
    end else begin
      hit_increment  <= hit_lanes;
      miss_increment <= miss_lanes;
      hit_count      <= hit_count + COUNT_W'(hit_increment);
      miss_count     <= miss_count + COUNT_W'(miss_increment);
      status_flags   <= {flush_done, flush_busy};
    end
  end

  // The snapshot runs as a two-phase loop. A new one is taken as soon as the
  // ring side has sent the flag back, which keeps a read within 8 ring cycles
  // of the counters.
  logic                  refresh;

  assign refresh = snapshot_taken_seen == snapshot_toggle;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_toggle <= 1'b0;
      snapshot_hit    <= '0;
      snapshot_miss   <= '0;
      snapshot_status <= '0;
    end else if (refresh) begin
      snapshot_toggle <= !snapshot_toggle;
      snapshot_hit    <= hit_count;
      snapshot_miss   <= miss_count;
      snapshot_status <= status_flags;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  request_only_when_busy : assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1) (request_line & ~busy) == 2'b00);

  one_slot_busy : assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1) busy != 2'b11);

  one_slot_performed : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) perform != 2'b11);

endmodule
