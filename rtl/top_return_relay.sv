// ============================================================================
// top_return_relay.sv : response and notify register beside a partition
// ============================================================================

module top_return_relay
  import mau_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,

  // Request relay of this partition, edge 1
  input  logic                                req_valid,
  input  logic [MISS_ID_W-1:0]                req_id,

  // DATA decision of each bank for this partition, cycle 3
  input  logic [BANKS-1:0]                    bank_take_next,

  // Bank output registers, edge 4
  input  logic [BANKS-1:0]                    bank_rsp_valid,
  input  logic [BANKS-1:0][1:0]               bank_rsp_kind,
  input  logic [BANKS-1:0][1:0]               bank_rsp_entry,
  input  logic [BANKS-1:0][LINE_BITS-1:0]     bank_rsp_data,
  input  logic [BANKS-1:0]                    bank_ntf_valid,
  input  logic [BANKS-1:0][1:0]               bank_ntf_entry,

  // Partition response port, edge 5
  output logic                                rsp_valid,
  output logic [1:0]                          rsp_kind,
  output logic [MISS_ID_W-1:0]                rsp_id,
  output logic [1:0]                          rsp_entry,
  output logic [LINE_BITS-1:0]                rsp_data,
  output logic                                ntf_valid,
  output logic [BANK_W-1:0]                   ntf_bank,
  output logic [1:0]                          ntf_entry
);

  localparam int SLICES  = 4;
  localparam int SLICE_W = LINE_BITS / SLICES;

  logic [2:0][MISS_ID_W-1:0]    id_delay;
  logic [SLICES-1:0][BANKS-1:0] take;
  logic                      any_valid;
  logic [1:0]                any_kind;
  logic [1:0]                any_entry;
  logic [LINE_BITS-1:0]      any_data;
  logic                      any_ntf;
  logic [BANK_W-1:0]         ntf_bank_code;
  logic [1:0]                any_ntf_entry;

  // Request id, edges 2 to 4
  always_ff @(posedge core_clk) begin
    id_delay[0] <= req_valid ? req_id : '0;
    id_delay[1] <= id_delay[0];
    id_delay[2] <= id_delay[1];
  end

  // The take flags are registered here at edge 4, alongside the bank output
  // registers. Each 64-bit slice of the line has its own copy, because the
  // relay spreads along the partition's response pins.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      take <= '0;
    end else begin
      take <= {SLICES{bank_take_next}};
    end
  end

  // One-hot AND-OR over the banks
  always_comb begin
    any_valid     = 1'b0;
    any_kind      = '0;
    any_entry     = '0;
    any_data      = '0;
    any_ntf       = 1'b0;
    ntf_bank_code = '0;
    any_ntf_entry = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      any_valid     = any_valid | bank_rsp_valid[bank];
      any_kind      = any_kind | bank_rsp_kind[bank];
      any_entry     = any_entry | bank_rsp_entry[bank];
      for (int slice = 0; slice < SLICES; slice++) begin
        any_data[slice*SLICE_W +: SLICE_W] = any_data[slice*SLICE_W +: SLICE_W]
                                           | (bank_rsp_data[bank][slice*SLICE_W +: SLICE_W] & {SLICE_W{take[slice][bank]}});
      end
      any_ntf       = any_ntf | bank_ntf_valid[bank];
      ntf_bank_code = ntf_bank_code | (BANK_W'(bank) & {BANK_W{bank_ntf_valid[bank]}});
      any_ntf_entry = any_ntf_entry | bank_ntf_entry[bank];
    end
  end

  // Return relay, edge 5
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_kind  <= '0;
      rsp_entry <= '0;
      ntf_valid <= 1'b0;
      ntf_bank  <= '0;
      ntf_entry <= '0;
    end else begin
      rsp_valid <= any_valid;
      rsp_kind  <= any_kind;
      rsp_entry <= any_entry;
      ntf_valid <= any_ntf;
      ntf_bank  <= ntf_bank_code;
      ntf_entry <= any_ntf_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    rsp_id   <= id_delay[2];
    rsp_data <= any_data;
  end

  // One bank drives the bus, and only for a request made 3 edges earlier
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) $onehot0(bank_rsp_valid));
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) $onehot0(take[0]));
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) $onehot0(bank_ntf_valid));
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) (take[0] & ~bank_rsp_valid) == '0);
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) any_valid == $past(req_valid, 3));

endmodule
