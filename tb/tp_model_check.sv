// ============================================================================
// tp_model_check.sv : hand-computed cases of the reference model
// ============================================================================

module tp_model_check
  import mau_ref_pkg::*;
(
  output int failures
);

  task automatic expect_value(input string name, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("BENCH ERROR model %s: got 0x%0h, expected 0x%0h", name, got, want);
      failures++;
    end
  endtask

  initial begin
    descriptor_t       d;
    descriptor_words_t words;
    lookup_t           lookup;
    address_t          address;
    fetch_t            fetch;
    logic [255:0]      line_data;

    failures = 0;

    // Case A: mip 1, pipe XOR on two bits
    d = '0;
    d.data_base     = 40'h10_00;
    d.meta_base     = 35'h200;
    d.row_tiles     = 11'd4;
    d.tile_rows     = 11'd4;
    d.slice_tiles   = 24'd30;
    d.mip_count     = 4'd3;
    d.pipe_log2     = 2'd2;
    d.level0_tiles  = 24'd16;
    d.xor_seed      = 8'hAB;
    d.key_to_sector = 64'h0123_4567_89AB_CDEF;
    lookup = '{ticket: 8'h5A, surface: 3'd0, mip: 4'd1, slice: 11'd2, block_y: 14'd9, block_x: 14'd13};
    address = lookup_address(d, lookup);
    expect_value("A sector_addr", 64'(address.sector_addr), 64'hA868);
    expect_value("A line", 64'(address.line), 64'h24F);
    expect_value("A key_index", 64'(address.key_index), 64'd15);

    line_data = '0;
    line_data[63:60] = 4'hC;
    fetch = lookup_fetch(d, lookup, line_data);
    expect_value("A fetch", 64'(fetch), {8'h00, 8'h5A, 40'hA868, 4'h3, 4'hC});

    // Case B: clamps, no mips, full pipe mask, wrap of every sum
    d.data_base     = 40'hFF_FFFF_FFF0;
    d.meta_base     = 35'h7_FFFF_FFFF;
    d.row_tiles     = 11'd0;
    d.tile_rows     = 11'd3;
    d.slice_tiles   = 24'hFF_FFFF;
    d.mip_count     = 4'd0;
    d.pipe_log2     = 2'd3;
    d.level0_tiles  = 24'd0;
    d.xor_seed      = 8'hFF;
    lookup = '{ticket: 8'h01, surface: 3'd7, mip: 4'd5, slice: 11'h7FF, block_y: 14'd100, block_x: 14'd3};
    address = lookup_address(d, lookup);
    expect_value("B sector_addr", 64'(address.sector_addr), 64'hFD_FFF0_0DC8);
    expect_value("B line", 64'(address.line), 64'h7_FEFF_F805);
    expect_value("B key_index", 64'(address.key_index), 64'd56);

    // Case C: mip offsets, with levels that shift to zero
    d = '0;
    d.row_tiles    = 11'd64;
    d.tile_rows    = 11'd64;
    d.mip_count    = 4'd4;
    d.level0_tiles = 24'd100;
    lookup = '{ticket: 8'h00, surface: 3'd0, mip: 4'd3, slice: 11'd0, block_y: 14'd0, block_x: 14'd0};
    address = lookup_address(d, lookup);
    expect_value("C line", 64'(address.line), 64'd131);
    d.level0_tiles = 24'd5;
    d.mip_count    = 4'd9;
    lookup.mip     = 4'd15;
    address = lookup_address(d, lookup);
    expect_value("C line clamped mip", 64'(address.line), 64'd12);

    // Descriptor words
    words = '0;
    words[0] = 32'h8765_4321;
    words[1] = 32'hFFFF_F5A9;
    words[2] = 32'h1234_5678;
    words[3] = 32'hF812_F823;
    words[4] = 32'h3B00_001E;
    words[5] = 32'hC100_0010;
    words[6] = 32'h7654_3210;
    words[7] = 32'hFEDC_BA98;
    d = descriptor_from_words(words);
    expect_value("words data_base", 64'(d.data_base), 64'hA9_8765_4321);
    expect_value("words meta_base", 64'(d.meta_base), 64'h5_1234_5678);
    expect_value("words row_tiles", 64'(d.row_tiles), 64'h023);
    expect_value("words tile_rows", 64'(d.tile_rows), 64'h012);
    expect_value("words slice_tiles", 64'(d.slice_tiles), 64'h1E);
    expect_value("words mip_count", 64'(d.mip_count), 64'hB);
    expect_value("words pipe_log2", 64'(d.pipe_log2), 64'h3);
    expect_value("words level0_tiles", 64'(d.level0_tiles), 64'h10);
    expect_value("words xor_seed", 64'(d.xor_seed), 64'hC1);
    expect_value("words key_to_sector", 64'(d.key_to_sector), 64'hFEDC_BA98_7654_3210);
    expect_value("words round trip", 64'(descriptor_from_words(words_from_descriptor(d))), 64'(d));

    // Bank hash and sets
    expect_value("bank 0", 64'(bank_of(35'd0)), 64'd0);
    expect_value("bank bit 3", 64'(bank_of(35'd8)), 64'd1);
    expect_value("bank bit 33", 64'(bank_of(35'h2_0000_0000)), 64'd1);
    expect_value("bank bit 34", 64'(bank_of(35'h4_0000_0000)), 64'd2);
    expect_value("bank 0x24F", 64'(bank_of(35'h24F)), 64'd6);
    expect_value("bank set 0x24F", 64'(bank_set_of(35'h24F)), 64'h09);
    expect_value("bank tag 0x24F", 64'(bank_tag_of(35'h24F)), 64'h1);
    expect_value("l0 set 0x24F", 64'(l0_set_of(35'h24F)), 64'hF);
    expect_value("l0 tag 0x24F", 64'(l0_tag_of(35'h24F)), 64'h24);

    // Ring word and line content
    expect_value("ring word", 64'(ring_word(3'd2, 1'b1, OP_WRITE, STATUS_REFUSED, 8'h15, 32'hDEAD_BEEF)),
                 64'h5515_DEAD_BEEF);
    if (line_content(35'h24F, 0) !== line_content(35'h24F, 0) ||
        line_content(35'h24F, 0) === line_content(35'h24F, 1) ||
        line_content(35'h24F, 0) === line_content(35'h24E, 0)) begin
      $display("BENCH ERROR model line content is not a function of line and generation");
      failures++;
    end
  end

endmodule
