// ============================================================================
// tp_addr_pipe.sv : lane address pipe, lookup to line and sector
// ============================================================================

module tp_addr_pipe
  import mau_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,
  input  logic                   in_valid,
  input  logic [LKP_W-1:0]       in_lookup,
  input  desc_t [SURFACES-1:0]   desc,
  output logic                   out_valid,
  output logic [7:0]             out_ticket,
  output logic [2:0]             out_surface,
  output logic [LINE_W-1:0]      out_line,
  output logic [SECTOR_W-1:0]    out_sector,
  output logic [5:0]             out_key_index
);

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int TILE_W        = 35;
  localparam int TILES_W       = 11;
  localparam int ROW_PROD_W    = 22;
  localparam int MIP_SUM_W     = 25;

  // A 4-bit mip_count caps the level at 14, so the offset never has more
  // than 14 terms. From term 12 on, level0_tiles is shifted out entirely
  // and every term in use is one.
  localparam int MIP_TERMS     = 14;
  localparam int SHIFTED_TERMS = 12;
  localparam int SLICE_ROWS  = 11;
  localparam int ROW_ROWS    = 11;
  localparam int TILE_ROWS   = 8;

  // ==========================================================================
  // Stage 1: descriptor select, mip level, level size, offset terms
  // ==========================================================================

  logic [7:0]            lookup_ticket;
  logic [2:0]            lookup_surface;
  logic [3:0]            lookup_mip;
  logic [10:0]           lookup_slice;
  logic [13:0]           lookup_block_y;
  logic [13:0]           lookup_block_x;

  assign lookup_ticket  = in_lookup[53:46];
  assign lookup_surface = in_lookup[45:43];
  assign lookup_mip     = in_lookup[42:39];
  assign lookup_slice   = in_lookup[38:28];
  assign lookup_block_y = in_lookup[27:14];
  assign lookup_block_x = in_lookup[13:0];

  // The level is found for every surface and then selected, which keeps the
  // descriptor select off the path into the level shift.
  logic [3:0]            surface_level [SURFACES];
  logic [3:0]            level;

  always_comb begin
    for (int surface = 0; surface < SURFACES; surface++) begin
      if (desc[surface].mip_count == 4'd0) begin
        surface_level[surface] = 4'd0;
      end else if (lookup_mip < desc[surface].mip_count) begin
        surface_level[surface] = lookup_mip;
      end else begin
        surface_level[surface] = desc[surface].mip_count - 4'd1;
      end
    end
  end

  assign level = surface_level[lookup_surface];

  // The key-to-sector table is left out because the fetch reads it later.
  logic [39:0]           data_base;
  logic [34:0]           meta_base;
  logic [TILES_W-1:0]    row_tiles;
  logic [TILES_W-1:0]    tile_rows;
  logic [23:0]           slice_tiles;
  logic [1:0]            pipe_log2;
  logic [23:0]           level0_tiles;
  logic [7:0]            xor_seed;

  assign data_base    = desc[lookup_surface].data_base;
  assign meta_base    = desc[lookup_surface].meta_base;
  assign row_tiles    = desc[lookup_surface].row_tiles;
  assign tile_rows    = desc[lookup_surface].tile_rows;
  assign slice_tiles  = desc[lookup_surface].slice_tiles;
  assign pipe_log2    = desc[lookup_surface].pipe_log2;
  assign level0_tiles = desc[lookup_surface].level0_tiles;
  assign xor_seed     = desc[lookup_surface].xor_seed;

  // Level size
  logic [TILES_W-1:0]    row_tiles_shifted;
  logic [TILES_W-1:0]    tile_rows_shifted;
  logic [TILES_W-1:0]    row_tiles_level;
  logic [TILES_W-1:0]    tile_rows_level;

  assign row_tiles_shifted = row_tiles >> level;
  assign tile_rows_shifted = tile_rows >> level;
  assign row_tiles_level   = (row_tiles_shifted == '0) ? TILES_W'(1) : row_tiles_shifted;
  assign tile_rows_level   = (tile_rows_shifted == '0) ? TILES_W'(1) : tile_rows_shifted;

  // Mip offset terms in use, and terms that fall to the floor of one
  logic [MIP_TERMS-1:0]  term_used;
  logic [SHIFTED_TERMS-1:0] term_floor;

  always_comb begin
    for (int term = 0; term < MIP_TERMS; term++) begin
      term_used[term] = 4'(term) < level;
    end
    for (int term = 0; term < SHIFTED_TERMS; term++) begin
      term_floor[term] = (level0_tiles >> (2*term)) == '0;
    end
  end

  // Pipe mask
  logic [2:0]            pipe_mask;

  always_comb begin
    case (pipe_log2)
      2'd0:    pipe_mask = 3'b000;
      2'd1:    pipe_mask = 3'b001;
      2'd2:    pipe_mask = 3'b011;
      default: pipe_mask = 3'b111;
    endcase
  end

  logic                  s1_valid;
  logic [7:0]            s1_ticket;
  logic [2:0]            s1_surface;
  logic [10:0]           s1_slice;
  logic [13:0]           s1_block_y;
  logic [13:0]           s1_block_x;
  logic [TILES_W-1:0]    s1_row_tiles;
  logic [TILES_W-1:0]    s1_tile_rows;
  logic [23:0]           s1_slice_tiles;
  logic [23:0]           s1_level0_tiles;
  logic [MIP_TERMS-1:0]  s1_term_used;
  logic [SHIFTED_TERMS-1:0] s1_term_floor;
  logic [7:0]            s1_xor_seed;
  logic [2:0]            s1_pipe_mask;
  logic [39:0]           s1_data_base;
  logic [34:0]           s1_meta_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      s1_ticket       <= lookup_ticket;
      s1_surface      <= lookup_surface;
      s1_slice        <= lookup_slice;
      s1_block_y      <= lookup_block_y;
      s1_block_x      <= lookup_block_x;
      s1_row_tiles    <= row_tiles_level;
      s1_tile_rows    <= tile_rows_level;
      s1_slice_tiles  <= slice_tiles;
      s1_level0_tiles <= level0_tiles;
      s1_term_used    <= term_used;
      s1_term_floor   <= term_floor;
      s1_xor_seed     <= xor_seed;
      s1_pipe_mask    <= pipe_mask;
      s1_data_base    <= data_base;
      s1_meta_base    <= meta_base;
    end
  end

  // ==========================================================================
  // Stage 2: clamp, pipe XOR terms, products and mip offset in carry-save
  // ==========================================================================

  // Clamp to the level
  logic                  clamp_x;
  logic                  clamp_y;
  logic [TILES_W-1:0]    tile_x;
  logic [TILES_W-1:0]    tile_y;
  logic [2:0]            block_column;
  logic [2:0]            block_row;

  assign clamp_x      = s1_block_x[13:3] >= s1_row_tiles;
  assign clamp_y      = s1_block_y[13:3] >= s1_tile_rows;
  assign tile_x       = clamp_x ? s1_row_tiles - TILES_W'(1) : s1_block_x[13:3];
  assign tile_y       = clamp_y ? s1_tile_rows - TILES_W'(1) : s1_block_y[13:3];
  assign block_column = clamp_x ? 3'b111 : s1_block_x[2:0];
  assign block_row    = clamp_y ? 3'b111 : s1_block_y[2:0];

  // Pipe XOR and key column
  logic [2:0]            data_pipe;
  logic [2:0]            meta_pipe;
  logic [1:0]            key_column;

  assign data_pipe  = (tile_x[2:0] ^ tile_y[2:0] ^ s1_xor_seed[2:0]) & s1_pipe_mask;
  assign meta_pipe  = (tile_x[2:0] ^ {tile_y[0], tile_y[1], tile_y[2]} ^ s1_xor_seed[5:3]) & s1_pipe_mask;
  assign key_column = block_column[1:0] ^ s1_xor_seed[7:6];

  // The reductions below treat their rows as a queue. Each step takes the
  // three oldest rows and appends their sum and carry, which gives the depth
  // of a Wallace tree with fixed indices.

  // Slice product
  logic [TILE_W-1:0]     slice_sum;
  logic [TILE_W-1:0]     slice_carry;

  always_comb begin
    logic [TILE_W-1:0] queue [3*SLICE_ROWS-4];
    for (int row = 0; row < SLICE_ROWS; row++) begin
      queue[row] = s1_slice[row] ? (TILE_W'(s1_slice_tiles) << row) : '0;
    end
    for (int step = 0; step < SLICE_ROWS - 2; step++) begin
      queue[SLICE_ROWS + 2*step]     = queue[3*step] ^ queue[3*step + 1] ^ queue[3*step + 2];
      queue[SLICE_ROWS + 2*step + 1] = ((queue[3*step] & queue[3*step + 1])
                                      | (queue[3*step] & queue[3*step + 2])
                                      | (queue[3*step + 1] & queue[3*step + 2])) << 1;
    end
    slice_sum   = queue[3*SLICE_ROWS - 6];
    slice_carry = queue[3*SLICE_ROWS - 5];
  end

  // Row product, left as three rows because it starts behind the clamp
  logic [ROW_PROD_W-1:0] row_first;
  logic [ROW_PROD_W-1:0] row_second;
  logic [ROW_PROD_W-1:0] row_third;

  always_comb begin
    logic [ROW_PROD_W-1:0] queue [3*ROW_ROWS-6];
    for (int row = 0; row < ROW_ROWS; row++) begin
      queue[row] = s1_row_tiles[row] ? (ROW_PROD_W'(tile_y) << row) : '0;
    end
    for (int step = 0; step < ROW_ROWS - 3; step++) begin
      queue[ROW_ROWS + 2*step]     = queue[3*step] ^ queue[3*step + 1] ^ queue[3*step + 2];
      queue[ROW_ROWS + 2*step + 1] = ((queue[3*step] & queue[3*step + 1])
                                    | (queue[3*step] & queue[3*step + 2])
                                    | (queue[3*step + 1] & queue[3*step + 2])) << 1;
    end
    row_first  = queue[3*ROW_ROWS - 9];
    row_second = queue[3*ROW_ROWS - 8];
    row_third  = queue[3*ROW_ROWS - 7];
  end

  // Mip offset
  logic [MIP_SUM_W-1:0]  mip_sum;
  logic [MIP_SUM_W-1:0]  mip_carry;

  always_comb begin
    logic [MIP_SUM_W-1:0] queue [3*MIP_TERMS-4];
    for (int term = 0; term < MIP_TERMS; term++) begin
      if (!s1_term_used[term]) begin
        queue[term] = '0;
      end else if (term >= SHIFTED_TERMS || s1_term_floor[term]) begin
        queue[term] = MIP_SUM_W'(1);
      end else begin
        queue[term] = MIP_SUM_W'(s1_level0_tiles >> (2*term));
      end
    end
    for (int step = 0; step < MIP_TERMS - 2; step++) begin
      queue[MIP_TERMS + 2*step]     = queue[3*step] ^ queue[3*step + 1] ^ queue[3*step + 2];
      queue[MIP_TERMS + 2*step + 1] = ((queue[3*step] & queue[3*step + 1])
                                     | (queue[3*step] & queue[3*step + 2])
                                     | (queue[3*step + 1] & queue[3*step + 2])) << 1;
    end
    mip_sum   = queue[3*MIP_TERMS - 6];
    mip_carry = queue[3*MIP_TERMS - 5];
  end

  // Low carry bits and top sum bits that the reduction order always leaves
  // at zero are not stored.
  logic                  s2_valid;
  logic [7:0]            s2_ticket;
  logic [2:0]            s2_surface;
  logic [2:0]            s2_block_row;
  logic [2:0]            s2_block_column;
  logic [1:0]            s2_key_column;
  logic [2:0]            s2_data_pipe;
  logic [2:0]            s2_meta_pipe;
  logic [TILES_W-1:0]    s2_tile_x;
  logic [TILE_W-1:0]     s2_slice_sum;
  logic [TILE_W-1:4]     s2_slice_carry;
  logic [17:5]           s2_row_first;
  logic [20:0]           s2_row_second;
  logic [21:3]           s2_row_third;
  logic [MIP_SUM_W-2:0]  s2_mip_sum;
  logic [MIP_SUM_W-1:2]  s2_mip_carry;
  logic [39:0]           s2_data_base;
  logic [34:0]           s2_meta_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_valid) begin
      s2_ticket       <= s1_ticket;
      s2_surface      <= s1_surface;
      s2_block_row    <= block_row;
      s2_block_column <= block_column;
      s2_key_column   <= key_column;
      s2_data_pipe    <= data_pipe;
      s2_meta_pipe    <= meta_pipe;
      s2_tile_x       <= tile_x;
      s2_slice_sum    <= slice_sum;
      s2_slice_carry  <= slice_carry[TILE_W-1:4];
      s2_row_first    <= row_first[17:5];
      s2_row_second   <= row_second[20:0];
      s2_row_third    <= row_third[21:3];
      s2_mip_sum      <= mip_sum[MIP_SUM_W-2:0];
      s2_mip_carry    <= mip_carry[MIP_SUM_W-1:2];
      s2_data_base    <= s1_data_base;
      s2_meta_base    <= s1_meta_base;
    end
  end

  // ==========================================================================
  // Stage 3: tile address in carry-save, low bits resolved
  // ==========================================================================

  logic [TILE_W-1:0]     tile_sum;
  logic [TILE_W-1:0]     tile_carry;

  always_comb begin
    logic [TILE_W-1:0] queue [3*TILE_ROWS-4];
    queue[0] = s2_slice_sum;
    queue[1] = {s2_slice_carry, 4'd0};
    queue[2] = TILE_W'(s2_mip_sum);
    queue[3] = TILE_W'({s2_mip_carry, 2'd0});
    queue[4] = TILE_W'({s2_row_first, 5'd0});
    queue[5] = TILE_W'(s2_row_second);
    queue[6] = TILE_W'({s2_row_third, 3'd0});
    queue[7] = TILE_W'(s2_tile_x);
    for (int step = 0; step < TILE_ROWS - 2; step++) begin
      queue[TILE_ROWS + 2*step]     = queue[3*step] ^ queue[3*step + 1] ^ queue[3*step + 2];
      queue[TILE_ROWS + 2*step + 1] = ((queue[3*step] & queue[3*step + 1])
                                     | (queue[3*step] & queue[3*step + 2])
                                     | (queue[3*step + 1] & queue[3*step + 2])) << 1;
    end
    tile_sum   = queue[3*TILE_ROWS - 6];
    tile_carry = queue[3*TILE_ROWS - 5];
  end

  // The pipe XOR acts on the three low bits only, so they are added here and
  // their carry goes on to the base addition.
  logic [3:0]            tile_low;

  assign tile_low = 4'(tile_sum[2:0]) + 4'(tile_carry[2:0]);

  logic                  s3_valid;
  logic [7:0]            s3_ticket;
  logic [2:0]            s3_surface;
  logic [2:0]            s3_block_row;
  logic [2:0]            s3_block_column;
  logic [1:0]            s3_key_column;
  logic [TILE_W-1:3]     s3_tile_sum;
  logic [TILE_W-1:3]     s3_tile_carry;
  logic                  s3_low_carry;
  logic [2:0]            s3_data_low;
  logic [2:0]            s3_meta_low;
  logic [39:0]           s3_data_base;
  logic [34:0]           s3_meta_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      s3_ticket       <= s2_ticket;
      s3_surface      <= s2_surface;
      s3_block_row    <= s2_block_row;
      s3_block_column <= s2_block_column;
      s3_key_column   <= s2_key_column;
      s3_tile_sum     <= tile_sum[TILE_W-1:3];
      s3_tile_carry   <= tile_carry[TILE_W-1:3];
      s3_low_carry    <= tile_low[3];
      s3_data_low     <= tile_low[2:0] ^ s2_data_pipe;
      s3_meta_low     <= tile_low[2:0] ^ s2_meta_pipe;
      s3_data_base    <= s2_data_base;
      s3_meta_base    <= s2_meta_base;
    end
  end

  // ==========================================================================
  // Stage 4: base addresses
  // ==========================================================================

  logic [SECTOR_W-1:0]   sector;
  logic [LINE_W-1:0]     line;

  assign sector = s3_data_base
                + {s3_tile_sum[30:3], s3_data_low, s3_block_row, s3_block_column, 3'b000}
                + {s3_tile_carry[30:3], 12'd0}
                + {27'd0, s3_low_carry, 12'd0};

  assign line = s3_meta_base
              + {s3_tile_sum, s3_meta_low}
              + {s3_tile_carry, 3'd0}
              + {31'd0, s3_low_carry, 3'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s3_valid) begin
      out_ticket    <= s3_ticket;
      out_surface   <= s3_surface;
      out_key_index <= {s3_block_row, s3_block_column[2], s3_key_column};
      out_sector    <= sector;
      out_line      <= line;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  unstored_bits_zero : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s1_valid |-> (slice_carry[3:0] == '0) && (mip_carry[1:0] == '0) && !mip_sum[MIP_SUM_W-1]
              && (row_first[4:0] == '0) && (row_first[21:18] == '0) && !row_second[21]
              && (row_third[2:0] == '0));

endmodule
