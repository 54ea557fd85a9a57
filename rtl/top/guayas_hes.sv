// Guayas-HES top level: stations, resets, table port and the partitions
module guayas_hes
  import hes_pkg::*;
(
  input  logic                     clk,
  input  logic                     hclk,
  input  logic                     rst_n,
  input  logic                     hresetn,

  input  logic                     desc0_valid,
  output logic                     desc0_ready,
  input  logic [DESC_BITS-1:0]     desc0_data,
  input  logic                     desc1_valid,
  output logic                     desc1_ready,
  input  logic [DESC_BITS-1:0]     desc1_data,
  input  logic                     desc2_valid,
  output logic                     desc2_ready,
  input  logic [DESC_BITS-1:0]     desc2_data,
  input  logic                     desc3_valid,
  output logic                     desc3_ready,
  input  logic [DESC_BITS-1:0]     desc3_data,

  output logic                     rw0_valid,
  output logic                     rw0_last,
  output logic [BEAT_BITS-1:0]     rw0_data,
  output logic                     rw1_valid,
  output logic                     rw1_last,
  output logic [BEAT_BITS-1:0]     rw1_data,
  output logic                     rw2_valid,
  output logic                     rw2_last,
  output logic [BEAT_BITS-1:0]     rw2_data,
  output logic                     rw3_valid,
  output logic                     rw3_last,
  output logic [BEAT_BITS-1:0]     rw3_data,

  input  logic                     ahb_hsel,
  input  logic [7:0]               ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic [31:0]              ahb_hrdata,

  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  logic core_sync_rst_n;
  logic partition_rst_n;
  logic core_in_reset;
  logic fabric_rst_n;

  // intake and output stations
  logic [3:0]                lane_desc_valid;
  logic [3:0][DESC_BITS-1:0] lane_desc_data;
  logic [3:0]                lane_desc_credit;
  logic [3:0]                lane_rw_valid;
  logic [3:0]                lane_rw_last;
  logic [3:0][BEAT_BITS-1:0] lane_rw_data;

  // lanes to the policy
  logic [3:0]                    request_valid;
  logic [3:0][POLICY_BITS-1:0]   request_policy;
  logic [3:0][CLASS_BITS-1:0]    request_class;
  logic [3:0]                    request_credit;
  logic [3:0]                    response_valid;
  logic [3:0][1:0]               response_status;
  logic [3:0][LENGTH_BITS-1:0]   response_length;
  logic [3:0][CHANGE_BITS-1:0]   response_change;
  logic [3:0][TEMPLATE_BITS-1:0] response_template;
  logic [3:0][LIST_BITS-1:0]     response_list;

  // table bus
  logic             policy_tbl_valid;
  logic [3:0]       lane_tbl_valid;
  logic [2:0]       tbl_op;
  logic             tbl_table;
  logic [9:0]       tbl_index;
  logic [1:0]       tbl_piece;
  logic [63:0]      tbl_data;
  logic             policy_tbl_rvalid;
  logic [31:0]      policy_tbl_rdata;
  logic             policy_tbl_done;
  logic             policy_tbl_uncorrectable;
  logic [3:0]       lane_tbl_rvalid;
  logic [3:0][31:0] lane_tbl_rdata;
  logic [3:0]       lane_tbl_done;
  logic [3:0]       station_tbl_rvalid;
  logic [3:0][31:0] station_tbl_rdata;
  logic [3:0]       station_tbl_done;
  logic [3:2]       south_rst_n;
  logic [3:2]       south_tbl_valid;
  logic [3:2][2:0]  south_tbl_op;
  logic [3:2][7:0]  south_tbl_index;
  logic [3:2]       south_tbl_piece;
  logic [3:2][63:0] south_tbl_data;

  // table port handshake
  logic         request;
  logic [31:0]  command;
  logic [255:0] command_data;
  logic         acknowledge;
  logic         busy;
  logic [255:0] read_data;
  logic         read_uncorrectable;

  // resets
  hes_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  hes_reset_sync u_fabric_reset_sync (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .sync_rst_n  (fabric_rst_n)
  );

  // The stations and the table controller each register the synchronized
  // core reset in their own channel, so only the synchronizer output, with a
  // few loads, crosses the die. The policy and the north lanes take the copy
  // below, the south lanes their station's copy, and each partition registers
  // it once more. Each intake station gates its ready with a reset
  // synchronizer of its own, so the ports drop ready as soon as the reset
  // arrives without a reset net across the die.
  // core_in_reset is the level that the fabric synchronizes for STATUS.
  always_ff @(posedge clk) begin
    if (!core_sync_rst_n) begin
      partition_rst_n <= 1'b0;
      core_in_reset <= 1'b1;
    end else begin
      partition_rst_n <= 1'b1;
      core_in_reset <= 1'b0;
    end
  end

  // lane 0
  hes_intake u_intake0 (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_rst_n),
    .scan_en     (scan_en),
    .desc_valid  (desc0_valid),
    .desc_ready  (desc0_ready),
    .desc_data   (desc0_data),
    .lane_valid  (lane_desc_valid[0]),
    .lane_data   (lane_desc_data[0]),
    .lane_credit (lane_desc_credit[0])
  );

  hes_lane u_lane0 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .desc_valid    (lane_desc_valid[0]),
    .desc_data     (lane_desc_data[0]),
    .desc_credit   (lane_desc_credit[0]),
    .req_valid     (request_valid[0]),
    .req_policy    (request_policy[0]),
    .req_class     (request_class[0]),
    .req_credit    (request_credit[0]),
    .resp_valid    (response_valid[0]),
    .resp_status   (response_status[0]),
    .resp_length   (response_length[0]),
    .resp_change   (response_change[0]),
    .resp_template (response_template[0]),
    .resp_list     (response_list[0]),
    .rw_valid      (lane_rw_valid[0]),
    .rw_last       (lane_rw_last[0]),
    .rw_data       (lane_rw_data[0]),
    .tbl_valid     (lane_tbl_valid[0]),
    .tbl_op        (tbl_op),
    .tbl_index     (tbl_index[7:0]),
    .tbl_piece     (tbl_piece[0]),
    .tbl_data      (tbl_data),
    .tbl_rvalid    (lane_tbl_rvalid[0]),
    .tbl_rdata     (lane_tbl_rdata[0]),
    .tbl_done      (lane_tbl_done[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  hes_output_station u_output0 (
    .clk        (clk),
    .sync_rst_n (core_sync_rst_n),
    .lane_valid (lane_rw_valid[0]),
    .lane_last  (lane_rw_last[0]),
    .lane_data  (lane_rw_data[0]),
    .rw_valid   (rw0_valid),
    .rw_last    (rw0_last),
    .rw_data    (rw0_data)
  );

  // lane 1
  hes_intake u_intake1 (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_rst_n),
    .scan_en     (scan_en),
    .desc_valid  (desc1_valid),
    .desc_ready  (desc1_ready),
    .desc_data   (desc1_data),
    .lane_valid  (lane_desc_valid[1]),
    .lane_data   (lane_desc_data[1]),
    .lane_credit (lane_desc_credit[1])
  );

  hes_lane u_lane1 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .desc_valid    (lane_desc_valid[1]),
    .desc_data     (lane_desc_data[1]),
    .desc_credit   (lane_desc_credit[1]),
    .req_valid     (request_valid[1]),
    .req_policy    (request_policy[1]),
    .req_class     (request_class[1]),
    .req_credit    (request_credit[1]),
    .resp_valid    (response_valid[1]),
    .resp_status   (response_status[1]),
    .resp_length   (response_length[1]),
    .resp_change   (response_change[1]),
    .resp_template (response_template[1]),
    .resp_list     (response_list[1]),
    .rw_valid      (lane_rw_valid[1]),
    .rw_last       (lane_rw_last[1]),
    .rw_data       (lane_rw_data[1]),
    .tbl_valid     (lane_tbl_valid[1]),
    .tbl_op        (tbl_op),
    .tbl_index     (tbl_index[7:0]),
    .tbl_piece     (tbl_piece[0]),
    .tbl_data      (tbl_data),
    .tbl_rvalid    (lane_tbl_rvalid[1]),
    .tbl_rdata     (lane_tbl_rdata[1]),
    .tbl_done      (lane_tbl_done[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  hes_output_station u_output1 (
    .clk        (clk),
    .sync_rst_n (core_sync_rst_n),
    .lane_valid (lane_rw_valid[1]),
    .lane_last  (lane_rw_last[1]),
    .lane_data  (lane_rw_data[1]),
    .rw_valid   (rw1_valid),
    .rw_last    (rw1_last),
    .rw_data    (rw1_data)
  );

  // lane 2
  hes_intake u_intake2 (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_rst_n),
    .scan_en     (scan_en),
    .desc_valid  (desc2_valid),
    .desc_ready  (desc2_ready),
    .desc_data   (desc2_data),
    .lane_valid  (lane_desc_valid[2]),
    .lane_data   (lane_desc_data[2]),
    .lane_credit (lane_desc_credit[2])
  );

  hes_lane u_lane2 (
    .clk           (clk),
    .rst_n         (south_rst_n[2]),
    .desc_valid    (lane_desc_valid[2]),
    .desc_data     (lane_desc_data[2]),
    .desc_credit   (lane_desc_credit[2]),
    .req_valid     (request_valid[2]),
    .req_policy    (request_policy[2]),
    .req_class     (request_class[2]),
    .req_credit    (request_credit[2]),
    .resp_valid    (response_valid[2]),
    .resp_status   (response_status[2]),
    .resp_length   (response_length[2]),
    .resp_change   (response_change[2]),
    .resp_template (response_template[2]),
    .resp_list     (response_list[2]),
    .rw_valid      (lane_rw_valid[2]),
    .rw_last       (lane_rw_last[2]),
    .rw_data       (lane_rw_data[2]),
    .tbl_valid     (south_tbl_valid[2]),
    .tbl_op        (south_tbl_op[2]),
    .tbl_index     (south_tbl_index[2]),
    .tbl_piece     (south_tbl_piece[2]),
    .tbl_data      (south_tbl_data[2]),
    .tbl_rvalid    (lane_tbl_rvalid[2]),
    .tbl_rdata     (lane_tbl_rdata[2]),
    .tbl_done      (lane_tbl_done[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  hes_output_station u_output2 (
    .clk        (clk),
    .sync_rst_n (core_sync_rst_n),
    .lane_valid (lane_rw_valid[2]),
    .lane_last  (lane_rw_last[2]),
    .lane_data  (lane_rw_data[2]),
    .rw_valid   (rw2_valid),
    .rw_last    (rw2_last),
    .rw_data    (rw2_data)
  );

  // lane 3
  hes_intake u_intake3 (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_rst_n),
    .scan_en     (scan_en),
    .desc_valid  (desc3_valid),
    .desc_ready  (desc3_ready),
    .desc_data   (desc3_data),
    .lane_valid  (lane_desc_valid[3]),
    .lane_data   (lane_desc_data[3]),
    .lane_credit (lane_desc_credit[3])
  );

  hes_lane u_lane3 (
    .clk           (clk),
    .rst_n         (south_rst_n[3]),
    .desc_valid    (lane_desc_valid[3]),
    .desc_data     (lane_desc_data[3]),
    .desc_credit   (lane_desc_credit[3]),
    .req_valid     (request_valid[3]),
    .req_policy    (request_policy[3]),
    .req_class     (request_class[3]),
    .req_credit    (request_credit[3]),
    .resp_valid    (response_valid[3]),
    .resp_status   (response_status[3]),
    .resp_length   (response_length[3]),
    .resp_change   (response_change[3]),
    .resp_template (response_template[3]),
    .resp_list     (response_list[3]),
    .rw_valid      (lane_rw_valid[3]),
    .rw_last       (lane_rw_last[3]),
    .rw_data       (lane_rw_data[3]),
    .tbl_valid     (south_tbl_valid[3]),
    .tbl_op        (south_tbl_op[3]),
    .tbl_index     (south_tbl_index[3]),
    .tbl_piece     (south_tbl_piece[3]),
    .tbl_data      (south_tbl_data[3]),
    .tbl_rvalid    (lane_tbl_rvalid[3]),
    .tbl_rdata     (lane_tbl_rdata[3]),
    .tbl_done      (lane_tbl_done[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  hes_output_station u_output3 (
    .clk        (clk),
    .sync_rst_n (core_sync_rst_n),
    .lane_valid (lane_rw_valid[3]),
    .lane_last  (lane_rw_last[3]),
    .lane_data  (lane_rw_data[3]),
    .rw_valid   (rw3_valid),
    .rw_last    (rw3_last),
    .rw_data    (rw3_data)
  );

  // policy
  hes_policy u_policy (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .req0_valid        (request_valid[0]),
    .req0_policy       (request_policy[0]),
    .req0_class        (request_class[0]),
    .req0_credit       (request_credit[0]),
    .resp0_valid       (response_valid[0]),
    .resp0_status      (response_status[0]),
    .resp0_length      (response_length[0]),
    .resp0_change      (response_change[0]),
    .resp0_template    (response_template[0]),
    .resp0_list        (response_list[0]),
    .req1_valid        (request_valid[1]),
    .req1_policy       (request_policy[1]),
    .req1_class        (request_class[1]),
    .req1_credit       (request_credit[1]),
    .resp1_valid       (response_valid[1]),
    .resp1_status      (response_status[1]),
    .resp1_length      (response_length[1]),
    .resp1_change      (response_change[1]),
    .resp1_template    (response_template[1]),
    .resp1_list        (response_list[1]),
    .req2_valid        (request_valid[2]),
    .req2_policy       (request_policy[2]),
    .req2_class        (request_class[2]),
    .req2_credit       (request_credit[2]),
    .resp2_valid       (response_valid[2]),
    .resp2_status      (response_status[2]),
    .resp2_length      (response_length[2]),
    .resp2_change      (response_change[2]),
    .resp2_template    (response_template[2]),
    .resp2_list        (response_list[2]),
    .req3_valid        (request_valid[3]),
    .req3_policy       (request_policy[3]),
    .req3_class        (request_class[3]),
    .req3_credit       (request_credit[3]),
    .resp3_valid       (response_valid[3]),
    .resp3_status      (response_status[3]),
    .resp3_length      (response_length[3]),
    .resp3_change      (response_change[3]),
    .resp3_template    (response_template[3]),
    .resp3_list        (response_list[3]),
    .tbl_valid         (policy_tbl_valid),
    .tbl_op            (tbl_op),
    .tbl_table         (tbl_table),
    .tbl_index         (tbl_index),
    .tbl_piece         (tbl_piece),
    .tbl_data          (tbl_data),
    .tbl_rvalid        (policy_tbl_rvalid),
    .tbl_rdata         (policy_tbl_rdata),
    .tbl_done          (policy_tbl_done),
    .tbl_uncorrectable (policy_tbl_uncorrectable),
    .scan_en           (scan_en),
    .scan_in           (scan_in[21:16]),
    .scan_out          (scan_out[21:16])
  );

  // Stations of the south lanes, in the south register regions: the table bus in both
  // directions and the lanes' reset. The north lanes and the policy reach the
  // controller directly.
  assign station_tbl_rvalid[1:0] = lane_tbl_rvalid[1:0];
  assign station_tbl_rdata[1:0] = lane_tbl_rdata[1:0];
  assign station_tbl_done[1:0] = lane_tbl_done[1:0];

  hes_south_station u_south_station2 (
    .clk             (clk),
    .sync_rst_n      (core_sync_rst_n),
    .scan_en         (scan_en),
    .tbl_valid       (lane_tbl_valid[2]),
    .tbl_op          (tbl_op),
    .tbl_index       (tbl_index[7:0]),
    .tbl_piece       (tbl_piece[0]),
    .tbl_data        (tbl_data),
    .tbl_rvalid      (station_tbl_rvalid[2]),
    .tbl_rdata       (station_tbl_rdata[2]),
    .tbl_done        (station_tbl_done[2]),
    .lane_rst_n      (south_rst_n[2]),
    .lane_tbl_valid  (south_tbl_valid[2]),
    .lane_tbl_op     (south_tbl_op[2]),
    .lane_tbl_index  (south_tbl_index[2]),
    .lane_tbl_piece  (south_tbl_piece[2]),
    .lane_tbl_data   (south_tbl_data[2]),
    .lane_tbl_rvalid (lane_tbl_rvalid[2]),
    .lane_tbl_rdata  (lane_tbl_rdata[2]),
    .lane_tbl_done   (lane_tbl_done[2])
  );

  hes_south_station u_south_station3 (
    .clk             (clk),
    .sync_rst_n      (core_sync_rst_n),
    .scan_en         (scan_en),
    .tbl_valid       (lane_tbl_valid[3]),
    .tbl_op          (tbl_op),
    .tbl_index       (tbl_index[7:0]),
    .tbl_piece       (tbl_piece[0]),
    .tbl_data        (tbl_data),
    .tbl_rvalid      (station_tbl_rvalid[3]),
    .tbl_rdata       (station_tbl_rdata[3]),
    .tbl_done        (station_tbl_done[3]),
    .lane_rst_n      (south_rst_n[3]),
    .lane_tbl_valid  (south_tbl_valid[3]),
    .lane_tbl_op     (south_tbl_op[3]),
    .lane_tbl_index  (south_tbl_index[3]),
    .lane_tbl_piece  (south_tbl_piece[3]),
    .lane_tbl_data   (south_tbl_data[3]),
    .lane_tbl_rvalid (lane_tbl_rvalid[3]),
    .lane_tbl_rdata  (lane_tbl_rdata[3]),
    .lane_tbl_done   (lane_tbl_done[3])
  );

  // table port, core side
  hes_table_controller u_table_controller (
    .clk                      (clk),
    .sync_rst_n               (core_sync_rst_n),
    .scan_en                  (scan_en),
    .request                  (request),
    .command_op               (command[2:0]),
    .command_table            (command[4:3]),
    .command_lane             (command[7:6]),
    .command_index            (command[17:8]),
    .command_mask             (command[30:24]),
    .command_data             (command_data),
    .acknowledge              (acknowledge),
    .busy                     (busy),
    .read_data                (read_data),
    .read_uncorrectable       (read_uncorrectable),
    .policy_tbl_valid         (policy_tbl_valid),
    .lane_tbl_valid           (lane_tbl_valid),
    .tbl_op                   (tbl_op),
    .tbl_table                (tbl_table),
    .tbl_index                (tbl_index),
    .tbl_piece                (tbl_piece),
    .tbl_data                 (tbl_data),
    .policy_tbl_rvalid        (policy_tbl_rvalid),
    .policy_tbl_rdata         (policy_tbl_rdata),
    .policy_tbl_done          (policy_tbl_done),
    .policy_tbl_uncorrectable (policy_tbl_uncorrectable),
    .lane_tbl_rvalid          (station_tbl_rvalid),
    .lane_tbl_rdata           (station_tbl_rdata),
    .lane_tbl_done            (station_tbl_done)
  );

  // table port, fabric side
  hes_ahb_port u_ahb_port (
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .rst_n                   (fabric_rst_n),
    .scan_en                 (scan_en),
    .ahb_hsel                (ahb_hsel),
    .ahb_haddr               (ahb_haddr),
    .ahb_htrans              (ahb_htrans),
    .ahb_hwrite              (ahb_hwrite),
    .ahb_hsize               (ahb_hsize),
    .ahb_hwdata              (ahb_hwdata),
    .ahb_hready              (ahb_hready),
    .ahb_hreadyout           (ahb_hreadyout),
    .ahb_hresp               (ahb_hresp),
    .ahb_hrdata              (ahb_hrdata),
    .request                 (request),
    .command                 (command),
    .command_data            (command_data),
    .core_acknowledge        (acknowledge),
    .core_busy               (busy),
    .core_reset              (core_in_reset),
    .core_read_data          (read_data),
    .core_read_uncorrectable (read_uncorrectable)
  );

  // The top's own chains (three on clk, one on hclk) are stitched in the
  // layout. Until then their inputs are open and their outputs read 0.
  assign scan_out[SCAN_CHAINS-1:4 * LANE_CHAINS + POLICY_CHAINS] = '0;

endmodule
