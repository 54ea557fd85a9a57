// Response capture and slot map of the lane. The response is registered as it
// arrives (edge 11), and its template index goes on to address the template
// memory. At edge 12 we register the list with the uSIDs past its length
// zeroed, where carriers 1 and 2 start (one-hot) and which slots of carrier 1
// keep a uSID. The status, the carrier count and the locator block of each
// carrier follow at edge 13.
module hes_lane_slot_map
  import hes_pkg::*;
#(
  localparam int CARRIER_USIDS = 6,
  localparam int LAST_START = 2 * CARRIER_USIDS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     resp_valid,
  input  logic [1:0]               resp_status,
  input  logic [LENGTH_BITS-1:0]   resp_length,
  input  logic [CHANGE_BITS-1:0]   resp_change,
  input  logic [TEMPLATE_BITS-1:0] resp_template,
  input  logic [LIST_BITS-1:0]     resp_list,

  output logic                     lookup_valid,
  output logic [TEMPLATE_BITS-1:0] lookup_template,

  output logic                     map_valid,
  output logic [LIST_BITS-1:0]     map_list,
  output logic [CARRIER_USIDS-1:0] carrier1_start,
  output logic [LAST_START-2:0]    carrier2_start,
  output logic [CARRIER_USIDS-1:1] carrier1_keep,

  output logic                     result_valid,
  output logic [2:0]               result_status,
  output logic [1:0]               result_carriers,
  output logic                     result_carrier1_block,
  output logic [1:0]               result_carrier2_block
);

  // Positions past the list depth read as no change, so that LIST_DEPTH can
  // drop to 12 while carrier 2 still starts as late as uSID 12.
  localparam int SPAN = LIST_DEPTH > LAST_START ? LIST_DEPTH : LAST_START + 1;

  logic                     response_clk;
  logic [1:0]               response_status;
  logic [LENGTH_BITS-1:0]   response_length;
  logic [CHANGE_BITS-1:0]   response_change;
  logic [LIST_BITS-1:0]     response_list;

  logic [LIST_DEPTH-1:0]    in_list;
  logic [SPAN-1:0]          block_change;
  logic [SPAN-1:0]          opens_after;
  logic [LIST_BITS-1:0]     next_list;
  logic [CARRIER_USIDS-1:0] next_carrier1_start;
  logic [LAST_START-2:0]    next_carrier2_start;
  logic [CARRIER_USIDS-1:1] next_carrier1_keep;
  logic                     next_has_carrier2;
  logic                     seen;
  logic                     later;
  logic                     hit;

  logic                     map_clk;
  logic [1:0]               map_policy_status;
  logic                     map_bad_length;
  logic                     map_has_carrier1;
  logic                     map_has_carrier2;
  logic                     map_carrier1_block;
  logic [LAST_START:2]      map_opens_after;
  logic [LAST_START:2]      map_change;

  logic                     overflow;
  logic                     carrier2_on_change;
  logic [2:0]               next_status;
  logic                     result_clk;

  // edge 11: response capture
  // The fields load only with a response and hold in between, since the slot
  // map reads them only in the cycle after one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= resp_valid;
    end
  end

  hes_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (resp_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      lookup_template <= '0;
      response_status <= '0;
      response_length <= '0;
      response_change <= '0;
      response_list <= '0;
    end else begin
      lookup_template <= resp_template;
      response_status <= resp_status;
      response_length <= resp_length;
      response_change <= resp_change;
      response_list <= resp_list;
    end
  end

  // list positions and block changes in use
  always_comb begin
    for (int position = 0; position < LIST_DEPTH; position++) begin
      in_list[position] = int'(response_length) > position;
      next_list[position * USID_BITS +: USID_BITS] = in_list[position] ? response_list[position * USID_BITS +: USID_BITS] : '0;
    end

    block_change = '0;
    for (int position = 1; position < LIST_DEPTH; position++) begin
      block_change[position] = response_change[position - 1] && in_list[position];
    end

    // A carrier that starts at uSID p is followed by another when a block
    // change comes later in the list or more than six uSIDs remain. Taken at
    // p = 0 this tells whether carrier 1 exists, and at the start of carrier 2
    // whether the list overflows.
    later = 1'b0;
    for (int position = SPAN - 1; position >= 0; position--) begin
      opens_after[position] = later || int'(response_length) > position + CARRIER_USIDS;
      later = later || block_change[position];
    end
  end

  // carrier starts and kept slots
  always_comb begin
    seen = 1'b0;
    for (int position = 1; position <= CARRIER_USIDS; position++) begin
      next_carrier1_start[position - 1] = !seen && (block_change[position] || position == CARRIER_USIDS);
      seen = seen || block_change[position];
    end

    next_carrier2_start = '0;
    next_carrier1_keep = '0;
    next_has_carrier2 = 1'b0;
    for (int first = 1; first <= CARRIER_USIDS; first++) begin
      seen = 1'b0;
      for (int position = first + 1; position <= first + CARRIER_USIDS; position++) begin
        hit = !seen && (block_change[position] || position == first + CARRIER_USIDS);
        next_carrier2_start[position - 2] = next_carrier2_start[position - 2] || (next_carrier1_start[first - 1] && hit);
        if (position < first + CARRIER_USIDS) begin
          seen = seen || block_change[position];
          next_carrier1_keep[position - first] = next_carrier1_keep[position - first] || (next_carrier1_start[first - 1] && !seen);
        end
      end
      next_has_carrier2 = next_has_carrier2 || (next_carrier1_start[first - 1] && opens_after[first]);
    end
  end

  // edge 12: slot map
  hes_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (lookup_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else begin
      map_valid <= lookup_valid;
    end
  end

  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      map_list <= '0;
      carrier1_start <= '0;
      carrier2_start <= '0;
      carrier1_keep <= '0;
      map_policy_status <= '0;
      map_bad_length <= 1'b0;
      map_has_carrier1 <= 1'b0;
      map_has_carrier2 <= 1'b0;
      map_carrier1_block <= 1'b0;
      map_opens_after <= '0;
      map_change <= '0;
    end else begin
      map_list <= next_list;
      carrier1_start <= next_carrier1_start;
      carrier2_start <= next_carrier2_start;
      carrier1_keep <= next_carrier1_keep;
      map_policy_status <= response_status;
      map_bad_length <= response_length == '0 || int'(response_length) > LIST_DEPTH;
      map_has_carrier1 <= opens_after[0];
      map_has_carrier2 <= next_has_carrier2;
      map_carrier1_block <= |block_change[CARRIER_USIDS:1];
      map_opens_after <= opens_after[LAST_START:2];
      map_change <= block_change[LAST_START:2];
    end
  end

  // overflow and status
  assign overflow = |(carrier2_start & map_opens_after);
  assign carrier2_on_change = |(carrier2_start & map_change);

  always_comb begin
    if (map_policy_status[1]) begin
      next_status = STATUS_UNCORRECTABLE;
    end else if (map_policy_status[0]) begin
      next_status = STATUS_INVALID;
    end else if (map_bad_length) begin
      next_status = STATUS_BAD_LENGTH;
    end else if (overflow) begin
      next_status = STATUS_OVERFLOW;
    end else begin
      next_status = STATUS_OK;
    end
  end

  // edge 13: status, carriers and blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= map_valid;
    end
  end

  hes_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (map_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_status <= STATUS_OK;
      result_carriers <= '0;
      result_carrier1_block <= 1'b0;
      result_carrier2_block <= '0;
    end else if (map_valid) begin
      result_status <= next_status;
      result_carriers <= next_status != STATUS_OK ? 2'd0 : map_has_carrier2 ? 2'd3 : map_has_carrier1 ? 2'd2 : 2'd1;
      result_carrier1_block <= map_carrier1_block;
      result_carrier2_block <= {1'b0, map_carrier1_block} + {1'b0, carrier2_on_change};
    end
  end

endmodule
