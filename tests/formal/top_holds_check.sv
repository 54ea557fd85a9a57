// The top's buses into the partitions hold between valids, bound into guayas_hes
//
// A bus may change near a reset of the partition that it feeds: in a cycle whose
// rst_n is low or follows one of the three cycles before with rst_n low. The
// partitions' proofs against release 1.4 take these of their inputs:
//   - each intake station's descriptor into its lane, between that lane's valids;
//   - each south station's table fields into its lane, between that lane's valids;
//   - the controller's table fields into the policy and lanes 0 and 1, between the
//     valids of any of its targets.
module top_holds_check
  import hes_pkg::*;
(
  input logic                      clk,
  input logic                      partition_rst_n,
  input logic [3:2]                south_rst_n,
  input logic [3:0]                lane_desc_valid,
  input logic [3:0][DESC_BITS-1:0] lane_desc_data,
  input logic [3:2]                south_tbl_valid,
  input logic [3:2][2:0]           south_tbl_op,
  input logic [3:2][7:0]           south_tbl_index,
  input logic [3:2]                south_tbl_piece,
  input logic [3:2][63:0]          south_tbl_data,
  input logic                      policy_tbl_valid,
  input logic [3:0]                lane_tbl_valid,
  input logic [2:0]                tbl_op,
  input logic                      tbl_table,
  input logic [9:0]                tbl_index,
  input logic [1:0]                tbl_piece,
  input logic [63:0]               tbl_data
);

  logic done;
  logic checking;

  // only the count is used here, since the harness holds the reset
  reset_window #(
    .EDGES (5)
  ) u_reset_window (
    .clk   (clk),
    .rst_n (1'b0),
    .done  (done)
  );

  assign checking = done;

  // each lane's reset port and the policy's
  logic [3:0] lane_rst_n;
  logic [3:0] lane_near_reset;
  logic       policy_near_reset;

  assign lane_rst_n = {south_rst_n[3], south_rst_n[2], partition_rst_n, partition_rst_n};

  lane_reset_near u_policy_near (
    .clk   (clk),
    .rst_n (partition_rst_n),
    .near  (policy_near_reset)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_near
    lane_reset_near u_near (
      .clk   (clk),
      .rst_n (lane_rst_n[lane]),
      .near  (lane_near_reset[lane])
    );
  end

  // values one cycle back
  logic [3:0][DESC_BITS-1:0] lane_data_before;
  logic [3:2][2:0]           south_op_before;
  logic [3:2][7:0]           south_index_before;
  logic [3:2]                south_piece_before;
  logic [3:2][63:0]          south_data_before;
  logic [2:0]                op_before;
  logic                      table_before;
  logic [9:0]                index_before;
  logic [1:0]                piece_before;
  logic [63:0]               data_before;

  always_ff @(posedge clk) begin
    lane_data_before <= lane_desc_data;
    south_op_before <= south_tbl_op;
    south_index_before <= south_tbl_index;
    south_piece_before <= south_tbl_piece;
    south_data_before <= south_tbl_data;
    op_before <= tbl_op;
    table_before <= tbl_table;
    index_before <= tbl_index;
    piece_before <= tbl_piece;
    data_before <= tbl_data;
  end

  always_comb begin
    if (checking) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!lane_desc_valid[lane] && !lane_near_reset[lane]) begin
          assert (lane_desc_data[lane] == lane_data_before[lane]);
        end
      end

      for (int lane = 2; lane < 4; lane++) begin
        if (!south_tbl_valid[lane] && !lane_near_reset[lane]) begin
          assert (south_tbl_op[lane] == south_op_before[lane]);
          assert (south_tbl_index[lane] == south_index_before[lane]);
          assert (south_tbl_piece[lane] == south_piece_before[lane]);
          assert (south_tbl_data[lane] == south_data_before[lane]);
        end
      end

      if (!policy_tbl_valid && lane_tbl_valid == '0 && !policy_near_reset) begin
        assert (tbl_op == op_before);
        assert (tbl_table == table_before);
        assert (tbl_index == index_before);
        assert (tbl_piece == piece_before);
        assert (tbl_data == data_before);
      end
    end
  end

endmodule

bind guayas_hes top_holds_check u_holds_check (
  .clk              (clk),
  .partition_rst_n  (partition_rst_n),
  .south_rst_n      (south_rst_n),
  .lane_desc_valid  (lane_desc_valid),
  .lane_desc_data   (lane_desc_data),
  .south_tbl_valid  (south_tbl_valid),
  .south_tbl_op     (south_tbl_op),
  .south_tbl_index  (south_tbl_index),
  .south_tbl_piece  (south_tbl_piece),
  .south_tbl_data   (south_tbl_data),
  .policy_tbl_valid (policy_tbl_valid),
  .lane_tbl_valid   (lane_tbl_valid),
  .tbl_op           (tbl_op),
  .tbl_table        (tbl_table),
  .tbl_index        (tbl_index),
  .tbl_piece        (tbl_piece),
  .tbl_data         (tbl_data)
);
