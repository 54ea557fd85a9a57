// Lane partition. A descriptor is registered at edge 1 and sent to the policy
// as a request at edge 2, while its rewrite fields wait in an in-order store.
// Its response comes back at edge 11 and reads the lane's template memory. The
// slot map and a two-stage crossbar then pack the uSIDs into up to three
// carriers, and the rewrite leaves as beat 0 at edge 15 and beat 1 at edge 16.
module hes_lane
  import hes_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     desc_valid,
  input  logic [DESC_BITS-1:0]     desc_data,
  output logic                     desc_credit,

  output logic                     req_valid,
  output logic [POLICY_BITS-1:0]   req_policy,
  output logic [CLASS_BITS-1:0]    req_class,
  input  logic                     req_credit,

  input  logic                     resp_valid,
  input  logic [1:0]               resp_status,
  input  logic [LENGTH_BITS-1:0]   resp_length,
  input  logic [CHANGE_BITS-1:0]   resp_change,
  input  logic [TEMPLATE_BITS-1:0] resp_template,
  input  logic [LIST_BITS-1:0]     resp_list,

  output logic                     rw_valid,
  output logic                     rw_last,
  output logic [BEAT_BITS-1:0]     rw_data,

  input  logic                     tbl_valid,
  input  logic [2:0]               tbl_op,
  input  logic [7:0]               tbl_index,
  input  logic                     tbl_piece,
  input  logic [63:0]              tbl_data,
  output logic                     tbl_rvalid,
  output logic [31:0]              tbl_rdata,
  output logic                     tbl_done,

  input  logic                     scan_en,
  input  logic [LANE_CHAINS-1:0]   scan_in,
  output logic [LANE_CHAINS-1:0]   scan_out
);

  logic                     reset_n;
  logic                     descriptor_valid;
  logic [DESC_BITS-1:0]     descriptor;
  logic                     descriptor_clk;
  logic                     request_clk;
  logic [FIELD_BITS-1:0]    fields;

  logic                     lookup_valid;
  logic [TEMPLATE_BITS-1:0] lookup_template;
  logic                     template_valid;
  logic                     map_valid;
  logic [LIST_BITS-1:0]     map_list;
  logic [5:0]               carrier1_start;
  logic [10:0]              carrier2_start;
  logic [5:1]               carrier1_keep;
  logic                     result_valid;
  logic [2:0]               result_status;
  logic [1:0]               result_carriers;
  logic                     result_carrier1_block;
  logic [1:0]               result_carrier2_block;

  logic [7:0]               srh_flags;
  logic [15:0]              srh_tag;
  logic [127:0]             destination;
  logic [255:0]             segments;
  logic [127:0]             header;

  logic [15:0]              rewrites;
  logic [15:0]              bad_lengths;
  logic [15:0]              overflows;

  logic                     sram_enable;
  logic                     sram_write;
  logic [7:0]               sram_address;
  logic [127:0]             sram_write_data;
  logic [127:0]             sram_read_data;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // rst_n comes from a register at the top. Registering it again keeps the
  // boundary flop to flop and starts the lane's reset tree inside the lane.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // descriptor, request and credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      descriptor_valid <= 1'b0;
      req_valid <= 1'b0;
      desc_credit <= 1'b0;
    end else begin
      descriptor_valid <= desc_valid;
      req_valid <= descriptor_valid;
      desc_credit <= req_credit;
    end
  end

  // The descriptor and the request load only with their valid and hold in
  // between, so req_policy and req_class keep the last request's values.
  hes_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (desc_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (!reset_n) begin
      descriptor <= '0;
    end else begin
      descriptor <= desc_data;
    end
  end

  hes_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (descriptor_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!reset_n) begin
      req_policy <= '0;
      req_class <= '0;
    end else begin
      req_policy <= descriptor[9:0];
      req_class <= descriptor[11:10];
    end
  end

  hes_lane_field_store u_field_store (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .write        (descriptor_valid),
    .write_fields (descriptor[DESC_BITS-1 -: FIELD_BITS]),
    .pop          (map_valid),
    .head_fields  (fields)
  );

  // packing
  hes_lane_slot_map u_slot_map (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .resp_valid            (resp_valid),
    .resp_status           (resp_status),
    .resp_length           (resp_length),
    .resp_change           (resp_change),
    .resp_template         (resp_template),
    .resp_list             (resp_list),
    .lookup_valid          (lookup_valid),
    .lookup_template       (lookup_template),
    .map_valid             (map_valid),
    .map_list              (map_list),
    .carrier1_start        (carrier1_start),
    .carrier2_start        (carrier2_start),
    .carrier1_keep         (carrier1_keep),
    .result_valid          (result_valid),
    .result_status         (result_status),
    .result_carriers       (result_carriers),
    .result_carrier1_block (result_carrier1_block),
    .result_carrier2_block (result_carrier2_block)
  );

  hes_lane_crossbar u_crossbar (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .map_valid             (map_valid),
    .map_list              (map_list),
    .carrier1_start        (carrier1_start),
    .carrier2_start        (carrier2_start),
    .carrier1_keep         (carrier1_keep),
    .template_valid        (template_valid),
    .template_data         (sram_read_data[119:0]),
    .result_valid          (result_valid),
    .result_carriers       (result_carriers),
    .result_carrier1_block (result_carrier1_block),
    .result_carrier2_block (result_carrier2_block),
    .srh_flags             (srh_flags),
    .srh_tag               (srh_tag),
    .destination           (destination),
    .segments              (segments)
  );

  hes_lane_header u_header (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_status   (result_status),
    .result_carriers (result_carriers),
    .fields          (fields),
    .srh_flags       (srh_flags),
    .srh_tag         (srh_tag),
    .header          (header)
  );

  hes_lane_output u_output (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .destination  (destination),
    .header       (header),
    .segments     (segments),
    .rw_valid     (rw_valid),
    .rw_last      (rw_last),
    .rw_data      (rw_data)
  );

  hes_lane_counters u_counters (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_status (result_status),
    .rewrites      (rewrites),
    .bad_lengths   (bad_lengths),
    .overflows     (overflows)
  );

  // template table
  hes_lane_table u_table (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .tbl_valid       (tbl_valid),
    .tbl_op          (tbl_op),
    .tbl_index       (tbl_index),
    .tbl_piece       (tbl_piece),
    .tbl_data        (tbl_data),
    .tbl_rvalid      (tbl_rvalid),
    .tbl_rdata       (tbl_rdata),
    .tbl_done        (tbl_done),
    .resp_valid      (resp_valid),
    .resp_status     (resp_status),
    .resp_length     (resp_length),
    .resp_template   (resp_template),
    .lookup_valid    (lookup_valid),
    .lookup_template (lookup_template),
    .template_valid  (template_valid),
    .rewrites        (rewrites),
    .bad_lengths     (bad_lengths),
    .overflows       (overflows),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data)
  );

  hes_sram_256x128 u_template (
    .clk         (clk),
    .enable      (sram_enable),
    .test_enable (scan_en),
    .write       (sram_write),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data)
  );

endmodule
