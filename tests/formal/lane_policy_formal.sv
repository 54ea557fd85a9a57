// The policy's responses as the lane's proof against release 1.4 takes them, from reset
//
// Every input of the policy is free. Responses to one lane are at least two cycles
// apart, and each uSID of a response holds unless the response is valid, its outcome
// carries a list and the uSID's index is below the length. A uSID may change near a
// reset: in a cycle whose rst_n is low or follows one of the three cycles before with
// rst_n low.
module lane_policy_formal
  import hes_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic                     req0_valid,
  input logic [POLICY_BITS-1:0]   req0_policy,
  input logic [CLASS_BITS-1:0]    req0_class,
  input logic                     req1_valid,
  input logic [POLICY_BITS-1:0]   req1_policy,
  input logic [CLASS_BITS-1:0]    req1_class,
  input logic                     req2_valid,
  input logic [POLICY_BITS-1:0]   req2_policy,
  input logic [CLASS_BITS-1:0]    req2_class,
  input logic                     req3_valid,
  input logic [POLICY_BITS-1:0]   req3_policy,
  input logic [CLASS_BITS-1:0]    req3_class,
  input logic                     tbl_valid,
  input logic [2:0]               tbl_op,
  input logic                     tbl_table,
  input logic [POLICY_BITS-1:0]   tbl_index,
  input logic [1:0]               tbl_piece,
  input logic [63:0]              tbl_data,
  input logic [POLICY_CHAINS-1:0] scan_in
);

  logic                     req0_credit;
  logic                     resp0_valid;
  logic [1:0]               resp0_status;
  logic [LENGTH_BITS-1:0]   resp0_length;
  logic [CHANGE_BITS-1:0]   resp0_change;
  logic [TEMPLATE_BITS-1:0] resp0_template;
  logic [LIST_BITS-1:0]     resp0_list;
  logic                     req1_credit;
  logic                     resp1_valid;
  logic [1:0]               resp1_status;
  logic [LENGTH_BITS-1:0]   resp1_length;
  logic [CHANGE_BITS-1:0]   resp1_change;
  logic [TEMPLATE_BITS-1:0] resp1_template;
  logic [LIST_BITS-1:0]     resp1_list;
  logic                     req2_credit;
  logic                     resp2_valid;
  logic [1:0]               resp2_status;
  logic [LENGTH_BITS-1:0]   resp2_length;
  logic [CHANGE_BITS-1:0]   resp2_change;
  logic [TEMPLATE_BITS-1:0] resp2_template;
  logic [LIST_BITS-1:0]     resp2_list;
  logic                     req3_credit;
  logic                     resp3_valid;
  logic [1:0]               resp3_status;
  logic [LENGTH_BITS-1:0]   resp3_length;
  logic [CHANGE_BITS-1:0]   resp3_change;
  logic [TEMPLATE_BITS-1:0] resp3_template;
  logic [LIST_BITS-1:0]     resp3_list;
  logic                     tbl_rvalid;
  logic [31:0]              tbl_rdata;
  logic                     tbl_done;
  logic                     tbl_uncorrectable;
  logic [POLICY_CHAINS-1:0] scan_out;

  hes_policy u_policy (
    .clk               (clk),
    .rst_n             (rst_n),
    .req0_valid        (req0_valid),
    .req0_policy       (req0_policy),
    .req0_class        (req0_class),
    .req0_credit       (req0_credit),
    .resp0_valid       (resp0_valid),
    .resp0_status      (resp0_status),
    .resp0_length      (resp0_length),
    .resp0_change      (resp0_change),
    .resp0_template    (resp0_template),
    .resp0_list        (resp0_list),
    .req1_valid        (req1_valid),
    .req1_policy       (req1_policy),
    .req1_class        (req1_class),
    .req1_credit       (req1_credit),
    .resp1_valid       (resp1_valid),
    .resp1_status      (resp1_status),
    .resp1_length      (resp1_length),
    .resp1_change      (resp1_change),
    .resp1_template    (resp1_template),
    .resp1_list        (resp1_list),
    .req2_valid        (req2_valid),
    .req2_policy       (req2_policy),
    .req2_class        (req2_class),
    .req2_credit       (req2_credit),
    .resp2_valid       (resp2_valid),
    .resp2_status      (resp2_status),
    .resp2_length      (resp2_length),
    .resp2_change      (resp2_change),
    .resp2_template    (resp2_template),
    .resp2_list        (resp2_list),
    .req3_valid        (req3_valid),
    .req3_policy       (req3_policy),
    .req3_class        (req3_class),
    .req3_credit       (req3_credit),
    .resp3_valid       (resp3_valid),
    .resp3_status      (resp3_status),
    .resp3_length      (resp3_length),
    .resp3_change      (resp3_change),
    .resp3_template    (resp3_template),
    .resp3_list        (resp3_list),
    .tbl_valid         (tbl_valid),
    .tbl_op            (tbl_op),
    .tbl_table         (tbl_table),
    .tbl_index         (tbl_index),
    .tbl_piece         (tbl_piece),
    .tbl_data          (tbl_data),
    .tbl_rvalid        (tbl_rvalid),
    .tbl_rdata         (tbl_rdata),
    .tbl_done          (tbl_done),
    .tbl_uncorrectable (tbl_uncorrectable),
    .scan_en           (1'b0),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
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

  logic near_reset;

  lane_reset_near u_near (
    .clk   (clk),
    .rst_n (rst_n),
    .near  (near_reset)
  );

  // the lanes' responses side by side
  logic [3:0]                                valid;
  logic [3:0][1:0]                           status;
  logic [3:0][LENGTH_BITS-1:0]               length;
  logic [3:0][LIST_DEPTH-1:0][USID_BITS-1:0] list;
  logic [3:0]                                valid_before;
  logic [3:0][LIST_DEPTH-1:0][USID_BITS-1:0] list_before;

  assign valid = {resp3_valid, resp2_valid, resp1_valid, resp0_valid};
  assign status = {resp3_status, resp2_status, resp1_status, resp0_status};
  assign length = {resp3_length, resp2_length, resp1_length, resp0_length};
  assign list = {resp3_list, resp2_list, resp1_list, resp0_list};

  always_ff @(posedge clk) begin
    valid_before <= valid;
    list_before <= list;
  end

  always_comb begin
    if (checking) begin
      for (int lane = 0; lane < 4; lane++) begin
        assert (!(valid[lane] && valid_before[lane]));
        for (int group = 0; group < LIST_DEPTH; group++) begin
          if (!(valid[lane] && status[lane] == 2'd0 && int'(length[lane]) > group) && !near_reset) begin
            assert (list[lane][group] == list_before[lane][group]);
          end
        end
      end
    end
  end

endmodule
