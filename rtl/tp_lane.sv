// ============================================================================
// tp_lane.sv : one lookup lane, input to fetch
// ============================================================================

module tp_lane
  import mau_pkg::*;
#(
  parameter int TAG_W = LINE_W - 4
) (
  input  logic                                       core_clk,
  input  logic                                       rst_n,
  input  logic                                       test_mode,

  // Lookup port
  input  logic                                       lkp_valid,
  input  logic                                       lkp_ready,
  input  logic [LKP_W-1:0]                           lkp_data,
  output logic                                       input_room,

  input  desc_t [SURFACES-1:0]                       desc,

  // Tags and the victim taken at the last edge
  input  logic [L0_SETS-1:0][L0_WAYS-1:0]            tag_valid,
  input  logic [L0_SETS-1:0][L0_WAYS-1:0][TAG_W-1:0] tag_value,
  input  logic                                       victim_take_q,
  input  logic [3:0]                                 victim_set_q,
  input  logic [1:0]                                 victim_way_q,

  // Miss check
  output logic                                       t_hit_held,
  output logic [5:0]                                 t_address,
  output logic                                       t_miss,
  output logic [LINE_W-1:0]                          t_line,
  output logic [63:0]                                t_park_word,
  input  logic                                       park_go,

  // Park buffer read
  input  logic [63:0]                                park_rdata,
  input  logic [56:0]                                bypass_word,
  input  logic                                       bypass_ready,
  input  logic                                       bypass_line,
  input  logic                                       reissue_ready,
  input  logic [5:0]                                 reissue_address,
  output logic                                       bypass_go,
  output logic                                       reissue_go,

  // Fill
  input  logic                                       fill_write,
  input  logic [5:0]                                 fill_address,
  input  logic [LINE_BITS-1:0]                       fill_data,

  output logic                                       count_hit,
  output logic                                       lane_idle,

  // Fetch port
  output logic                                       fch_valid,
  input  logic                                       fch_ready,
  output logic [FCH_W-1:0]                           fch_data
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic                     lane_clk;
  logic                     lane_active;
  logic                     reset_seen;

  logic                     push;
  logic                     pop;
  logic                     head_valid;
  logic                     skid_valid;
  logic [LKP_W-1:0]         head;
  logic [LKP_W-1:0]         skid;
  logic                     skid_valid_next;

  logic                     advance;
  logic [3:0]               pipe_valid;
  logic                     addr_valid;
  logic [7:0]               addr_ticket;
  logic [2:0]               addr_surface;
  logic [LINE_W-1:0]        addr_line;
  logic [SECTOR_W-1:0]      addr_sector;
  logic [5:0]               addr_key_index;

  logic [7:0]               source_ticket;
  logic [2:0]               source_surface;
  logic [LINE_W-1:0]        source_line;
  logic [SECTOR_W-1:0]      source_sector;
  logic [5:0]               source_key_index;
  logic                     source_hit;
  logic [1:0]               source_way;

  logic                     t_valid;
  logic                     t_hit;
  logic [1:0]               t_way;
  logic [7:0]               t_ticket;
  logic [2:0]               t_surface;
  logic [SECTOR_W-1:0]      t_sector;
  logic [5:0]               t_key_index;

  logic                     r_valid;
  logic                     r_set_select;
  logic [7:0]               r_ticket;
  logic [2:0]               r_surface;
  logic [LINE_W-1:0]        r_line;
  logic [SECTOR_W-1:0]      r_sector;
  logic [5:0]               r_key_index;

  logic                     victimized;
  logic                     hit_effective;
  logic                     hit_hold;
  logic                     miss_fail;
  logic                     t_read;

  logic                     d_valid;
  logic [7:0]               d_ticket;
  logic [2:0]               d_surface;
  logic [SECTOR_W-1:0]      d_sector;
  logic [5:0]               d_key_index;
  logic                     d_go;
  logic                     d_free;

  logic                     ram_enable;
  logic [5:0]               ram_address;
  logic [LINE_BITS-1:0]     ram_rdata;

  logic [7:0]               park_ticket;
  logic [2:0]               park_surface;
  logic [SECTOR_W-1:0]      park_sector;
  logic [5:0]               park_key_index;
  logic [7:0]               bypass_ticket;
  logic [2:0]               bypass_surface;
  logic [SECTOR_W-1:0]      bypass_sector;
  logic [5:0]               bypass_key_index;
  logic [6:0]               spare_unused;

  logic                     issue_valid;
  logic                     issue_ready;
  logic [7:0]               issue_ticket;
  logic [2:0]               issue_surface;
  logic [SECTOR_W-1:0]      issue_sector;
  logic [5:0]               issue_key_index;
  logic [LINE_BITS-1:0]     issue_line;

  // --------------------------------------------------------------------------
  // Lane clock gate
  // --------------------------------------------------------------------------

  // Reset opens the gate from a registered copy, one cycle after it starts,
  // which keeps the reset port off the enable path. Every reset lasts far
  // longer than that cycle, so each gated flop still sees it. The input
  // register runs on the free clock and opens the gate a cycle after a push,
  // which keeps the lookup port off the enable path too.
  always_ff @(posedge core_clk) begin
    reset_seen <= !rst_n;
  end

  assign lane_active = reset_seen
                     || head_valid
                     || skid_valid
                     || (|pipe_valid)
                     || t_valid
                     || r_valid
                     || d_valid
                     || reissue_ready;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (lane_active),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Input register and skid
  // --------------------------------------------------------------------------

  assign push = lkp_valid && lkp_ready;
  assign pop  = head_valid && advance;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= skid_valid || push;
      skid_valid <= skid_valid && push;
    end else if (!head_valid) begin
      head_valid <= push;
    end else if (!skid_valid) begin
      skid_valid <= push;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      if (skid_valid) begin
        head <= skid;
        skid <= lkp_data;
      end else begin
        head <= lkp_data;
      end
    end else if (push && !head_valid) begin
      head <= lkp_data;
    end else if (push && !skid_valid) begin
      skid <= lkp_data;
    end
  end

  // The registered ready must leave room for one more lookup.
  assign skid_valid_next = pop ? (skid_valid && push) : (head_valid && (skid_valid || push));
  assign input_room      = !skid_valid_next;

  // --------------------------------------------------------------------------
  // Address pipe
  // --------------------------------------------------------------------------

  tp_addr_pipe u_addr_pipe (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .in_valid      (head_valid),
    .in_lookup     (head),
    .desc          (desc),
    .out_valid     (addr_valid),
    .out_ticket    (addr_ticket),
    .out_surface   (addr_surface),
    .out_line      (addr_line),
    .out_sector    (addr_sector),
    .out_key_index (addr_key_index)
  );

  // Occupancy of the four address stages, for the clock gate and the flush
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else if (advance) begin
      pipe_valid <= {pipe_valid[2:0], head_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Tag lookup
  // --------------------------------------------------------------------------

  // A lookup in the retry register takes the compare ahead of the address pipe.
  // The set index has a select of its own, a copy of r_valid, because it heads
  // the tag lookup path.
  assign source_ticket    = r_valid ? r_ticket    : addr_ticket;
  assign source_surface   = r_valid ? r_surface   : addr_surface;
  assign source_line      = {r_valid ? r_line[LINE_W-1:4] : addr_line[LINE_W-1:4],
                             r_set_select ? r_line[3:0] : addr_line[3:0]};
  assign source_sector    = r_valid ? r_sector    : addr_sector;
  assign source_key_index = r_valid ? r_key_index : addr_key_index;

  tp_tag_lookup u_tag_lookup (
    .line      (source_line),
    .tag_valid (tag_valid),
    .tag_value (tag_value),
    .hit       (source_hit),
    .hit_way   (source_way)
  );

  // --------------------------------------------------------------------------
  // Tag register and miss check
  // --------------------------------------------------------------------------

  // A hit on the way invalidated at the same edge is a miss.
  assign victimized    = victim_take_q && victim_set_q == t_line[3:0] && victim_way_q == t_way;
  assign hit_effective = t_valid && t_hit && !victimized;
  assign t_miss        = t_valid && !hit_effective;
  assign miss_fail     = t_miss && !park_go;

  assign d_go   = d_valid && issue_ready && !bypass_ready;
  assign d_free = !d_valid || d_go;

  assign reissue_go = reissue_ready && !fill_write && d_free;
  assign t_read     = hit_effective && !reissue_ready && !fill_write && d_free;
  assign hit_hold   = hit_effective && !t_read;
  assign count_hit  = t_read;

  assign advance = !r_valid && !hit_hold;

  // A held hit keeps its way, which no victim choice takes.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else if (!hit_hold) begin
      t_valid <= r_valid || (addr_valid && advance);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!hit_hold) begin
      t_hit       <= source_hit;
      t_way       <= source_way;
      t_ticket    <= source_ticket;
      t_surface   <= source_surface;
      t_line      <= source_line;
      t_sector    <= source_sector;
      t_key_index <= source_key_index;
    end
  end

  // A miss that can not park comes back through the compare.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      r_valid      <= 1'b0;
      r_set_select <= 1'b0;
    end else begin
      r_valid      <= miss_fail || (r_valid && hit_hold);
      r_set_select <= miss_fail || (r_valid && hit_hold);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!(r_valid && hit_hold)) begin
      r_ticket    <= t_ticket;
      r_surface   <= t_surface;
      r_line      <= t_line;
      r_sector    <= t_sector;
      r_key_index <= t_key_index;
    end
  end

  assign t_hit_held  = t_valid && t_hit;
  assign t_address   = {t_line[3:0], t_way};
  assign t_park_word = {7'd0, t_surface, t_key_index, t_sector, t_ticket};

  // --------------------------------------------------------------------------
  // L0 data read
  // --------------------------------------------------------------------------

  assign ram_enable  = fill_write || reissue_go || t_read;
  assign ram_address = fill_write ? fill_address
                     : reissue_go ? reissue_address
                     : t_address;

  mem_l0_line u_line (
    .clk   (core_clk),
    .enable (ram_enable),
    .write (fill_write),
    .addr  (ram_address),
    .wdata (fill_data),
    .rdata (ram_rdata)
  );

  assign park_ticket    = park_rdata[7:0];
  assign park_sector    = park_rdata[47:8];
  assign park_key_index = park_rdata[53:48];
  assign park_surface   = park_rdata[56:54];

  assign bypass_ticket    = bypass_word[7:0];
  assign bypass_sector    = bypass_word[47:8];
  assign bypass_key_index = bypass_word[53:48];
  assign bypass_surface   = bypass_word[56:54];

  assign spare_unused = park_rdata[63:57];

  // The line copy holds its output while a fill writes it, so a read can wait here.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (reissue_go || t_read) begin
      d_valid <= 1'b1;
    end else if (d_go) begin
      d_valid <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (reissue_go) begin
      d_ticket    <= park_ticket;
      d_surface   <= park_surface;
      d_sector    <= park_sector;
      d_key_index <= park_key_index;
    end else if (t_read) begin
      d_ticket    <= t_ticket;
      d_surface   <= t_surface;
      d_sector    <= t_sector;
      d_key_index <= t_key_index;
    end
  end

  // --------------------------------------------------------------------------
  // Fetch issue
  // --------------------------------------------------------------------------

  // A parked lookup served from the fill goes ahead of the data read.
  assign issue_valid     = bypass_ready || d_valid;
  assign issue_ticket    = bypass_ready ? bypass_ticket    : d_ticket;
  assign issue_surface   = bypass_ready ? bypass_surface   : d_surface;
  assign issue_sector    = bypass_ready ? bypass_sector    : d_sector;
  assign issue_key_index = bypass_ready ? bypass_key_index : d_key_index;
  assign issue_line      = bypass_line  ? fill_data        : ram_rdata;

  assign bypass_go = bypass_ready && issue_ready;

  tp_fetch_issuer u_fetch_issuer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .in_valid         (issue_valid),
    .in_ticket        (issue_ticket),
    .in_sector        (issue_sector),
    .in_line          (issue_line),
    .in_key_index     (issue_key_index),
    .in_key_to_sector (desc[issue_surface].key_to_sector),
    .in_ready         (issue_ready),
    .fch_valid        (fch_valid),
    .fch_ready        (fch_ready),
    .fch_data         (fch_data)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign lane_idle = !head_valid
                  && !skid_valid
                  && !(|pipe_valid)
                  && !t_valid
                  && !r_valid
                  && !d_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    push |-> !skid_valid)
    else $error("lookup taken with the skid register full");

  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    pipe_valid[3] == addr_valid)
    else $error("address pipe occupancy lost");

  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    hit_effective |-> tag_valid[t_line[3:0]][t_way] && tag_value[t_line[3:0]][t_way] == t_line[LINE_W-1:4])
    else $error("registered hit on a way that lost its line");

endmodule
