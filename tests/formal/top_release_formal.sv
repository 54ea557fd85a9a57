// The top against release 1.4's top at its ports and at its partitions' ports, from reset
//
// The partitions and the AHB port are stand-ins (top_release_stubs.svh), so the top's
// own logic is compared: the stations, the table controller and the resets. The AHB
// port is compared on its own (top_ahb_formal.sv), so both copies take one port's
// outputs. The partitions' outputs that a port defines at every edge are shared, and
// each copy's read words are its own, equal where tbl_rvalid is high. Without the
// AHB port everything here runs on clk, and hclk is tied to it.
module top_release_formal
  import hes_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      hresetn,
  input logic [3:0]                desc_valid,
  input logic [3:0][DESC_BITS-1:0] desc_data,
  input logic                      ahb_hsel,
  input logic [7:0]                ahb_haddr,
  input logic [1:0]                ahb_htrans,
  input logic                      ahb_hwrite,
  input logic [2:0]                ahb_hsize,
  input logic [31:0]               ahb_hwdata,
  input logic                      ahb_hready,
  input logic [SCAN_CHAINS-1:0]    scan_in,

  input logic [3:0]                lane_desc_credit,
  input logic [3:0]                lane_rw_valid,
  input logic [3:0]                lane_rw_last,
  input logic [3:0][BEAT_BITS-1:0] lane_rw_data,
  input logic [3:0]                lane_tbl_rvalid,
  input logic [1:0][3:0][31:0]     lane_tbl_rdata,
  input logic [3:0]                lane_tbl_done,
  input logic [3:0][LANE_CHAINS-1:0] lane_scan_out,
  input logic                      policy_tbl_rvalid,
  input logic [1:0][31:0]          policy_tbl_rdata,
  input logic                      policy_tbl_done,
  input logic                      policy_tbl_uncorrectable,
  input logic [POLICY_CHAINS-1:0]  policy_scan_out,
  input logic                      port_hreadyout,
  input logic                      port_hresp,
  input logic [31:0]               port_hrdata,
  input logic                      port_request,
  input logic [31:0]               port_command,
  input logic [255:0]              port_command_data
);

  localparam int REFERENCE = 0;
  localparam int CANDIDATE = 1;

  logic [1:0][3:0]                desc_ready;
  logic [1:0][3:0]                rw_valid;
  logic [1:0][3:0]                rw_last;
  logic [1:0][3:0][BEAT_BITS-1:0] rw_data;
  logic [1:0]                     ahb_hreadyout;
  logic [1:0]                     ahb_hresp;
  logic [1:0][31:0]               ahb_hrdata;
  logic [1:0][SCAN_CHAINS-1:0]    scan_out;

  guayas_hes_reference u_reference (
    .clk           (clk),
    .hclk          (clk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .desc0_valid   (desc_valid[0]),
    .desc0_ready   (desc_ready[REFERENCE][0]),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_ready   (desc_ready[REFERENCE][1]),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_ready   (desc_ready[REFERENCE][2]),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_ready   (desc_ready[REFERENCE][3]),
    .desc3_data    (desc_data[3]),
    .rw0_valid     (rw_valid[REFERENCE][0]),
    .rw0_last      (rw_last[REFERENCE][0]),
    .rw0_data      (rw_data[REFERENCE][0]),
    .rw1_valid     (rw_valid[REFERENCE][1]),
    .rw1_last      (rw_last[REFERENCE][1]),
    .rw1_data      (rw_data[REFERENCE][1]),
    .rw2_valid     (rw_valid[REFERENCE][2]),
    .rw2_last      (rw_last[REFERENCE][2]),
    .rw2_data      (rw_data[REFERENCE][2]),
    .rw3_valid     (rw_valid[REFERENCE][3]),
    .rw3_last      (rw_last[REFERENCE][3]),
    .rw3_data      (rw_data[REFERENCE][3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout[REFERENCE]),
    .ahb_hresp     (ahb_hresp[REFERENCE]),
    .ahb_hrdata    (ahb_hrdata[REFERENCE]),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out[REFERENCE])
  );

  guayas_hes u_candidate (
    .clk           (clk),
    .hclk          (clk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .desc0_valid   (desc_valid[0]),
    .desc0_ready   (desc_ready[CANDIDATE][0]),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_ready   (desc_ready[CANDIDATE][1]),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_ready   (desc_ready[CANDIDATE][2]),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_ready   (desc_ready[CANDIDATE][3]),
    .desc3_data    (desc_data[3]),
    .rw0_valid     (rw_valid[CANDIDATE][0]),
    .rw0_last      (rw_last[CANDIDATE][0]),
    .rw0_data      (rw_data[CANDIDATE][0]),
    .rw1_valid     (rw_valid[CANDIDATE][1]),
    .rw1_last      (rw_last[CANDIDATE][1]),
    .rw1_data      (rw_data[CANDIDATE][1]),
    .rw2_valid     (rw_valid[CANDIDATE][2]),
    .rw2_last      (rw_last[CANDIDATE][2]),
    .rw2_data      (rw_data[CANDIDATE][2]),
    .rw3_valid     (rw_valid[CANDIDATE][3]),
    .rw3_last      (rw_last[CANDIDATE][3]),
    .rw3_data      (rw_data[CANDIDATE][3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout[CANDIDATE]),
    .ahb_hresp     (ahb_hresp[CANDIDATE]),
    .ahb_hrdata    (ahb_hrdata[CANDIDATE]),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out[CANDIDATE])
  );

  defparam u_reference.u_lane1.INDEX = 1;
  defparam u_reference.u_lane2.INDEX = 2;
  defparam u_reference.u_lane3.INDEX = 3;
  defparam u_candidate.u_lane1.INDEX = 1;
  defparam u_candidate.u_lane2.INDEX = 2;
  defparam u_candidate.u_lane3.INDEX = 3;

  logic in_reset;
  logic done;
  logic checking;

  reset_window #(
    .EDGES (5)
  ) u_reset_window (
    .clk   (clk),
    .rst_n (rst_n),
    .done  (done)
  );

  reset_window #(
    .EDGES (5)
  ) u_fabric_reset_window (
    .clk   (clk),
    .rst_n (hresetn),
    .done  ()
  );

  assign in_reset = !done;
  assign checking = done;

  // inputs: read words agree where their valid is high
  always_comb begin
    if (policy_tbl_rvalid) begin
      assume (policy_tbl_rdata[CANDIDATE] == policy_tbl_rdata[REFERENCE]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_tbl_rvalid[lane]) begin
        assume (lane_tbl_rdata[CANDIDATE][lane] == lane_tbl_rdata[REFERENCE][lane]);
      end
    end
  end

  // the partitions' and the AHB port's inputs, side by side
  logic [1:0][3:0]                lane_rst_n;
  logic [1:0][3:0]                lane_desc_valid;
  logic [1:0][3:0][DESC_BITS-1:0] lane_desc_data;
  logic [1:0][3:0]                lane_tbl_valid;
  logic [1:0][3:0][2:0]           lane_tbl_op;
  logic [1:0][3:0][7:0]           lane_tbl_index;
  logic [1:0][3:0]                lane_tbl_piece;
  logic [1:0][3:0][63:0]          lane_tbl_data;
  logic [1:0]                     policy_rst_n;
  logic [1:0]                     policy_tbl_valid;
  logic [1:0][2:0]                policy_tbl_op;
  logic [1:0]                     policy_tbl_table;
  logic [1:0][POLICY_BITS-1:0]    policy_tbl_index;
  logic [1:0][1:0]                policy_tbl_piece;
  logic [1:0][63:0]               policy_tbl_data;
  logic [1:0]                     port_rst_n;
  logic [1:0]                     port_acknowledge;
  logic [1:0]                     port_busy;
  logic [1:0]                     port_core_reset;
  logic [1:0][255:0]              port_read_data;
  logic [1:0]                     port_read_uncorrectable;

  assign lane_rst_n[REFERENCE][0] = u_reference.u_lane0.rst_n;
  assign lane_desc_valid[REFERENCE][0] = u_reference.u_lane0.desc_valid;
  assign lane_desc_data[REFERENCE][0] = u_reference.u_lane0.desc_data;
  assign lane_tbl_valid[REFERENCE][0] = u_reference.u_lane0.tbl_valid;
  assign lane_tbl_op[REFERENCE][0] = u_reference.u_lane0.tbl_op;
  assign lane_tbl_index[REFERENCE][0] = u_reference.u_lane0.tbl_index;
  assign lane_tbl_piece[REFERENCE][0] = u_reference.u_lane0.tbl_piece;
  assign lane_tbl_data[REFERENCE][0] = u_reference.u_lane0.tbl_data;
  assign lane_rst_n[REFERENCE][1] = u_reference.u_lane1.rst_n;
  assign lane_desc_valid[REFERENCE][1] = u_reference.u_lane1.desc_valid;
  assign lane_desc_data[REFERENCE][1] = u_reference.u_lane1.desc_data;
  assign lane_tbl_valid[REFERENCE][1] = u_reference.u_lane1.tbl_valid;
  assign lane_tbl_op[REFERENCE][1] = u_reference.u_lane1.tbl_op;
  assign lane_tbl_index[REFERENCE][1] = u_reference.u_lane1.tbl_index;
  assign lane_tbl_piece[REFERENCE][1] = u_reference.u_lane1.tbl_piece;
  assign lane_tbl_data[REFERENCE][1] = u_reference.u_lane1.tbl_data;
  assign lane_rst_n[REFERENCE][2] = u_reference.u_lane2.rst_n;
  assign lane_desc_valid[REFERENCE][2] = u_reference.u_lane2.desc_valid;
  assign lane_desc_data[REFERENCE][2] = u_reference.u_lane2.desc_data;
  assign lane_tbl_valid[REFERENCE][2] = u_reference.u_lane2.tbl_valid;
  assign lane_tbl_op[REFERENCE][2] = u_reference.u_lane2.tbl_op;
  assign lane_tbl_index[REFERENCE][2] = u_reference.u_lane2.tbl_index;
  assign lane_tbl_piece[REFERENCE][2] = u_reference.u_lane2.tbl_piece;
  assign lane_tbl_data[REFERENCE][2] = u_reference.u_lane2.tbl_data;
  assign lane_rst_n[REFERENCE][3] = u_reference.u_lane3.rst_n;
  assign lane_desc_valid[REFERENCE][3] = u_reference.u_lane3.desc_valid;
  assign lane_desc_data[REFERENCE][3] = u_reference.u_lane3.desc_data;
  assign lane_tbl_valid[REFERENCE][3] = u_reference.u_lane3.tbl_valid;
  assign lane_tbl_op[REFERENCE][3] = u_reference.u_lane3.tbl_op;
  assign lane_tbl_index[REFERENCE][3] = u_reference.u_lane3.tbl_index;
  assign lane_tbl_piece[REFERENCE][3] = u_reference.u_lane3.tbl_piece;
  assign lane_tbl_data[REFERENCE][3] = u_reference.u_lane3.tbl_data;
  assign policy_rst_n[REFERENCE] = u_reference.u_policy.rst_n;
  assign policy_tbl_valid[REFERENCE] = u_reference.u_policy.tbl_valid;
  assign policy_tbl_op[REFERENCE] = u_reference.u_policy.tbl_op;
  assign policy_tbl_table[REFERENCE] = u_reference.u_policy.tbl_table;
  assign policy_tbl_index[REFERENCE] = u_reference.u_policy.tbl_index;
  assign policy_tbl_piece[REFERENCE] = u_reference.u_policy.tbl_piece;
  assign policy_tbl_data[REFERENCE] = u_reference.u_policy.tbl_data;
  assign port_rst_n[REFERENCE] = u_reference.u_ahb_port.rst_n;
  assign port_acknowledge[REFERENCE] = u_reference.u_ahb_port.core_acknowledge;
  assign port_busy[REFERENCE] = u_reference.u_ahb_port.core_busy;
  assign port_core_reset[REFERENCE] = u_reference.u_ahb_port.core_reset;
  assign port_read_data[REFERENCE] = u_reference.u_ahb_port.core_read_data;
  assign port_read_uncorrectable[REFERENCE] = u_reference.u_ahb_port.core_read_uncorrectable;

  assign lane_rst_n[CANDIDATE][0] = u_candidate.u_lane0.rst_n;
  assign lane_desc_valid[CANDIDATE][0] = u_candidate.u_lane0.desc_valid;
  assign lane_desc_data[CANDIDATE][0] = u_candidate.u_lane0.desc_data;
  assign lane_tbl_valid[CANDIDATE][0] = u_candidate.u_lane0.tbl_valid;
  assign lane_tbl_op[CANDIDATE][0] = u_candidate.u_lane0.tbl_op;
  assign lane_tbl_index[CANDIDATE][0] = u_candidate.u_lane0.tbl_index;
  assign lane_tbl_piece[CANDIDATE][0] = u_candidate.u_lane0.tbl_piece;
  assign lane_tbl_data[CANDIDATE][0] = u_candidate.u_lane0.tbl_data;
  assign lane_rst_n[CANDIDATE][1] = u_candidate.u_lane1.rst_n;
  assign lane_desc_valid[CANDIDATE][1] = u_candidate.u_lane1.desc_valid;
  assign lane_desc_data[CANDIDATE][1] = u_candidate.u_lane1.desc_data;
  assign lane_tbl_valid[CANDIDATE][1] = u_candidate.u_lane1.tbl_valid;
  assign lane_tbl_op[CANDIDATE][1] = u_candidate.u_lane1.tbl_op;
  assign lane_tbl_index[CANDIDATE][1] = u_candidate.u_lane1.tbl_index;
  assign lane_tbl_piece[CANDIDATE][1] = u_candidate.u_lane1.tbl_piece;
  assign lane_tbl_data[CANDIDATE][1] = u_candidate.u_lane1.tbl_data;
  assign lane_rst_n[CANDIDATE][2] = u_candidate.u_lane2.rst_n;
  assign lane_desc_valid[CANDIDATE][2] = u_candidate.u_lane2.desc_valid;
  assign lane_desc_data[CANDIDATE][2] = u_candidate.u_lane2.desc_data;
  assign lane_tbl_valid[CANDIDATE][2] = u_candidate.u_lane2.tbl_valid;
  assign lane_tbl_op[CANDIDATE][2] = u_candidate.u_lane2.tbl_op;
  assign lane_tbl_index[CANDIDATE][2] = u_candidate.u_lane2.tbl_index;
  assign lane_tbl_piece[CANDIDATE][2] = u_candidate.u_lane2.tbl_piece;
  assign lane_tbl_data[CANDIDATE][2] = u_candidate.u_lane2.tbl_data;
  assign lane_rst_n[CANDIDATE][3] = u_candidate.u_lane3.rst_n;
  assign lane_desc_valid[CANDIDATE][3] = u_candidate.u_lane3.desc_valid;
  assign lane_desc_data[CANDIDATE][3] = u_candidate.u_lane3.desc_data;
  assign lane_tbl_valid[CANDIDATE][3] = u_candidate.u_lane3.tbl_valid;
  assign lane_tbl_op[CANDIDATE][3] = u_candidate.u_lane3.tbl_op;
  assign lane_tbl_index[CANDIDATE][3] = u_candidate.u_lane3.tbl_index;
  assign lane_tbl_piece[CANDIDATE][3] = u_candidate.u_lane3.tbl_piece;
  assign lane_tbl_data[CANDIDATE][3] = u_candidate.u_lane3.tbl_data;
  assign policy_rst_n[CANDIDATE] = u_candidate.u_policy.rst_n;
  assign policy_tbl_valid[CANDIDATE] = u_candidate.u_policy.tbl_valid;
  assign policy_tbl_op[CANDIDATE] = u_candidate.u_policy.tbl_op;
  assign policy_tbl_table[CANDIDATE] = u_candidate.u_policy.tbl_table;
  assign policy_tbl_index[CANDIDATE] = u_candidate.u_policy.tbl_index;
  assign policy_tbl_piece[CANDIDATE] = u_candidate.u_policy.tbl_piece;
  assign policy_tbl_data[CANDIDATE] = u_candidate.u_policy.tbl_data;
  assign port_rst_n[CANDIDATE] = u_candidate.u_ahb_port.rst_n;
  assign port_acknowledge[CANDIDATE] = u_candidate.u_ahb_port.core_acknowledge;
  assign port_busy[CANDIDATE] = u_candidate.u_ahb_port.core_busy;
  assign port_core_reset[CANDIDATE] = u_candidate.u_ahb_port.core_reset;
  assign port_read_data[CANDIDATE] = u_candidate.u_ahb_port.core_read_data;
  assign port_read_uncorrectable[CANDIDATE] = u_candidate.u_ahb_port.core_read_uncorrectable;

  // Table fields as the interface defines them: at a valid, with the entry of a
  // WRITE, READ or CLEAR and the piece of a STAGE (and a CONFIG's settings).
  function automatic logic index_defined(logic [2:0] op);
    return op inside {TBL_WRITE, TBL_READ, TBL_CLEAR};
  endfunction

  // The held read words keep their power-up value until the first command is
  // copied, so they are compared from the first cycle with busy on.
  logic command_seen;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      command_seen <= 1'b0;
    end else if (port_busy[REFERENCE]) begin
      command_seen <= 1'b1;
    end
  end

  always_comb begin
    if (checking) begin
      assert (desc_ready[CANDIDATE] == desc_ready[REFERENCE]);
      assert (rw_valid[CANDIDATE] == rw_valid[REFERENCE]);
      assert (rw_last[CANDIDATE] == rw_last[REFERENCE]);
      for (int lane = 0; lane < 4; lane++) begin
        if (rw_valid[REFERENCE][lane]) begin
          assert (rw_data[CANDIDATE][lane] == rw_data[REFERENCE][lane]);
        end
      end
      assert (scan_out[CANDIDATE] == scan_out[REFERENCE]);

      assert (lane_rst_n[CANDIDATE] == lane_rst_n[REFERENCE]);
      assert (lane_desc_valid[CANDIDATE] == lane_desc_valid[REFERENCE]);
      assert (lane_tbl_valid[CANDIDATE] == lane_tbl_valid[REFERENCE]);
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_desc_valid[REFERENCE][lane]) begin
          assert (lane_desc_data[CANDIDATE][lane] == lane_desc_data[REFERENCE][lane]);
        end
        if (lane_tbl_valid[REFERENCE][lane]) begin
          assert (lane_tbl_op[CANDIDATE][lane] == lane_tbl_op[REFERENCE][lane]);
          if (index_defined(lane_tbl_op[REFERENCE][lane])) begin
            assert (lane_tbl_index[CANDIDATE][lane] == lane_tbl_index[REFERENCE][lane]);
          end
          if (lane_tbl_op[REFERENCE][lane] == TBL_STAGE) begin
            assert (lane_tbl_piece[CANDIDATE][lane] == lane_tbl_piece[REFERENCE][lane]);
            assert (lane_tbl_data[CANDIDATE][lane] == lane_tbl_data[REFERENCE][lane]);
          end
        end
      end

      assert (policy_rst_n[CANDIDATE] == policy_rst_n[REFERENCE]);
      assert (policy_tbl_valid[CANDIDATE] == policy_tbl_valid[REFERENCE]);
      if (policy_tbl_valid[REFERENCE]) begin
        assert (policy_tbl_op[CANDIDATE] == policy_tbl_op[REFERENCE]);
        assert (policy_tbl_table[CANDIDATE] == policy_tbl_table[REFERENCE]);
        if (index_defined(policy_tbl_op[REFERENCE])) begin
          assert (policy_tbl_index[CANDIDATE] == policy_tbl_index[REFERENCE]);
        end
        if (policy_tbl_op[REFERENCE] inside {TBL_STAGE, TBL_CONFIG}) begin
          assert (policy_tbl_piece[CANDIDATE] == policy_tbl_piece[REFERENCE]);
          assert (policy_tbl_data[CANDIDATE] == policy_tbl_data[REFERENCE]);
        end
      end

      assert (port_rst_n[CANDIDATE] == port_rst_n[REFERENCE]);
      assert (port_acknowledge[CANDIDATE] == port_acknowledge[REFERENCE]);
      assert (port_busy[CANDIDATE] == port_busy[REFERENCE]);
      assert (port_core_reset[CANDIDATE] == port_core_reset[REFERENCE]);
      if (command_seen) begin
        assert (port_read_data[CANDIDATE] == port_read_data[REFERENCE]);
        assert (port_read_uncorrectable[CANDIDATE] == port_read_uncorrectable[REFERENCE]);
      end
    end
  end

endmodule
