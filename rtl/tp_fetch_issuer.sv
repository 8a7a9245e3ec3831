// ============================================================================
// tp_fetch_issuer.sv : lane key select and fetch output with skid
// ============================================================================

module tp_fetch_issuer
  import mau_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [7:0]             in_ticket,
  input  logic [SECTOR_W-1:0]    in_sector,
  input  logic [LINE_BITS-1:0]   in_line,
  input  logic [5:0]             in_key_index,
  input  logic [63:0]            in_key_to_sector,
  output logic                   in_ready,
  output logic                   fch_valid,
  input  logic                   fch_ready,
  output logic [FCH_W-1:0]       fch_data
);

  // ==========================================================================
  // Key and sector count
  // ==========================================================================

  // The line comes straight from the SRAM, late in the cycle, while the key
  // index is early. Decode the index first so that the line passes one AND
  // and an OR tree.
  logic [63:0]           key_select;
  logic [KEY_W-1:0]      key;
  logic [3:0]            sector_count;

  always_comb begin
    key_select = '0;
    key_select[in_key_index] = 1'b1;
  end

  always_comb begin
    key = '0;
    for (int position = 0; position < 64; position++) begin
      key = key | (in_line[KEY_W*position +: KEY_W] & {KEY_W{key_select[position]}});
    end
  end

  assign sector_count = in_key_to_sector[4*key +: 4];

  logic [FCH_W-1:0]      bundle;

  assign bundle = {in_ticket, in_sector, sector_count, key};

  // ==========================================================================
  // Output and skid registers
  // ==========================================================================

  logic                  skid_valid;
  logic [FCH_W-1:0]      skid_data;
  logic                  take;
  logic                  output_free;
  logic                  skid_valid_next;

  assign take        = in_valid && in_ready;
  assign output_free = !fch_valid || fch_ready;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !output_free;
    end else begin
      skid_valid_next = take && !output_free;
    end
  end

  // Ready stays low through reset and the cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fch_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (output_free) begin
        fch_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && skid_valid) begin
      fch_data <= skid_data;
    end else if (output_free && take) begin
      fch_data <= bundle;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && take && !output_free) begin
      skid_data <= bundle;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  skid_behind_output : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) skid_valid |-> fch_valid);

  no_take_when_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) skid_valid |-> !in_ready);

endmodule
