// The lane's request bus holds between valids, from reset, with every input free
//
// The policy's proof against release 1.4 takes this of its request inputs. A change
// is allowed only in a cycle that follows one of the two cycles before with rst_n
// low, as that proof allows it.
module lane_holds_formal
  import hes_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic                     desc_valid,
  input logic [DESC_BITS-1:0]     desc_data,
  input logic                     req_credit,
  input logic                     resp_valid,
  input logic [1:0]               resp_status,
  input logic [LENGTH_BITS-1:0]   resp_length,
  input logic [CHANGE_BITS-1:0]   resp_change,
  input logic [TEMPLATE_BITS-1:0] resp_template,
  input logic [LIST_BITS-1:0]     resp_list,
  input logic                     tbl_valid,
  input logic [2:0]               tbl_op,
  input logic [7:0]               tbl_index,
  input logic                     tbl_piece,
  input logic [63:0]              tbl_data,
  input logic [LANE_CHAINS-1:0]   scan_in
);

  logic                   desc_credit;
  logic                   req_valid;
  logic [POLICY_BITS-1:0] req_policy;
  logic [CLASS_BITS-1:0]  req_class;
  logic                   rw_valid;
  logic                   rw_last;
  logic [BEAT_BITS-1:0]   rw_data;
  logic                   tbl_rvalid;
  logic [31:0]            tbl_rdata;
  logic                   tbl_done;
  logic [LANE_CHAINS-1:0] scan_out;

  hes_lane u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_credit   (desc_credit),
    .req_valid     (req_valid),
    .req_policy    (req_policy),
    .req_class     (req_class),
    .req_credit    (req_credit),
    .resp_valid    (resp_valid),
    .resp_status   (resp_status),
    .resp_length   (resp_length),
    .resp_change   (resp_change),
    .resp_template (resp_template),
    .resp_list     (resp_list),
    .rw_valid      (rw_valid),
    .rw_last       (rw_last),
    .rw_data       (rw_data),
    .tbl_valid     (tbl_valid),
    .tbl_op        (tbl_op),
    .tbl_index     (tbl_index),
    .tbl_piece     (tbl_piece),
    .tbl_data      (tbl_data),
    .tbl_rvalid    (tbl_rvalid),
    .tbl_rdata     (tbl_rdata),
    .tbl_done      (tbl_done),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic done;
  logic checking;

  reset_window #(
    .EDGES (4)
  ) u_reset_window (
    .clk   (clk),
    .rst_n (rst_n),
    .done  (done)
  );

  assign checking = done;

  logic [1:0]             reset_seen;
  logic [POLICY_BITS-1:0] policy_before;
  logic [CLASS_BITS-1:0]  class_before;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], !rst_n};
    policy_before <= req_policy;
    class_before <= req_class;
  end

  always_comb begin
    if (checking && !reset_seen && !req_valid) begin
      assert (req_policy == policy_before);
      assert (req_class == class_before);
    end
  end

endmodule
