// ============================================================================
// mau_ref_pkg.sv : reference model of lookups, lines and ring words
// ============================================================================

package mau_ref_pkg;

  // ==========================================================================
  // Formats
  // ==========================================================================

  localparam int LOOKUP_WIDTH = 54;
  localparam int FETCH_WIDTH  = 56;
  localparam int LINE_WIDTH   = 35;
  localparam int SECTOR_WIDTH = 40;
  localparam int RING_WIDTH   = 48;

  // Response kinds
  localparam logic [1:0] RSP_DATA  = 2'd0;
  localparam logic [1:0] RSP_WAIT  = 2'd1;
  localparam logic [1:0] RSP_RETRY = 2'd2;
  localparam logic [1:0] RSP_DONE  = 2'd3;

  // Ring ops and status
  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;
  localparam logic [1:0] OP_UNDEF = 2'd3;

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_ERROR   = 2'd2;

  // Register addresses
  localparam logic [7:0] REG_HIT_COUNT  = 8'h40;
  localparam logic [7:0] REG_MISS_COUNT = 8'h41;
  localparam logic [7:0] REG_STATUS     = 8'h42;

  typedef struct packed {
    logic [7:0]  ticket;
    logic [2:0]  surface;
    logic [3:0]  mip;
    logic [10:0] slice;
    logic [13:0] block_y;
    logic [13:0] block_x;
  } lookup_t;

  typedef struct packed {
    logic [7:0]  ticket;
    logic [39:0] sector_addr;
    logic [3:0]  sector_count;
    logic [3:0]  key;
  } fetch_t;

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
  } descriptor_t;

  // Eight descriptor words, word 0 in bits [31:0]
  typedef logic [7:0][31:0] descriptor_words_t;

  // Address of a lookup before its line is read
  typedef struct packed {
    logic [34:0] line;
    logic [5:0]  key_index;
    logic [39:0] sector_addr;
  } address_t;

  // ==========================================================================
  // Descriptor words
  // ==========================================================================

  function automatic descriptor_t descriptor_from_words(input descriptor_words_t words);
    descriptor_t d;
    d.data_base     = {words[1][7:0], words[0]};
    d.meta_base     = {words[1][10:8], words[2]};
    d.row_tiles     = words[3][10:0];
    d.tile_rows     = words[3][26:16];
    d.slice_tiles   = words[4][23:0];
    d.mip_count     = words[4][27:24];
    d.pipe_log2     = words[4][29:28];
    d.level0_tiles  = words[5][23:0];
    d.xor_seed      = words[5][31:24];
    d.key_to_sector = {words[7], words[6]};
    return d;
  endfunction

  function automatic descriptor_words_t words_from_descriptor(input descriptor_t d);
    descriptor_words_t words;
    words    = '0;
    words[0] = d.data_base[31:0];
    words[1] = {21'd0, d.meta_base[34:32], d.data_base[39:32]};
    words[2] = d.meta_base[31:0];
    words[3] = {5'd0, d.tile_rows, 5'd0, d.row_tiles};
    words[4] = {2'd0, d.pipe_log2, d.mip_count, d.slice_tiles};
    words[5] = {d.xor_seed, d.level0_tiles};
    words[6] = d.key_to_sector[31:0];
    words[7] = d.key_to_sector[63:32];
    return words;
  endfunction

  // ==========================================================================
  // Address arithmetic
  // ==========================================================================

  function automatic address_t lookup_address(input descriptor_t d, input lookup_t lookup);
    address_t    result;
    logic [3:0]  m;
    logic [10:0] row_tiles_m;
    logic [10:0] tile_rows_m;
    logic [13:0] x;
    logic [13:0] y;
    logic [13:0] x_limit;
    logic [13:0] y_limit;
    logic [10:0] tile_x;
    logic [10:0] tile_y;
    logic [2:0]  bx;
    logic [2:0]  by;
    logic [34:0] mip_offset;
    logic [23:0] level_tiles;
    logic [34:0] tile_addr;
    logic [2:0]  pipe_mask;
    logic [2:0]  data_pipe;
    logic [34:0] data_tile;
    logic [2:0]  meta_pipe;
    logic [34:0] meta_tile;
    logic [43:0] data_offset;

    // Mip level
    if (d.mip_count == 0)
      m = 0;
    else if (lookup.mip < d.mip_count)
      m = lookup.mip;
    else
      m = d.mip_count - 1;

    // Level size in tiles
    row_tiles_m = d.row_tiles >> m;
    if (row_tiles_m == 0)
      row_tiles_m = 1;
    tile_rows_m = d.tile_rows >> m;
    if (tile_rows_m == 0)
      tile_rows_m = 1;

    // Clamp
    x_limit = 14'(8 * row_tiles_m - 1);
    y_limit = 14'(8 * tile_rows_m - 1);
    x = (lookup.block_x < x_limit) ? lookup.block_x : x_limit;
    y = (lookup.block_y < y_limit) ? lookup.block_y : y_limit;
    tile_x = x[13:3];
    tile_y = y[13:3];
    bx = x[2:0];
    by = y[2:0];

    // Mip offset
    mip_offset = 0;
    for (int level = 0; level < 15; level++) begin
      if (level < m) begin
        level_tiles = d.level0_tiles >> (2 * level);
        if (level_tiles == 0)
          level_tiles = 1;
        mip_offset = mip_offset + 35'(level_tiles);
      end
    end

    // Tile address
    tile_addr = 35'(lookup.slice) * 35'(d.slice_tiles) + mip_offset
              + 35'(tile_y) * 35'(row_tiles_m) + 35'(tile_x);

    // Data sector address
    pipe_mask = 3'((4'd1 << d.pipe_log2) - 4'd1);
    data_pipe = (tile_x[2:0] ^ tile_y[2:0] ^ d.xor_seed[2:0]) & pipe_mask;
    data_tile = tile_addr ^ {32'd0, data_pipe};
    data_offset = {data_tile, by, bx, 3'b000};
    result.sector_addr = d.data_base + data_offset[39:0];

    // Metadata line and key index
    meta_pipe = ({tile_x[2], tile_x[1], tile_x[0]} ^ {tile_y[0], tile_y[1], tile_y[2]}
                 ^ d.xor_seed[5:3]) & pipe_mask;
    meta_tile = tile_addr ^ {32'd0, meta_pipe};
    result.line = d.meta_base + meta_tile;
    result.key_index = {by, bx ^ {1'b0, d.xor_seed[7:6]}};
    return result;
  endfunction

  function automatic logic [3:0] key_of(input logic [255:0] line_data, input logic [5:0] key_index);
    return line_data[4 * key_index +: 4];
  endfunction

  function automatic logic [3:0] sector_count_of(input descriptor_t d, input logic [3:0] key);
    return d.key_to_sector[4 * key +: 4];
  endfunction

  // The fetch of a lookup, given the line that the L2 fabric holds for it
  function automatic fetch_t lookup_fetch(input descriptor_t d, input lookup_t lookup,
                                          input logic [255:0] line_data);
    fetch_t   fetch;
    address_t address;
    address = lookup_address(d, lookup);
    fetch.ticket       = lookup.ticket;
    fetch.sector_addr  = address.sector_addr;
    fetch.key          = key_of(line_data, address.key_index);
    fetch.sector_count = sector_count_of(d, fetch.key);
    return fetch;
  endfunction

  // ==========================================================================
  // Banks and L0
  // ==========================================================================

  function automatic logic [2:0] bank_of(input logic [34:0] line);
    logic [2:0] fold;
    fold = {1'b0, line[34:33]};
    for (int group = 0; group < 10; group++)
      fold = fold ^ line[3 + 3 * group +: 3];
    return line[2:0] ^ fold;
  endfunction

  function automatic logic [5:0] bank_set_of(input logic [34:0] line);
    return line[8:3];
  endfunction

  function automatic logic [25:0] bank_tag_of(input logic [34:0] line);
    return line[34:9];
  endfunction

  function automatic logic [3:0] l0_set_of(input logic [34:0] line);
    return line[3:0];
  endfunction

  function automatic logic [30:0] l0_tag_of(input logic [34:0] line);
    return line[34:4];
  endfunction

  // ==========================================================================
  // Line content of the L2 fabric
  // ==========================================================================

  // Each 32-bit word mixes the line address, the generation and the word
  // number, so that neighbouring lines and successive generations differ in
  // almost every key.
  function automatic logic [255:0] line_content(input logic [34:0] line, input int unsigned generation);
    logic [255:0] data;
    logic [63:0]  state;
    for (int word = 0; word < 8; word++) begin
      state = {29'd0, line} ^ (64'(generation) << 40) ^ (64'(word) << 56);
      state = state * 64'h9E37_79B9_7F4A_7C15;
      state = state ^ (state >> 29);
      state = state * 64'hBF58_476D_1CE4_E5B9;
      state = state ^ (state >> 32);
      data[32 * word +: 32] = state[31:0];
    end
    return data;
  endfunction

  // ==========================================================================
  // Ring words
  // ==========================================================================

  function automatic logic [47:0] ring_word(input logic [2:0] hop, input logic response,
                                            input logic [1:0] op, input logic [1:0] status,
                                            input logic [7:0] address, input logic [31:0] data);
    return {hop, response, op, status, address, data};
  endfunction

  function automatic logic [2:0]  ring_hop(input logic [47:0] word);      return word[47:45]; endfunction
  function automatic logic        ring_response(input logic [47:0] word); return word[44];    endfunction
  function automatic logic [1:0]  ring_op(input logic [47:0] word);       return word[43:42]; endfunction
  function automatic logic [1:0]  ring_status(input logic [47:0] word);   return word[41:40]; endfunction
  function automatic logic [7:0]  ring_address(input logic [47:0] word);  return word[39:32]; endfunction
  function automatic logic [31:0] ring_data(input logic [47:0] word);     return word[31:0];  endfunction

  // Status a node gives to a request it takes, before reset and busy are known
  function automatic logic ring_request_defined(input logic [1:0] op, input logic [7:0] address);
    case (op)
      OP_READ:  return address == REG_HIT_COUNT || address == REG_MISS_COUNT || address == REG_STATUS;
      OP_WRITE: return address < 8'h40;
      OP_FLUSH: return address == 8'h00;
      default:  return 1'b0;
    endcase
  endfunction

endpackage
