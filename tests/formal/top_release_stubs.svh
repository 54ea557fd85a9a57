// The partitions and the AHB port of one copy of the top, as stand-ins that the
// harness drives. STUB_LANE, STUB_POLICY, STUB_AHB, STUB_PACKAGE and STUB_COPY name
// them, their package and the copy. Outputs that a port defines at every edge come
// from values that both copies share, and read words from the copy's own.

module `STUB_LANE
  import `STUB_PACKAGE::*;
#(
  parameter int INDEX = 0
) (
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

  assign desc_credit = top_release_formal.lane_desc_credit[INDEX];
  assign req_valid = 1'b0;
  assign req_policy = '0;
  assign req_class = '0;
  assign rw_valid = top_release_formal.lane_rw_valid[INDEX];
  assign rw_last = top_release_formal.lane_rw_last[INDEX];
  assign rw_data = top_release_formal.lane_rw_data[INDEX];
  assign tbl_rvalid = top_release_formal.lane_tbl_rvalid[INDEX];
  assign tbl_rdata = top_release_formal.lane_tbl_rdata[`STUB_COPY][INDEX];
  assign tbl_done = top_release_formal.lane_tbl_done[INDEX];
  assign scan_out = top_release_formal.lane_scan_out[INDEX];

endmodule

module `STUB_POLICY
  import `STUB_PACKAGE::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     req0_valid,
  input  logic [POLICY_BITS-1:0]   req0_policy,
  input  logic [CLASS_BITS-1:0]    req0_class,
  output logic                     req0_credit,
  output logic                     resp0_valid,
  output logic [1:0]               resp0_status,
  output logic [LENGTH_BITS-1:0]   resp0_length,
  output logic [CHANGE_BITS-1:0]   resp0_change,
  output logic [TEMPLATE_BITS-1:0] resp0_template,
  output logic [LIST_BITS-1:0]     resp0_list,
  input  logic                     req1_valid,
  input  logic [POLICY_BITS-1:0]   req1_policy,
  input  logic [CLASS_BITS-1:0]    req1_class,
  output logic                     req1_credit,
  output logic                     resp1_valid,
  output logic [1:0]               resp1_status,
  output logic [LENGTH_BITS-1:0]   resp1_length,
  output logic [CHANGE_BITS-1:0]   resp1_change,
  output logic [TEMPLATE_BITS-1:0] resp1_template,
  output logic [LIST_BITS-1:0]     resp1_list,
  input  logic                     req2_valid,
  input  logic [POLICY_BITS-1:0]   req2_policy,
  input  logic [CLASS_BITS-1:0]    req2_class,
  output logic                     req2_credit,
  output logic                     resp2_valid,
  output logic [1:0]               resp2_status,
  output logic [LENGTH_BITS-1:0]   resp2_length,
  output logic [CHANGE_BITS-1:0]   resp2_change,
  output logic [TEMPLATE_BITS-1:0] resp2_template,
  output logic [LIST_BITS-1:0]     resp2_list,
  input  logic                     req3_valid,
  input  logic [POLICY_BITS-1:0]   req3_policy,
  input  logic [CLASS_BITS-1:0]    req3_class,
  output logic                     req3_credit,
  output logic                     resp3_valid,
  output logic [1:0]               resp3_status,
  output logic [LENGTH_BITS-1:0]   resp3_length,
  output logic [CHANGE_BITS-1:0]   resp3_change,
  output logic [TEMPLATE_BITS-1:0] resp3_template,
  output logic [LIST_BITS-1:0]     resp3_list,
  input  logic                     tbl_valid,
  input  logic [2:0]               tbl_op,
  input  logic                     tbl_table,
  input  logic [POLICY_BITS-1:0]   tbl_index,
  input  logic [1:0]               tbl_piece,
  input  logic [63:0]              tbl_data,
  output logic                     tbl_rvalid,
  output logic [31:0]              tbl_rdata,
  output logic                     tbl_done,
  output logic                     tbl_uncorrectable,
  input  logic                     scan_en,
  input  logic [POLICY_CHAINS-1:0] scan_in,
  output logic [POLICY_CHAINS-1:0] scan_out
);

  // The lanes are stand-ins too, so the responses only need to be driven.
  assign {req3_credit, req2_credit, req1_credit, req0_credit} = '0;
  assign {resp3_valid, resp2_valid, resp1_valid, resp0_valid} = '0;
  assign {resp3_status, resp2_status, resp1_status, resp0_status} = '0;
  assign {resp3_length, resp2_length, resp1_length, resp0_length} = '0;
  assign {resp3_change, resp2_change, resp1_change, resp0_change} = '0;
  assign {resp3_template, resp2_template, resp1_template, resp0_template} = '0;
  assign {resp3_list, resp2_list, resp1_list, resp0_list} = '0;
  assign tbl_rvalid = top_release_formal.policy_tbl_rvalid;
  assign tbl_rdata = top_release_formal.policy_tbl_rdata[`STUB_COPY];
  assign tbl_done = top_release_formal.policy_tbl_done;
  assign tbl_uncorrectable = top_release_formal.policy_tbl_uncorrectable;
  assign scan_out = top_release_formal.policy_scan_out;

endmodule

module `STUB_AHB (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         request,
  output logic [31:0]  command,
  output logic [255:0] command_data,
  input  logic         core_acknowledge,
  input  logic         core_busy,
  input  logic         core_reset,
  input  logic [255:0] core_read_data,
  input  logic         core_read_uncorrectable
);

  assign ahb_hreadyout = top_release_formal.port_hreadyout;
  assign ahb_hresp = top_release_formal.port_hresp;
  assign ahb_hrdata = top_release_formal.port_hrdata;
  assign request = top_release_formal.port_request;
  assign command = top_release_formal.port_command;
  assign command_data = top_release_formal.port_command_data;

endmodule
