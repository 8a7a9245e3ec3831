// ============================================================================
// mau_pkg.sv : shared widths, formats and the bank hash
// ============================================================================

package mau_pkg;

  // Lane bundles
  localparam int LKP_W = 54;
  localparam int FCH_W = 56;

  // Addresses
  localparam int LINE_W   = 35;
  localparam int SECTOR_W = 40;
  localparam int KEY_W    = 4;
  localparam int LINE_BITS = 256;

  // Partition
  localparam int L0_SETS     = 16;
  localparam int L0_WAYS     = 4;
  localparam int MISS_ENTRIES = 16;
  localparam int MISS_ID_W   = 4;
  localparam int PARK_DEPTH  = 64;
  localparam int SURFACES    = 8;

  // Top
  localparam int BANKS        = 8;
  localparam int BANK_W       = 3;
  localparam int BANK_SETS    = 64;
  localparam int BANK_WAYS    = 4;
  localparam int BANK_ENTRIES = 4;
  localparam int BANK_TAG_W   = 26;
  localparam int PARTITIONS   = 4;
  localparam int L2_TAG_W     = 5;
  localparam int L2_FILL_CREDITS = 4;
  localparam int L2_REQ_CREDIT_MAX = 15;

  // Ring
  localparam int RING_W = 48;

  // Scan
  localparam int TP_CHAINS  = 8;
  localparam int TOP_CHAINS = 40;

  // Response kinds
  localparam logic [1:0] RSP_DATA  = 2'd0;
  localparam logic [1:0] RSP_WAIT  = 2'd1;
  localparam logic [1:0] RSP_RETRY = 2'd2;
  localparam logic [1:0] RSP_DONE  = 2'd3;

  // Ring ops and status
  localparam logic [1:0] RING_READ  = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_FLUSH = 2'd2;

  localparam logic [1:0] RING_OK      = 2'd0;
  localparam logic [1:0] RING_REFUSED = 2'd1;
  localparam logic [1:0] RING_ERROR   = 2'd2;

  // Ring registers
  localparam logic [7:0] REG_HIT_COUNT  = 8'h40;
  localparam logic [7:0] REG_MISS_COUNT = 8'h41;
  localparam logic [7:0] REG_STATUS     = 8'h42;

  // Surface descriptor
  typedef struct packed {
    logic [39:0] data_base;
    logic [34:0] meta_base;
    logic [10:0] row_tiles;
    logic [10:0] tile_rows;
    logic [23:0] slice_tiles;
    logic [3:0]  mip_count;
    logic [1:0]  pipe_log2;
    logic [23:0] level0_tiles;
    logic [7:0]  xor_seed;
    logic [63:0] key_to_sector;
  } desc_t;

  // Bank of a metadata line
  function automatic logic [BANK_W-1:0] bank_of(input logic [LINE_W-1:0] line);
    logic [BANK_W-1:0] folded;
    folded = line[2:0];
    for (int group = 1; group <= 10; group++) begin
      folded = folded ^ line[3*group +: 3];
    end
    folded = folded ^ {1'b0, line[34:33]};
    return folded;
  endfunction

  function automatic logic [5:0] bank_set_of(input logic [LINE_W-1:0] line);
    return line[8:3];
  endfunction

  function automatic logic [BANK_TAG_W-1:0] bank_tag_of(input logic [LINE_W-1:0] line);
    return line[34:9];
  endfunction

  function automatic logic [3:0] l0_set_of(input logic [LINE_W-1:0] line);
    return line[3:0];
  endfunction

endpackage
