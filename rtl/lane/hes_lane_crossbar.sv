// uSID crossbar of the lane. At edge 13 each uSID slot of the three carriers
// takes its uSID (carrier 0 by position up to the start of carrier 1, carriers
// 1 and 2 through a one-hot mux on their start), and the template word read by
// the lookup is registered. At edge 14 the locator blocks are added and the carriers
// are put in beat order: carrier 0 is the destination address and beat 1 holds
// the others in reverse order.
module hes_lane_crossbar
  import hes_pkg::*;
#(
  localparam int CARRIER_USIDS = 6,
  localparam int LAST_START = 2 * CARRIER_USIDS,
  localparam int CARRIER_BITS = 128,
  localparam int BLOCK_BITS = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     map_valid,
  input  logic [LIST_BITS-1:0]     map_list,
  input  logic [CARRIER_USIDS-1:0] carrier1_start,
  input  logic [LAST_START-2:0]    carrier2_start,
  input  logic [CARRIER_USIDS-1:1] carrier1_keep,
  input  logic                     template_valid,
  input  logic [119:0]             template_data,

  input  logic                     result_valid,
  input  logic [1:0]               result_carriers,
  input  logic                     result_carrier1_block,
  input  logic [1:0]               result_carrier2_block,

  output logic [7:0]                srh_flags,
  output logic [15:0]               srh_tag,
  output logic [CARRIER_BITS-1:0]   destination,
  output logic [2*CARRIER_BITS-1:0] segments
);

  localparam int SLOT_BITS = CARRIER_USIDS * USID_BITS;

  logic                    slot_clk;
  logic                    template_clk;
  logic                    carrier_clk;
  logic [SLOT_BITS-1:0]    next_slots [3];
  logic [SLOT_BITS-1:0]    slots [3];
  logic [BLOCK_BITS-1:0]   blocks [3];
  logic [CARRIER_BITS-1:0] carrier0;
  logic [CARRIER_BITS-1:0] carrier1;
  logic [CARRIER_BITS-1:0] carrier2;
  logic [BLOCK_BITS-1:0]   carrier2_block;

  // uSID slots
  always_comb begin
    next_slots[0] = '0;
    next_slots[1] = '0;
    next_slots[2] = '0;

    next_slots[0][SLOT_BITS-1 -: USID_BITS] = map_list[0 +: USID_BITS];
    for (int slot = 1; slot < CARRIER_USIDS; slot++) begin
      if (|(carrier1_start >> slot)) begin
        next_slots[0][SLOT_BITS-1 - slot * USID_BITS -: USID_BITS] = map_list[slot * USID_BITS +: USID_BITS];
      end
    end

    for (int slot = 0; slot < CARRIER_USIDS; slot++) begin
      for (int start = 1; start <= CARRIER_USIDS; start++) begin
        if (carrier1_start[start - 1]) begin
          next_slots[1][SLOT_BITS-1 - slot * USID_BITS -: USID_BITS] |= map_list[(start + slot) * USID_BITS +: USID_BITS];
        end
      end
    end
    for (int slot = 1; slot < CARRIER_USIDS; slot++) begin
      if (!carrier1_keep[slot]) begin
        next_slots[1][SLOT_BITS-1 - slot * USID_BITS -: USID_BITS] = '0;
      end
    end

    for (int slot = 0; slot < CARRIER_USIDS; slot++) begin
      for (int start = 2; start <= LAST_START; start++) begin
        if (start + slot < LIST_DEPTH && carrier2_start[start - 2]) begin
          next_slots[2][SLOT_BITS-1 - slot * USID_BITS -: USID_BITS] |= map_list[(start + slot) * USID_BITS +: USID_BITS];
        end
      end
    end
  end

  // edge 13: crossbar stage 1
  hes_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (map_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      slots[0] <= '0;
      slots[1] <= '0;
      slots[2] <= '0;
    end else begin
      slots[0] <= next_slots[0];
      slots[1] <= next_slots[1];
      slots[2] <= next_slots[2];
    end
  end

  // edge 13: template word
  // The word is taken only after a lookup read it. A lookup that left the memory
  // unread has an outcome without carriers, which never shows the template.
  hes_clock_gate u_template_gate (
    .clk         (clk),
    .enable      (template_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (template_clk)
  );

  always_ff @(posedge template_clk) begin
    if (!rst_n) begin
      blocks[0] <= '0;
      blocks[1] <= '0;
      blocks[2] <= '0;
      srh_flags <= '0;
      srh_tag <= '0;
    end else begin
      blocks[0] <= template_data[31:0];
      blocks[1] <= template_data[63:32];
      blocks[2] <= template_data[95:64];
      srh_flags <= template_data[103:96];
      srh_tag <= template_data[119:104];
    end
  end

  // locator blocks
  always_comb begin
    case (result_carrier2_block)
      2'd0: carrier2_block = blocks[0];
      2'd1: carrier2_block = blocks[1];
      default: carrier2_block = blocks[2];
    endcase
  end

  assign carrier0 = {blocks[0], slots[0]};
  assign carrier1 = {result_carrier1_block ? blocks[1] : blocks[0], slots[1]};
  assign carrier2 = {carrier2_block, slots[2]};

  // edge 14: crossbar stage 2, carriers in beat order
  hes_clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (result_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (carrier_clk)
  );

  always_ff @(posedge carrier_clk) begin
    if (!rst_n) begin
      destination <= '0;
      segments <= '0;
    end else begin
      destination <= result_carriers != 2'd0 ? carrier0 : '0;
      case (result_carriers)
        2'd2: segments <= {carrier1, {CARRIER_BITS{1'b0}}};
        2'd3: segments <= {carrier2, carrier1};
        default: segments <= '0;
      endcase
    end
  end

endmodule
