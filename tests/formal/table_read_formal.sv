// The top's readers of the lanes' tbl_rdata, twice, with the lanes' read data free
// in each copy while the lane's tbl_rvalid is low
//
// The table controller and the two south stations are wired as in guayas_hes. Every
// input is free, and the copies share all of them but the lanes' read data. With
// SAME_DATA_ONLY_VALID the read data of a lane agree where its tbl_rvalid is high, and
// without it they may differ in every cycle. read_data and read_uncorrectable hold
// power-up words until the first command is copied, so they are compared from the first
// cycle with busy on.
module table_read_formal
  import hes_pkg::*;
(
  input logic                  clk,
  input logic                  sync_rst_n,
  input logic                  request,
  input logic [2:0]            command_op,
  input logic [1:0]            command_table,
  input logic [1:0]            command_lane,
  input logic [9:0]            command_index,
  input logic [6:0]            command_mask,
  input logic [255:0]          command_data,
  input logic                  policy_tbl_rvalid,
  input logic [31:0]           policy_tbl_rdata,
  input logic                  policy_tbl_done,
  input logic                  policy_tbl_uncorrectable,
  input logic [3:0]            lane_tbl_rvalid,
  input logic [3:0][31:0]      base_lane_tbl_rdata,
  input logic [3:0][31:0]      other_lane_tbl_rdata,
  input logic [3:0]            lane_tbl_done
);

  typedef struct packed {
    logic             acknowledge;
    logic             busy;
    logic             policy_tbl_valid;
    logic [3:0]       lane_tbl_valid;
    logic [2:0]       tbl_op;
    logic             tbl_table;
    logic [9:0]       tbl_index;
    logic [1:0]       tbl_piece;
    logic [63:0]      tbl_data;
    logic [3:2]       south_rst_n;
    logic [3:2]       south_tbl_valid;
    logic [3:2][2:0]  south_tbl_op;
    logic [3:2][7:0]  south_tbl_index;
    logic [3:2]       south_tbl_piece;
    logic [3:2][63:0] south_tbl_data;
  } control_t;

  control_t     base_control;
  control_t     other_control;
  logic [255:0] base_read_data;
  logic [255:0] other_read_data;
  logic         base_uncorrectable;
  logic         other_uncorrectable;

  table_read_side u_base (
    .clk                      (clk),
    .sync_rst_n               (sync_rst_n),
    .request                  (request),
    .command_op               (command_op),
    .command_table            (command_table),
    .command_lane             (command_lane),
    .command_index            (command_index),
    .command_mask             (command_mask),
    .command_data             (command_data),
    .policy_tbl_rvalid        (policy_tbl_rvalid),
    .policy_tbl_rdata         (policy_tbl_rdata),
    .policy_tbl_done          (policy_tbl_done),
    .policy_tbl_uncorrectable (policy_tbl_uncorrectable),
    .lane_tbl_rvalid          (lane_tbl_rvalid),
    .lane_tbl_rdata           (base_lane_tbl_rdata),
    .lane_tbl_done            (lane_tbl_done),
    .acknowledge              (base_control.acknowledge),
    .busy                     (base_control.busy),
    .read_data                (base_read_data),
    .read_uncorrectable       (base_uncorrectable),
    .policy_tbl_valid         (base_control.policy_tbl_valid),
    .lane_tbl_valid           (base_control.lane_tbl_valid),
    .tbl_op                   (base_control.tbl_op),
    .tbl_table                (base_control.tbl_table),
    .tbl_index                (base_control.tbl_index),
    .tbl_piece                (base_control.tbl_piece),
    .tbl_data                 (base_control.tbl_data),
    .south_rst_n              (base_control.south_rst_n),
    .south_tbl_valid          (base_control.south_tbl_valid),
    .south_tbl_op             (base_control.south_tbl_op),
    .south_tbl_index          (base_control.south_tbl_index),
    .south_tbl_piece          (base_control.south_tbl_piece),
    .south_tbl_data           (base_control.south_tbl_data)
  );

  table_read_side u_other (
    .clk                      (clk),
    .sync_rst_n               (sync_rst_n),
    .request                  (request),
    .command_op               (command_op),
    .command_table            (command_table),
    .command_lane             (command_lane),
    .command_index            (command_index),
    .command_mask             (command_mask),
    .command_data             (command_data),
    .policy_tbl_rvalid        (policy_tbl_rvalid),
    .policy_tbl_rdata         (policy_tbl_rdata),
    .policy_tbl_done          (policy_tbl_done),
    .policy_tbl_uncorrectable (policy_tbl_uncorrectable),
    .lane_tbl_rvalid          (lane_tbl_rvalid),
    .lane_tbl_rdata           (other_lane_tbl_rdata),
    .lane_tbl_done            (lane_tbl_done),
    .acknowledge              (other_control.acknowledge),
    .busy                     (other_control.busy),
    .read_data                (other_read_data),
    .read_uncorrectable       (other_uncorrectable),
    .policy_tbl_valid         (other_control.policy_tbl_valid),
    .lane_tbl_valid           (other_control.lane_tbl_valid),
    .tbl_op                   (other_control.tbl_op),
    .tbl_table                (other_control.tbl_table),
    .tbl_index                (other_control.tbl_index),
    .tbl_piece                (other_control.tbl_piece),
    .tbl_data                 (other_control.tbl_data),
    .south_rst_n              (other_control.south_rst_n),
    .south_tbl_valid          (other_control.south_tbl_valid),
    .south_tbl_op             (other_control.south_tbl_op),
    .south_tbl_index          (other_control.south_tbl_index),
    .south_tbl_piece          (other_control.south_tbl_piece),
    .south_tbl_data           (other_control.south_tbl_data)
  );

  // clk edges since power-up, up to 3, and whether a command has been copied
  logic [1:0] edges = '0;
  logic       copied = 1'b0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
    if (edges == 2'd3 && base_control.busy) begin
      copied <= 1'b1;
    end
  end

  always_comb begin
    // three edges in reset: the synchronized reset, the controller's copy of it and its registers
    if (edges < 2'd3) begin
      assume (!sync_rst_n);
    end

    for (int lane = 0; lane < 4; lane++) begin
`ifdef SAME_DATA_ONLY_VALID
      if (lane_tbl_rvalid[lane]) begin
        assume (other_lane_tbl_rdata[lane] == base_lane_tbl_rdata[lane]);
      end
`endif
    end

    if (edges == 2'd3) begin
      assert (other_control == base_control);
      if (copied || base_control.busy) begin
        assert (other_read_data == base_read_data);
        assert (other_uncorrectable == base_uncorrectable);
      end
    end
  end

endmodule

// The controller and the south stations, connected as the top connects them
module table_read_side
  import hes_pkg::*;
(
  input  logic             clk,
  input  logic             sync_rst_n,
  input  logic             request,
  input  logic [2:0]       command_op,
  input  logic [1:0]       command_table,
  input  logic [1:0]       command_lane,
  input  logic [9:0]       command_index,
  input  logic [6:0]       command_mask,
  input  logic [255:0]     command_data,
  input  logic             policy_tbl_rvalid,
  input  logic [31:0]      policy_tbl_rdata,
  input  logic             policy_tbl_done,
  input  logic             policy_tbl_uncorrectable,
  input  logic [3:0]       lane_tbl_rvalid,
  input  logic [3:0][31:0] lane_tbl_rdata,
  input  logic [3:0]       lane_tbl_done,
  output logic             acknowledge,
  output logic             busy,
  output logic [255:0]     read_data,
  output logic             read_uncorrectable,
  output logic             policy_tbl_valid,
  output logic [3:0]       lane_tbl_valid,
  output logic [2:0]       tbl_op,
  output logic             tbl_table,
  output logic [9:0]       tbl_index,
  output logic [1:0]       tbl_piece,
  output logic [63:0]      tbl_data,
  output logic [3:2]       south_rst_n,
  output logic [3:2]       south_tbl_valid,
  output logic [3:2][2:0]  south_tbl_op,
  output logic [3:2][7:0]  south_tbl_index,
  output logic [3:2]       south_tbl_piece,
  output logic [3:2][63:0] south_tbl_data
);

  logic [3:0]       station_tbl_rvalid;
  logic [3:0][31:0] station_tbl_rdata;
  logic [3:0]       station_tbl_done;

  assign station_tbl_rvalid[1:0] = lane_tbl_rvalid[1:0];
  assign station_tbl_rdata[1:0] = lane_tbl_rdata[1:0];
  assign station_tbl_done[1:0] = lane_tbl_done[1:0];

  for (genvar lane = 2; lane < 4; lane++) begin : g_south
    hes_south_station u_station (
      .clk             (clk),
      .sync_rst_n      (sync_rst_n),
      .scan_en         (1'b0),
      .tbl_valid       (lane_tbl_valid[lane]),
      .tbl_op          (tbl_op),
      .tbl_index       (tbl_index[7:0]),
      .tbl_piece       (tbl_piece[0]),
      .tbl_data        (tbl_data),
      .tbl_rvalid      (station_tbl_rvalid[lane]),
      .tbl_rdata       (station_tbl_rdata[lane]),
      .tbl_done        (station_tbl_done[lane]),
      .lane_rst_n      (south_rst_n[lane]),
      .lane_tbl_valid  (south_tbl_valid[lane]),
      .lane_tbl_op     (south_tbl_op[lane]),
      .lane_tbl_index  (south_tbl_index[lane]),
      .lane_tbl_piece  (south_tbl_piece[lane]),
      .lane_tbl_data   (south_tbl_data[lane]),
      .lane_tbl_rvalid (lane_tbl_rvalid[lane]),
      .lane_tbl_rdata  (lane_tbl_rdata[lane]),
      .lane_tbl_done   (lane_tbl_done[lane])
    );
  end

  hes_table_controller u_table_controller (
    .clk                      (clk),
    .sync_rst_n               (sync_rst_n),
    .scan_en                  (1'b0),
    .request                  (request),
    .command_op               (command_op),
    .command_table            (command_table),
    .command_lane             (command_lane),
    .command_index            (command_index),
    .command_mask             (command_mask),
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

endmodule
