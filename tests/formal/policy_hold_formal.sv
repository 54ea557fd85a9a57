// The policy's response bus changes only where a response loads it, a uSID only where
// its bank was read for that response, and a lane's responses are two cycles apart
//
// Every input is free and so is the macros' read data. A field may also change at an
// edge where the policy's own copy of rst_n, one edge behind the port, is low.
module policy_hold_formal
  import hes_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic [3:0]                  req_valid,
  input logic [3:0][POLICY_BITS-1:0] req_policy,
  input logic [3:0][CLASS_BITS-1:0]  req_class,
  input logic                        tbl_valid,
  input logic [2:0]                  tbl_op,
  input logic                        tbl_table,
  input logic [POLICY_BITS-1:0]      tbl_index,
  input logic [1:0]                  tbl_piece,
  input logic [63:0]                 tbl_data
);

  typedef struct packed {
    logic [1:0]               status;
    logic [LENGTH_BITS-1:0]   length;
    logic [CHANGE_BITS-1:0]   change;
    logic [TEMPLATE_BITS-1:0] template_index;
    logic [LIST_BITS-1:0]     list;
  } response_t;

  logic [3:0]      valid;
  response_t [3:0] response;

  hes_policy u_policy (
    .clk               (clk),
    .rst_n             (rst_n),
    .req0_valid        (req_valid[0]),
    .req0_policy       (req_policy[0]),
    .req0_class        (req_class[0]),
    .req0_credit       (),
    .resp0_valid       (valid[0]),
    .resp0_status      (response[0].status),
    .resp0_length      (response[0].length),
    .resp0_change      (response[0].change),
    .resp0_template    (response[0].template_index),
    .resp0_list        (response[0].list),
    .req1_valid        (req_valid[1]),
    .req1_policy       (req_policy[1]),
    .req1_class        (req_class[1]),
    .req1_credit       (),
    .resp1_valid       (valid[1]),
    .resp1_status      (response[1].status),
    .resp1_length      (response[1].length),
    .resp1_change      (response[1].change),
    .resp1_template    (response[1].template_index),
    .resp1_list        (response[1].list),
    .req2_valid        (req_valid[2]),
    .req2_policy       (req_policy[2]),
    .req2_class        (req_class[2]),
    .req2_credit       (),
    .resp2_valid       (valid[2]),
    .resp2_status      (response[2].status),
    .resp2_length      (response[2].length),
    .resp2_change      (response[2].change),
    .resp2_template    (response[2].template_index),
    .resp2_list        (response[2].list),
    .req3_valid        (req_valid[3]),
    .req3_policy       (req_policy[3]),
    .req3_class        (req_class[3]),
    .req3_credit       (),
    .resp3_valid       (valid[3]),
    .resp3_status      (response[3].status),
    .resp3_length      (response[3].length),
    .resp3_change      (response[3].change),
    .resp3_template    (response[3].template_index),
    .resp3_list        (response[3].list),
    .tbl_valid         (tbl_valid),
    .tbl_op            (tbl_op),
    .tbl_table         (tbl_table),
    .tbl_index         (tbl_index),
    .tbl_piece         (tbl_piece),
    .tbl_data          (tbl_data),
    .tbl_rvalid        (),
    .tbl_rdata         (),
    .tbl_done          (),
    .tbl_uncorrectable (),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          ()
  );

  // two edges in reset, then free
  logic started;

  reset_window #(
    .EDGES (2)
  ) u_reset_window (
    .clk   (clk),
    .rst_n (rst_n),
    .done  (started)
  );

  // the response before the last edge, and whether that edge reset the policy
  response_t [3:0] previous;
  logic [3:0]      previous_valid;
  logic            port_reset_n;
  logic            policy_reset_n;

  always_ff @(posedge clk) begin
    previous <= response;
    previous_valid <= valid;
    port_reset_n <= rst_n;
    policy_reset_n <= port_reset_n;
  end

  function automatic logic carries_list(logic [1:0] status, logic [LENGTH_BITS-1:0] length);
    return status == 2'd0 && length != '0 && length <= LENGTH_BITS'(LIST_DEPTH);
  endfunction

  always_comb begin
    if (started) begin
      assert (!(valid & previous_valid));
    end
    if (started && policy_reset_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!valid[lane]) begin
          assert (response[lane] == previous[lane]);
        end
        for (int i = 0; i < LIST_DEPTH; i++) begin
          if (!(valid[lane] && carries_list(response[lane].status, response[lane].length) && i < response[lane].length)) begin
            assert (response[lane].list[USID_BITS * i +: USID_BITS] == previous[lane].list[USID_BITS * i +: USID_BITS]);
          end
        end
      end
    end
  end

endmodule
