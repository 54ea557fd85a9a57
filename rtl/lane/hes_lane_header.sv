// Lower half of beat 0: SRH fixed part, outer header fields and sequence number
module hes_lane_header
  import hes_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  result_valid,
  input  logic [2:0]            result_status,
  input  logic [1:0]            result_carriers,
  input  logic [FIELD_BITS-1:0] fields,
  input  logic [7:0]            srh_flags,
  input  logic [15:0]           srh_tag,

  output logic [127:0]          header
);

  localparam logic [7:0] ROUTING_HEADER = 8'd43;
  localparam logic [7:0] ROUTING_TYPE = 8'd4;

  logic [7:0]  next_header;
  logic [15:0] payload_length;
  logic [19:0] flow_label;
  logic [7:0]  hop_limit;
  logic        rewrite_ok;
  logic        segment_list;
  logic        third_carrier;
  logic [15:0] outer_length;
  logic [7:0]  outer_next_header;
  logic [6:0]  sequence_number;
  logic        header_clk;

  logic [7:0]  srh_next_header;
  logic [7:0]  srh_flags_out;
  logic [15:0] srh_tag_out;
  logic [7:0]  hop_limit_out;
  logic [19:0] flow_label_out;
  logic [15:0] outer_length_out;
  logic [7:0]  outer_next_header_out;
  logic [1:0]  carriers;
  logic [2:0]  status;
  logic [6:0]  sequence_out;
  logic        list_out;
  logic        third_out;

  assign next_header = fields[7:0];
  assign payload_length = fields[23:8];
  assign flow_label = fields[43:24];
  assign hop_limit = fields[51:44];

  assign rewrite_ok = result_carriers != 2'd0;
  assign segment_list = result_carriers[1];
  assign third_carrier = result_carriers == 2'd3;

  // outer header
  always_comb begin
    outer_length = payload_length;
    outer_next_header = next_header;
    if (segment_list) begin
      outer_length = payload_length + (third_carrier ? 16'd40 : 16'd24);
      outer_next_header = ROUTING_HEADER;
    end
  end

  // sequence number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else if (result_valid) begin
      sequence_number <= sequence_number + 1'b1;
    end
  end

  // edge 14
  hes_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (result_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      srh_next_header <= '0;
      srh_flags_out <= '0;
      srh_tag_out <= '0;
      hop_limit_out <= '0;
      flow_label_out <= '0;
      outer_length_out <= '0;
      outer_next_header_out <= '0;
      carriers <= '0;
      status <= '0;
      sequence_out <= '0;
    end else begin
      srh_next_header <= segment_list ? next_header : '0;
      srh_flags_out <= segment_list ? srh_flags : '0;
      srh_tag_out <= segment_list ? srh_tag : '0;
      hop_limit_out <= rewrite_ok ? hop_limit : '0;
      flow_label_out <= rewrite_ok ? flow_label : '0;
      outer_length_out <= rewrite_ok ? outer_length : '0;
      outer_next_header_out <= rewrite_ok ? outer_next_header : '0;
      carriers <= result_carriers;
      status <= result_status;
      sequence_out <= sequence_number;
    end
  end

  // The SRH size fields follow from the carrier count alone, so they are
  // decoded after the register instead of being stored.
  assign list_out = carriers[1];
  assign third_out = carriers == 2'd3;

  assign header[127:120] = srh_next_header;
  assign header[119:112] = third_out ? 8'd4 : list_out ? 8'd2 : 8'd0;
  assign header[111:104] = list_out ? ROUTING_TYPE : 8'd0;
  assign header[103:96] = third_out ? 8'd2 : list_out ? 8'd1 : 8'd0;
  assign header[95:88] = third_out ? 8'd1 : 8'd0;
  assign header[87:80] = srh_flags_out;
  assign header[79:64] = srh_tag_out;
  assign header[63:56] = hop_limit_out;
  assign header[55:36] = flow_label_out;
  assign header[35:20] = outer_length_out;
  assign header[19:12] = outer_next_header_out;
  assign header[11:10] = carriers;
  assign header[9:7] = status;
  assign header[6:0] = sequence_out;

endmodule
